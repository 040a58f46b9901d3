// Integrated clock gate, from the statetable of its Liberty cell, which read_liberty leaves out; the
// threshold twin of ICGx1_ASAP7_75t_R, which the timing ECO's setup swaps can choose
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @* if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
