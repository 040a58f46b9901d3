// Integrated clock gate, from the statetable of its Liberty cell, which read_liberty leaves out
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @* if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
