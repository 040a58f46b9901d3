// Shift queue whose slot 0 is the head register
module entry_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [DEPTH-1:0] valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  logic gated_clk;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] valid_next;

  // A pop needs a head, so the late pop is left out of the enable
  clock_gate u_gate (
    .clk(clk),
    .enable(push | valid[0]),
    .reset(rst),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // occupancy is a thermometer from slot 0
  assign shifted = pop ? (valid >> 1) : valid;
  assign target = push ? (~shifted & {shifted[DEPTH-2:0], 1'b1}) : '0;
  assign valid_next = shifted | target;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i < DEPTH - 1) begin : g_inner
      always_ff @(posedge gated_clk) begin
        if (target[i]) begin
          entries[i] <= push_data;
        end else if (pop) begin
          entries[i] <= entries[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge gated_clk) begin
        if (target[i]) begin
          entries[i] <= push_data;
        end
      end
    end
  end

endmodule
