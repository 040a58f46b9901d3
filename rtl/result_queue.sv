// Result queue with one push port per bank, slot 0 drives the east pins.
// A result may leave only after every back-invalidate queued up to its own lookup has been taken at
// the west pins, because the data array would otherwise send the line to an L1 that still holds an
// older copy under another synonym. Each entry therefore keeps the number of back-invalidates ahead
// of it, and the valid pin is a flop that rises once the head's count has reached zero.
module result_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 8,
  parameter int PORTS = 4,
  parameter int COUNT_BITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic [PORTS-1:0] push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  input  logic [COUNT_BITS-1:0] push_ahead,
  input  logic binv_sent,
  input  logic ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic pop
);

  logic gated_clk;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [DEPTH-1:0][COUNT_BITS-1:0] ahead;
  logic [PORTS-1:0][DEPTH-1:0] position;
  logic [DEPTH-1:0][PORTS-1:0] select;
  logic [DEPTH:0] held_valid;
  logic [DEPTH:0][WIDTH-1:0] held;
  logic [DEPTH:0][COUNT_BITS-1:0] held_ahead;
  logic presented;

  // the ready pin is left out of the enable
  clock_gate u_gate (
    .clk(clk),
    .enable((|push) | presented | binv_sent),
    .reset(rst),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  assign pop = presented & ready;
  assign out_valid = presented;
  assign out_data = slots[0];

  // Slot of each push, in port order after the entries held. The slots are one-hot, so each push
  // only moves the later ports' slots on by one.
  assign position[0] = ~valid & {valid[DEPTH-2:0], 1'b1};

  for (genvar p = 1; p < PORTS; p++) begin : g_position
    assign position[p] = push[p-1] ? (position[p-1] << 1) : position[p-1];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_select
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      assign select[i][p] = push[p] & position[p][i];
    end
  end

  // Contents without a pop, then shifted by one on a pop. Free slots always hold zero, so a push
  // is ORed in. The pushed count already reflects this cycle's departure at the west pins.
  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    logic [PORTS-1:0] hits;
    logic [WIDTH-1:0] pushed;

    assign hits = select[i];

    always_comb begin
      pushed = '0;
      for (int p = 0; p < PORTS; p++) begin
        pushed = pushed | ({WIDTH{hits[p]}} & push_data[p]);
      end
    end

    assign held_valid[i] = valid[i] | (|hits);
    assign held[i] = slots[i] | pushed;
    assign held_ahead[i] = (ahead[i] - COUNT_BITS'(binv_sent & (ahead[i] != '0)))
                         | ({COUNT_BITS{|hits}} & push_ahead);
  end

  assign held_valid[DEPTH] = 1'b0;
  assign held[DEPTH] = '0;
  assign held_ahead[DEPTH] = '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
      slots <= '0;
      ahead <= '0;
      presented <= 1'b0;
    end else if (pop) begin
      valid <= held_valid[DEPTH:1];
      slots <= held[DEPTH:1];
      ahead <= held_ahead[DEPTH:1];
      presented <= held_valid[1] & (held_ahead[1] == '0);
    end else begin
      valid <= held_valid[DEPTH-1:0];
      slots <= held[DEPTH-1:0];
      ahead <= held_ahead[DEPTH-1:0];
      presented <= held_valid[0] & (held_ahead[0] == '0);
    end
  end

endmodule
