// Finished lookups of one class waiting for the back-invalidates queued before them
module completion_queue #(
  parameter int WIDTH = 7,
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [COUNT_BITS-1:0] push_ahead,
  input  logic binv_sent,
  input  logic pop,
  output logic head_done,
  output logic [WIDTH-1:0] head_data
);

  logic gated_clk;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0][COUNT_BITS-1:0] ahead;
  logic [DEPTH-1:0][COUNT_BITS-1:0] ahead_left;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] target;

  clock_gate u_gate (
    .clk(clk),
    .enable(push | pop | binv_sent),
    .reset(rst),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // Each entry counts the back-invalidates still queued ahead of it. The count pushed already
  // reflects this cycle's departure, so only entries held from earlier cycles count it down.
  for (genvar i = 0; i < DEPTH; i++) begin : g_ahead
    assign ahead_left[i] = ahead[i] - COUNT_BITS'(binv_sent & (ahead[i] != '0));
  end

  assign head_done = valid[0] & (ahead[0] == '0);
  assign head_data = entries[0];

  // occupancy is a thermometer from slot 0
  assign shifted = pop ? (valid >> 1) : valid;
  assign target = push ? (~shifted & {shifted[DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= shifted | target;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i < DEPTH - 1) begin : g_inner
      always_ff @(posedge gated_clk) begin
        if (target[i]) begin
          entries[i] <= push_data;
          ahead[i] <= push_ahead;
        end else if (pop) begin
          entries[i] <= entries[i+1];
          ahead[i] <= ahead_left[i+1];
        end else begin
          ahead[i] <= ahead_left[i];
        end
      end
    end else begin : g_last
      always_ff @(posedge gated_clk) begin
        if (target[i]) begin
          entries[i] <= push_data;
          ahead[i] <= push_ahead;
        end else begin
          ahead[i] <= ahead_left[i];
        end
      end
    end
  end

endmodule
