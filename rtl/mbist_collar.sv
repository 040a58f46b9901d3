// SRAM collar: BIST port mux, read compare with a sticky fail flag, and a scan bypass.
// The BIST port is registered next to the macro, so the macro and the compare follow the controller
// by one cycle while the functional port reaches the macro unregistered. With test_mode high the
// logic after the macro reads a register that captures the macro's inputs instead of the macro
// itself, so scan observes the logic in front of the macro and controls the logic behind it.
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

  logic select_reg;
  logic select;
  logic ce_reg;
  logic we_reg;
  logic [7:0] addr_reg;
  logic data_reg;
  logic compare_reg;
  logic expect_reg;
  logic clear_reg;
  logic [WIDTH-1:0] input_spread;
  logic [WIDTH-1:0] bypass_word;
  logic bypass_clk;

  // BIST port register
  // The registers are kept because synthesis would otherwise merge the identical registers of
  // all 16 collars into one set. Select is held high in reset with the enable low, so the macro
  // stays idle until the sweep.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      select_reg <= 1'b1;
      ce_reg <= 1'b0;
    end else begin
      select_reg <= bist_select;
      ce_reg <= bist_ce;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    we_reg <= bist_we;
    addr_reg <= bist_addr;
    data_reg <= bist_data;
    compare_reg <= bist_compare;
    expect_reg <= bist_expect;
    clear_reg <= bist_clear;
  end

  // The mbist constraints hold this buffer's output high to time the BIST paths into the macro.
  (* keep *)
  BUFx4_ASAP7_75t_R u_select_buf (
    .A(select_reg),
    .Y(select)
  );

  // port mux
  assign macro_ce = select ? ce_reg : func_ce;
  assign macro_we = select ? we_reg : func_we;
  assign macro_addr = select ? addr_reg : func_addr;
  assign macro_wdata = select ? {WIDTH{data_reg}} : func_wdata;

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
    if (rst || clear_reg) begin
      fail <= 1'b0;
    end else if (compare_reg && func_rdata != {WIDTH{expect_reg}}) begin
      fail <= 1'b1;
    end
  end

endmodule
