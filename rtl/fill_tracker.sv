// Fill tracker.
// An entry is allocated by a request that misses and holds the line, the requesting L1 with its
// opcode and synonym, a merged waiter from the other L1 and one parked request. The fill installs
// the line and frees the entry, or hands the entry to the parked request, which then replays from
// a staging register as an ordinary request lookup. Every change is made in DC by a lookup of the
// entry's own line, and the same-line hold at AR keeps the registered compares valid until then.
module fill_tracker
  import resolver_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,

  // request head, AR
  input  logic [LINE_BITS-1:0] request_line,
  input  logic request_l1,
  input  logic request_own,
  input  logic [1:0] request_synonym,
  input  logic request_grant,
  output logic request_blocked,
  output logic request_room,

  // request, DC
  output logic request_match,
  output logic request_merge,
  output logic [ENTRY_BITS-1:0] request_entry,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic request_alloc,

  // replay head
  output logic replay_valid,
  output logic [LINE_BITS-1:0] replay_line,
  output logic replay_l1,
  output logic replay_own,
  output logic [1:0] replay_synonym,
  input  logic replay_grant,

  // replay, DC
  output logic [ENTRY_BITS-1:0] replay_entry,
  input  logic replay_keep,

  // fill
  input  logic fill_grant,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [LINE_BITS-1:0] fill_line,
  output logic fill_accept,
  output logic fill_l1,
  output logic [1:0] fill_synonym,
  output logic fill_waiter,
  output logic [1:0] fill_waiter_synonym,

  output logic [ENTRY_BITS-1:0] in_use
);

  function automatic logic [ENTRY_BITS-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | ({ENTRY_BITS{onehot[e]}} & ENTRY_BITS'(e));
    end
    return index;
  endfunction

  // entries
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] installed;
  logic [ENTRIES-1:0] staged;
  logic [ENTRIES-1:0][LINE_BITS-1:0] line;
  logic [ENTRIES-1:0] l1;
  logic [ENTRIES-1:0] own;
  logic [ENTRIES-1:0][1:0] synonym;
  logic [ENTRIES-1:0] waiter;
  logic [ENTRIES-1:0][1:0] waiter_synonym;
  logic [ENTRIES-1:0] parked;

  // request compare, AR
  logic [ENTRIES-1:0] match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match[e] = valid[e] & (line[e] == request_line);
  end

  // An installed entry waits for its replay, and a parked one has no room left, so a request
  // that meets either waits at the head.
  assign request_blocked = |(match & (parked | installed));

  // request through RD and DC
  logic request_rd_valid;
  logic [ENTRIES-1:0] request_rd_match;
  logic [LINE_BITS-1:0] request_rd_line;
  logic request_rd_l1;
  logic request_rd_own;
  logic [1:0] request_rd_synonym;
  logic request_dc_valid;
  logic [ENTRIES-1:0] request_dc_match;
  logic [LINE_BITS-1:0] request_dc_line;
  logic request_dc_l1;
  logic request_dc_own;
  logic [1:0] request_dc_synonym;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_rd_valid <= 1'b0;
      request_dc_valid <= 1'b0;
    end else begin
      request_rd_valid <= request_grant;
      request_dc_valid <= request_rd_valid;
    end
  end

  // The compare is captured on every cycle and qualified in RD, which keeps the late grant away
  // from the sixteen match flops.
  logic [ENTRIES-1:0] request_rd_compare;

  assign request_rd_match = request_rd_compare & {ENTRIES{request_rd_valid}};

  always_ff @(posedge clk) begin
    request_rd_compare <= match;
    request_rd_line <= request_line;
    request_rd_l1 <= request_l1;
    request_rd_own <= request_own;
    request_rd_synonym <= request_synonym;
    request_dc_match <= request_rd_match;
    request_dc_line <= request_rd_line;
    request_dc_l1 <= request_rd_l1;
    request_dc_own <= request_rd_own;
    request_dc_synonym <= request_rd_synonym;
    request_match <= |request_rd_match;
    request_merge <= |(request_rd_match & ~own & ~waiter & (l1 ^ {ENTRIES{request_rd_l1}}))
                   & ~request_rd_own;
    request_entry <= encode(request_rd_match);
  end

  // lowest free entry
  logic [ENTRIES-1:0] alloc_onehot;

  assign alloc_onehot = ~valid & (valid + ENTRIES'(1));
  assign alloc_entry = encode(alloc_onehot);

  // replay staging
  logic [ENTRIES-1:0] stage_ready;
  logic [ENTRIES-1:0] stage_pick;
  logic stage_load;
  logic [ENTRIES-1:0] replay_onehot;
  logic [ENTRIES-1:0] replay_rd_onehot;
  logic [ENTRIES-1:0] replay_dc_onehot;

  assign stage_ready = installed & ~staged;
  assign stage_pick = stage_ready & (~stage_ready + ENTRIES'(1));
  assign stage_load = (|stage_ready) & (~replay_valid | replay_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_onehot <= '0;
      replay_rd_onehot <= '0;
      replay_dc_onehot <= '0;
    end else begin
      if (stage_load) begin
        replay_valid <= 1'b1;
        replay_onehot <= stage_pick;
      end else if (replay_grant) begin
        replay_valid <= 1'b0;
      end
      replay_rd_onehot <= replay_onehot & {ENTRIES{replay_grant}};
      replay_dc_onehot <= replay_rd_onehot;
    end
  end

  logic [LINE_BITS-1:0] stage_line;
  logic [1:0] stage_synonym;

  always_comb begin
    stage_line = '0;
    stage_synonym = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      stage_line = stage_line | ({LINE_BITS{stage_pick[e]}} & line[e]);
      stage_synonym = stage_synonym | ({2{stage_pick[e]}} & synonym[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      replay_line <= stage_line;
      replay_l1 <= |(stage_pick & l1);
      replay_own <= |(stage_pick & own);
      replay_synonym <= stage_synonym;
    end
    replay_entry <= encode(replay_rd_onehot);
  end

  // fill through RD and DC
  logic [ENTRIES-1:0] fill_rd_onehot;
  logic [LINE_BITS-1:0] fill_rd_line;
  logic [ENTRIES-1:0] fill_dc_onehot;
  logic fill_dc_parked;
  logic [LINE_BITS-1:0] fill_entry_line;

  logic [1:0] fill_entry_synonym;
  logic [1:0] fill_entry_waiter_synonym;

  always_comb begin
    fill_entry_line = '0;
    fill_entry_synonym = '0;
    fill_entry_waiter_synonym = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fill_entry_line = fill_entry_line | ({LINE_BITS{fill_rd_onehot[e]}} & line[e]);
      fill_entry_synonym = fill_entry_synonym | ({2{fill_rd_onehot[e]}} & synonym[e]);
      fill_entry_waiter_synonym = fill_entry_waiter_synonym | ({2{fill_rd_onehot[e]}} & waiter_synonym[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_rd_onehot <= '0;
      fill_dc_onehot <= '0;
      fill_accept <= 1'b0;
    end else begin
      fill_rd_onehot <= (ENTRIES'(1) << fill_entry) & {ENTRIES{fill_grant}};
      fill_dc_onehot <= fill_rd_onehot;
      fill_accept <= |(fill_rd_onehot & valid & ~installed) & (fill_entry_line == fill_rd_line);
    end
  end

  always_ff @(posedge clk) begin
    fill_rd_line <= fill_line;
    fill_l1 <= |(fill_rd_onehot & l1);
    fill_waiter <= |(fill_rd_onehot & waiter);
    fill_dc_parked <= |(fill_rd_onehot & parked);
    fill_synonym <= fill_entry_synonym;
    fill_waiter_synonym <= fill_entry_waiter_synonym;
  end

  // updates in DC
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] park;
  logic [ENTRIES-1:0] replay_hold;
  logic [ENTRIES-1:0] replay_free;
  logic [ENTRIES-1:0] fill_hand_over;
  logic [ENTRIES-1:0] fill_free;

  assign allocate = alloc_onehot & {ENTRIES{request_dc_valid & ~request_match & request_alloc}};
  assign merge = request_dc_match & {ENTRIES{request_merge}};
  assign park = request_dc_match & {ENTRIES{~request_merge}};
  assign replay_hold = replay_dc_onehot & {ENTRIES{replay_keep}};
  assign replay_free = replay_dc_onehot & {ENTRIES{~replay_keep}};
  assign fill_hand_over = fill_dc_onehot & {ENTRIES{fill_accept & fill_dc_parked}};
  assign fill_free = fill_dc_onehot & {ENTRIES{fill_accept & ~fill_dc_parked}};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic gated_clk;
    logic stage;
    logic entry_valid;
    logic entry_installed;
    logic entry_staged;
    logic [LINE_BITS-1:0] entry_line;
    logic entry_l1;
    logic entry_own;
    logic [1:0] entry_synonym;
    logic entry_waiter;
    logic [1:0] entry_waiter_synonym;
    logic entry_parked;
    logic entry_parked_l1;
    logic entry_parked_own;
    logic [1:0] entry_parked_synonym;

    assign stage = stage_load & stage_pick[e];

    // The gate opens for any lookup in DC that may act on the entry, ahead of the decision. The
    // clock gates sit early on the tree, so the decision would reach them too late. The flops
    // hold when none of the updates below applies.
    clock_gate u_gate (
      .clk(clk),
      .enable((request_dc_valid & alloc_onehot[e]) | request_dc_match[e] | replay_dc_onehot[e]
            | fill_dc_onehot[e] | stage_pick[e]),
      .reset(rst),
      .test_enable(scan_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || replay_free[e] || fill_free[e]) begin
        entry_valid <= 1'b0;
        entry_installed <= 1'b0;
        entry_staged <= 1'b0;
        entry_waiter <= 1'b0;
        entry_parked <= 1'b0;
      end else if (allocate[e]) begin
        entry_valid <= 1'b1;
        entry_installed <= 1'b0;
        entry_staged <= 1'b0;
        entry_waiter <= 1'b0;
        entry_parked <= 1'b0;
      end else if (merge[e]) begin
        entry_waiter <= 1'b1;
      end else if (park[e]) begin
        entry_parked <= 1'b1;
      end else if (replay_hold[e]) begin
        entry_installed <= 1'b0;
        entry_staged <= 1'b0;
      end else if (fill_hand_over[e]) begin
        entry_installed <= 1'b1;
        entry_waiter <= 1'b0;
        entry_parked <= 1'b0;
      end else if (stage) begin
        entry_staged <= 1'b1;
      end
    end

    // The line is written only at allocation, so it has a gate of its own. A free entry may take
    // the line of a request that allocates nothing, which no match reads while the entry is free.
    logic line_clk;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(request_dc_valid & alloc_onehot[e]),
      .reset(rst),
      .test_enable(scan_enable),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      entry_line <= request_dc_line;
    end

    always_ff @(posedge gated_clk) begin
      if (allocate[e]) begin
        entry_l1 <= request_dc_l1;
        entry_own <= request_dc_own;
        entry_synonym <= request_dc_synonym;
      end else if (fill_hand_over[e]) begin
        entry_l1 <= entry_parked_l1;
        entry_own <= entry_parked_own;
        entry_synonym <= entry_parked_synonym;
      end
      if (merge[e]) begin
        entry_waiter_synonym <= request_dc_synonym;
      end
      if (park[e]) begin
        entry_parked_l1 <= request_dc_l1;
        entry_parked_own <= request_dc_own;
        entry_parked_synonym <= request_dc_synonym;
      end
    end

    assign valid[e] = entry_valid;
    assign installed[e] = entry_installed;
    assign staged[e] = entry_staged;
    assign line[e] = entry_line;
    assign l1[e] = entry_l1;
    assign own[e] = entry_own;
    assign synonym[e] = entry_synonym;
    assign waiter[e] = entry_waiter;
    assign waiter_synonym[e] = entry_waiter_synonym;
    assign parked[e] = entry_parked;
  end

  // counts
  logic [ENTRY_BITS-1:0] reserved;
  logic [ENTRY_BITS-1:0] reserved_kept;
  logic [ENTRY_BITS-1:0] freed;
  logic allocated;
  logic unreserve;
  logic room_granted;
  logic room_idle;

  assign allocated = |allocate;
  assign unreserve = request_dc_valid & ~allocated;
  assign freed = ENTRY_BITS'(|replay_free) + ENTRY_BITS'(|fill_free);
  assign reserved_kept = reserved + ENTRY_BITS'(request_rd_valid) - ENTRY_BITS'(unreserve) - freed;

  // A granted request holds an entry until DC shows whether it allocates, so two misses in
  // successive cycles cannot both count on the last free entry. The count leaves out the grant of
  // the previous cycle, which is added from request_rd_valid, and the room for either case is
  // registered, so the grant never reaches these flops.
  assign request_room = request_rd_valid ? room_granted : room_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
      reserved <= '0;
      room_granted <= 1'b1;
      room_idle <= 1'b1;
    end else begin
      in_use <= in_use + ENTRY_BITS'(allocated) - freed;
      reserved <= reserved_kept;
      room_granted <= (reserved_kept + ENTRY_BITS'(1)) < ENTRY_BITS'(ENTRIES);
      room_idle <= reserved_kept < ENTRY_BITS'(ENTRIES);
    end
  end

endmodule
