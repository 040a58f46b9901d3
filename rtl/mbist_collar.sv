// SRAM collar: BIST port mux, read compare with a sticky fail flag, and a scan bypass.
// With bist_select high the BIST controller drives the macro. With test_mode high the logic after
// the macro reads a register that captures the macro's inputs instead of the macro itself, so scan
// observes the logic in front of the macro and controls the logic behind it.
module mbist_collar #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // functional port
  input  logic func_ce,
  input  logic func_we,
  input  logic [7:0] func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  output logic [WIDTH-1:0] func_rdata,

  // BIST port
  input  logic bist_select,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic fail,

  // macro pins
  output logic macro_ce,
  output logic macro_we,
  output logic [7:0] macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  logic [WIDTH-1:0] input_spread;
  logic [WIDTH-1:0] bypass_word;
  logic bypass_clk;

  // port mux
  assign macro_ce = bist_select ? bist_ce : func_ce;
  assign macro_we = bist_select ? bist_we : func_we;
  assign macro_addr = bist_select ? bist_addr : func_addr;
  assign macro_wdata = bist_select ? {WIDTH{bist_data}} : func_wdata;

  // scan bypass
  // Address and enables are folded into the low data bits, so each macro input reaches one flop.
  assign input_spread = macro_wdata ^ {{(WIDTH - 10){1'b0}}, macro_we, macro_ce, macro_addr};

  // The bypass register clocks only in scan test, and test_mode also holds the gate open in shift
  // because the array ports carry no scan enable.
  clock_gate u_bypass_gate (
    .clk(clk),
    .enable(test_mode),
    .reset(rst),
    .test_enable(test_mode),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word <= input_spread;
  end

  assign func_rdata = test_mode ? bypass_word : macro_rdata;

  // read compare
  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (bist_compare && func_rdata != {WIDTH{bist_expect}}) begin
      fail <= 1'b1;
    end
  end

endmodule
