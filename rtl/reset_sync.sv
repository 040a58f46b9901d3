// Reset pin synchronizer, bypassed in scan test
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // The pin is sampled as data because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= ~rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst = test_mode ? ~rst_pin_n : second_stage;

endmodule
