// Write queue of one bank.
// An entry holds the words that one lookup writes, at most one per macro (tag A, tag B, back-pointer
// D, back-pointer I), and each word drains on its own into its macro in a cycle when the lookup in
// AR does not read that macro, oldest word of each macro first. An entry is retired after all its
// words have drained and every older entry is retired. The queue also offers the newest queued word
// of a set to the lookup in RD, and the entry written in the previous cycle to the lookup in DC.
module write_queue
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,

  // push from DC, mask order tag A, tag B, back-pointer D, back-pointer I
  input  logic capture,
  input  logic push,
  input  logic [7:0] push_set,
  input  logic [3:0] push_mask,
  input  logic [TAG_WORD-1:0] push_tag,
  input  logic [1:0][BP_WORD-1:0] push_bp,

  // drain
  output logic [3:0] drain_valid,
  output logic [3:0][7:0] drain_set,
  output logic [1:0][TAG_WORD-1:0] drain_tag,
  output logic [1:0][BP_WORD-1:0] drain_bp,
  input  logic [3:0] drained,

  // newest queued word of a set, for RD
  input  logic [7:0] forward_set,
  output logic [3:0] forward_valid,
  output logic [1:0][TAG_WORD-1:0] forward_tag,
  output logic [1:0][BP_WORD-1:0] forward_bp,

  // entry pushed in the previous cycle, for DC
  output logic [3:0] last_mask,
  output logic [7:0] last_set,
  output logic [TAG_WORD-1:0] last_tag,
  output logic [1:0][BP_WORD-1:0] last_bp,

  output logic [2:0] count
);

  localparam int SLOTS = WRITE_QUEUE_DEPTH;

  logic gated_clk;
  logic [2:0] head;
  logic [SLOTS-1:0][7:0] set;
  logic [SLOTS-1:0][3:0] written;
  logic [SLOTS-1:0][3:0] pending;
  logic [SLOTS-1:0][TAG_WORD-1:0] tag;
  logic [SLOTS-1:0][1:0][BP_WORD-1:0] bp;
  logic [SLOTS-1:0] last_slot;
  logic last_valid;
  logic [2:0] retire;
  logic [2:0] tail;

  // A lookup in DC or a word that may drain opens the gate, which keeps the grant and the DC
  // decision out of the enable. The clock gates sit early on the tree, so a late enable fails
  // their check. Without a push or a drain the flops simply hold.
  clock_gate u_gate (
    .clk(clk),
    .enable(capture | (|drain_valid) | (retire != 3'd0)),
    .reset(rst),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // Slot ages: older[i][j] is set while slot i holds an older entry than slot j. The matrix keeps
  // the head pointer out of the drain and forward selections, which lie on the AR and RD paths.
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0] push_slot;

  assign push_slot = {SLOTS{push}} & (SLOTS'(1) << tail);

  for (genvar i = 0; i < SLOTS; i++) begin : g_age
    for (genvar j = 0; j < SLOTS; j++) begin : g_other
      always_ff @(posedge gated_clk) begin
        if (rst || i == j) begin
          older[i][j] <= 1'b0;
        end else if (push_slot[j]) begin
          older[i][j] <= 1'b1;
        end else if (push_slot[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // oldest and newest pending word of each macro
  logic [3:0][SLOTS-1:0] oldest;
  logic [3:0][SLOTS-1:0] newest;
  logic [SLOTS-1:0] same_set;

  for (genvar i = 0; i < SLOTS; i++) begin : g_same_set
    assign same_set[i] = set[i] == forward_set;
  end

  // Every lookup reads both tag macros, so tag words drain only in a cycle without a grant. They
  // drain one a cycle, oldest first over both macros, and share one data multiplexer.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [SLOTS-1:0] waiting;
    logic [SLOTS-1:0] pool;
    logic [SLOTS-1:0] first;
    logic [SLOTS-1:0] last;
    logic [SLOTS-1:0] match;
    logic [7:0] set_select;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign waiting[i] = pending[i][m];
      if (m < 2) begin : g_tag
        assign pool[i] = pending[i][0] | pending[i][1];
      end else begin : g_pointer
        assign pool[i] = pending[i][m];
      end
    end

    assign match = waiting & same_set;

    for (genvar i = 0; i < SLOTS; i++) begin : g_order
      logic [SLOTS-1:0] ahead;
      logic [SLOTS-1:0] behind;

      for (genvar j = 0; j < SLOTS; j++) begin : g_other
        assign ahead[j] = pool[j] & older[j][i];
        assign behind[j] = match[j] & older[i][j];
      end

      assign first[i] = pool[i] & ~(|ahead);
      assign last[i] = match[i] & ~(|behind);
    end

    always_comb begin
      set_select = '0;
      for (int i = 0; i < SLOTS; i++) begin
        set_select = set_select | ({8{first[i]}} & set[i]);
      end
    end

    assign oldest[m] = first & waiting;
    assign newest[m] = last;
    assign drain_valid[m] = |(first & waiting);
    assign forward_valid[m] = |last;
    assign drain_set[m] = set_select;
  end

  // drain and forward data
  logic [SLOTS-1:0] tag_first;
  logic [TAG_WORD-1:0] tag_drain;

  assign tag_first = oldest[MACRO_TAG_A] | oldest[MACRO_TAG_B];

  always_comb begin
    tag_drain = '0;
    for (int i = 0; i < SLOTS; i++) begin
      tag_drain = tag_drain | ({TAG_WORD{tag_first[i]}} & tag[i]);
    end
  end

  assign drain_tag = {2{tag_drain}};

  for (genvar h = 0; h < 2; h++) begin : g_data
    logic [SLOTS-1:0][BP_WORD-1:0] bp_half;
    logic [SLOTS-1:0] tag_last;
    logic [SLOTS-1:0] bp_first;
    logic [SLOTS-1:0] bp_last;
    logic [TAG_WORD-1:0] tag_forward;
    logic [BP_WORD-1:0] bp_drain;
    logic [BP_WORD-1:0] bp_forward;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign bp_half[i] = bp[i][h];
    end

    assign tag_last = newest[h];
    assign bp_first = oldest[h+2];
    assign bp_last = newest[h+2];

    always_comb begin
      tag_forward = '0;
      bp_drain = '0;
      bp_forward = '0;
      for (int i = 0; i < SLOTS; i++) begin
        tag_forward = tag_forward | ({TAG_WORD{tag_last[i]}} & tag[i]);
        bp_drain = bp_drain | ({BP_WORD{bp_first[i]}} & bp_half[i]);
        bp_forward = bp_forward | ({BP_WORD{bp_last[i]}} & bp_half[i]);
      end
    end

    assign forward_tag[h] = tag_forward;
    assign drain_bp[h] = bp_drain;
    assign forward_bp[h] = bp_forward;
  end

  // last push
  always_comb begin
    last_mask = '0;
    last_set = '0;
    last_tag = '0;
    last_bp = '0;
    for (int i = 0; i < SLOTS; i++) begin
      last_mask = last_mask | ({4{last_valid & last_slot[i]}} & written[i]);
      last_set = last_set | ({8{last_slot[i]}} & set[i]);
      last_tag = last_tag | ({TAG_WORD{last_slot[i]}} & tag[i]);
      last_bp = last_bp | ({2*BP_WORD{last_slot[i]}} & bp[i]);
    end
  end

  // Entries retire from the head one cycle after their last word drains, which keeps the grant
  // out of the count path.
  logic [SLOTS-1:0][3:0] pending_left;

  for (genvar i = 0; i < SLOTS; i++) begin : g_left
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign pending_left[i][m] = pending[i][m] & ~(oldest[m][i] & drained[m]);
    end
  end

  // slot of each age, counted from the head modulo the depth
  logic [SLOTS-1:0][2:0] age_slot;
  logic [3:0] tail_sum;
  logic [3:0] head_sum;
  logic [2:0] head_next;

  for (genvar a = 0; a < SLOTS; a++) begin : g_age_slot
    logic [3:0] sum;
    assign sum = 4'(head) + 4'(a);
    assign age_slot[a] = (sum >= 4'(SLOTS)) ? 3'(sum - 4'(SLOTS)) : sum[2:0];
  end

  always_comb begin
    logic blocked;
    retire = '0;
    blocked = 1'b0;
    for (int age = 0; age < SLOTS; age++) begin
      blocked = blocked | (pending[age_slot[age]] != '0) | (3'(age) >= count);
      if (!blocked) begin
        retire = retire + 3'd1;
      end
    end
  end

  assign tail_sum = 4'(head) + 4'(count);
  assign tail = (tail_sum >= 4'(SLOTS)) ? 3'(tail_sum - 4'(SLOTS)) : tail_sum[2:0];
  assign head_sum = 4'(head) + 4'(retire);
  assign head_next = (head_sum >= 4'(SLOTS)) ? 3'(head_sum - 4'(SLOTS)) : head_sum[2:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      head <= head_next;
      count <= count - retire + 3'(push);
      for (int i = 0; i < SLOTS; i++) begin
        if (push && tail == 3'(i)) begin
          pending[i] <= push_mask;
        end else begin
          pending[i] <= pending_left[i];
        end
      end
    end
  end

  // Each slot's words have a gate of their own, so the wide data needs no hold multiplexer. The
  // free slot at the tail takes DC's words whenever DC holds a lookup, and they count only once
  // a push marks them pending. A full queue has no free slot and takes nothing.
  logic full;

  assign full = count == 3'(SLOTS);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(capture & ~full & (tail == 3'(i))),
      .reset(rst),
      .test_enable(scan_enable),
      .gated_clk(slot_clk)
    );

    logic [7:0] slot_set;
    logic [3:0] slot_written;
    logic [TAG_WORD-1:0] slot_tag;
    logic [1:0][BP_WORD-1:0] slot_bp;

    always_ff @(posedge slot_clk) begin
      slot_set <= push_set;
      slot_written <= push_mask;
      slot_tag <= push_tag;
      slot_bp <= push_bp;
    end

    assign set[i] = slot_set;
    assign written[i] = slot_written;
    assign tag[i] = slot_tag;
    assign bp[i] = slot_bp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_slot <= '0;
    end else begin
      last_valid <= push;
      if (push) begin
        last_slot <= SLOTS'(1) << tail;
      end
    end
  end

endmodule
