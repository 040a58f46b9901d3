// Tag macro with its collar
module tag_array (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic func_ce,
  input  logic func_we,
  input  logic [7:0] func_addr,
  input  logic [127:0] func_wdata,
  output logic [127:0] func_rdata,
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic fail
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  mbist_collar #(
    .WIDTH(128)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .func_ce(func_ce),
    .func_we(func_we),
    .func_addr(func_addr),
    .func_wdata(func_wdata),
    .func_rdata(func_rdata),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(fail),
    .macro_ce(macro_ce),
    .macro_we(macro_we),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(macro_rdata)
  );

  fakeram_256x128 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
