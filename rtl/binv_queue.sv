// Back-invalidate queue with one push port per bank, slot 0 drives the west pins
module binv_queue #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 8,
  parameter int PORTS = 4,
  parameter int COUNT_BITS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic [PORTS-1:0] push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  input  logic ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic pop,
  output logic [COUNT_BITS-1:0] occupancy
);

  logic gated_clk;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [COUNT_BITS-1:0] next_free;
  logic [PORTS-1:0][DEPTH-1:0] position;
  logic [DEPTH-1:0][PORTS-1:0] select;
  logic [DEPTH:0] held_valid;
  logic [DEPTH:0][WIDTH-1:0] held;

  // the ready pin is left out of the enable
  clock_gate u_gate (
    .clk(clk),
    .enable((|push) | valid[0]),
    .reset(rst),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  assign pop = valid[0] & ready;
  assign out_valid = valid[0];
  assign out_data = slots[0];

  // Slot of each push, in port order after the entries held. The slots are one-hot, so each push
  // only moves the later ports' slots on by one. The count is kept for the entries ahead.
  always_comb begin
    next_free = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_free = next_free + COUNT_BITS'(valid[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      next_free = next_free + COUNT_BITS'(push[p]);
    end
  end

  assign position[0] = ~valid & {valid[DEPTH-2:0], 1'b1};

  for (genvar p = 1; p < PORTS; p++) begin : g_position
    assign position[p] = push[p-1] ? (position[p-1] << 1) : position[p-1];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_select
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      assign select[i][p] = push[p] & position[p][i];
    end
  end

  // Entries after this cycle, the count that results and completions wait for. The ready pin
  // arrives late, so the pop only picks one of two counts.
  logic [COUNT_BITS-1:0] next_free_popped;

  assign next_free_popped = next_free - COUNT_BITS'(1);
  assign occupancy = pop ? next_free_popped : next_free;

  // Contents without a pop. The ready pin arrives late, so a pop only picks between this and
  // the same shifted down by one slot. Free slots always hold zero, so a push is ORed in.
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
  end

  assign held_valid[DEPTH] = 1'b0;
  assign held[DEPTH] = '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
      slots <= '0;
    end else if (pop) begin
      valid <= held_valid[DEPTH:1];
      slots <= held[DEPTH:1];
    end else begin
      valid <= held_valid[DEPTH-1:0];
      slots <= held[DEPTH-1:0];
    end
  end

endmodule
