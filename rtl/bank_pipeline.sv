// Lookup pipeline of one bank: AR, RD and DC.
// AR grants one admitted head a cycle by fixed priority and sends its set to the macros it reads,
// while queued writes drain into the other macros. RD takes the newest word of each macro from the
// write queue or the macro and compares the eight ways. DC reads out the selected way, decides,
// builds the writes on the newest words (the entry pushed one cycle earlier may hold a different
// line of the same set), and hands the result, back-invalidate, completion and tracker update to
// the core. Before the BIST March the bank also reads every set once for the scrub, and
// back-invalidates each way whose back-pointers show an L1 copy.
module bank_pipeline
  import resolver_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic bist_active,
  input  logic scrub,
  input  logic scrub_current,
  input  logic scrub_room,
  input  logic [7:0] scrub_set,
  input  logic [2:0] cfg_wq_threshold,
  input  logic cfg_parity_enable,

  // AR
  input  logic [SOURCES-1:0] offer,
  input  logic [SOURCES-1:0] cancel,
  input  lookup_t [SOURCES-1:0] candidate,
  output logic [SOURCES-1:0] grant,

  // macros, kind order tag A, tag B, back-pointer D, back-pointer I
  output logic [3:0] mem_ce,
  output logic [3:0] mem_we,
  output logic [3:0][7:0] mem_addr,
  output logic [1:0][TAG_WORD-1:0] tag_wdata,
  input  logic [1:0][TAG_WORD-1:0] tag_rdata,
  output logic [1:0][BP_WORD-1:0] bp_wdata,
  input  logic [1:0][BP_WORD-1:0] bp_rdata,

  // tracker state for DC
  input  logic request_match,
  input  logic request_merge,
  input  logic [ENTRY_BITS-1:0] request_entry,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [ENTRY_BITS-1:0] replay_entry,
  input  logic fill_accept,
  input  logic fill_l1,
  input  logic [1:0] fill_synonym,
  input  logic fill_waiter,
  input  logic [1:0] fill_waiter_synonym,
  output logic request_alloc,
  output logic replay_keep,

  // DC outputs
  output logic result_push,
  output logic [RSP_BITS-1:0] result_data,
  output logic result_release,
  output logic binv_push,
  output logic [44:0] binv_data,
  output logic binv_release,
  output logic probe_done,
  output logic [STATUS_BITS-1:0] probe_status,
  output logic replacement_done,

  // events
  output logic evt_request,
  output logic evt_probe,
  output logic evt_miss,
  output logic evt_tag_parity,
  output logic evt_bp_parity,
  output logic evt_evict_miss,
  output logic evt_fill_dropped,

  output logic scrub_take,
  output logic scrub_set_done,

  output logic idle
);

  // write queue
  logic wq_push;
  logic [3:0] wq_mask;
  logic [TAG_WORD-1:0] wq_tag;
  logic [1:0][BP_WORD-1:0] wq_bp;
  logic [3:0] drain_valid;
  logic [3:0][7:0] drain_set;
  logic [3:0] drained;
  logic [3:0] forward_valid;
  logic [1:0][TAG_WORD-1:0] forward_tag;
  logic [1:0][BP_WORD-1:0] forward_bp;
  logic [3:0] last_mask;
  logic [7:0] last_set;
  logic [TAG_WORD-1:0] last_tag;
  logic [1:0][BP_WORD-1:0] last_bp;
  logic [2:0] wq_count;

  // pipeline registers
  logic [SOURCES-1:0] rd_source;
  lookup_t rd_lookup;
  logic [1:0] rd_pointer_read;
  logic [SOURCES-1:0] dc_source;
  lookup_t dc_lookup;
  logic [1:0] dc_pointer_read;
  logic [1:0][TAG_WORD-1:0] dc_tag;
  logic [1:0][BP_WORD-1:0] dc_bp;
  logic [WAYS-1:0] dc_way_select;
  logic dc_hit;
  logic [WAYS-1:0] dc_way_shared;
  logic [WAYS-1:0] dc_way_exclusive;
  logic [WAYS-1:0] dc_way_owned;
  logic [1:0][WAYS-1:0] dc_pointer_odd;
  logic [WAYS-1:0] dc_tag_error;
  logic rd_valid;
  logic dc_valid;

  assign rd_valid = |rd_source;
  assign dc_valid = |dc_source;

  // AR

  // same-line hold
  logic [SOURCES-1:0] eligible;

  for (genvar s = 0; s < SOURCES; s++) begin : g_eligible
    logic hazard;
    assign hazard = (rd_valid & (rd_lookup.line[LINE_BITS-1:2] == candidate[s].line[LINE_BITS-1:2]))
                  | (dc_valid & (dc_lookup.line[LINE_BITS-1:2] == candidate[s].line[LINE_BITS-1:2]));
    assign eligible[s] = offer[s] & (candidate[s].line[1:0] == 2'(BANK)) & ~hazard;
  end

  // A lookup reserves one write queue entry from grant to DC. At the threshold the bank grants
  // nothing for a cycle, so every macro is free and the oldest entry drains.
  logic [2:0] threshold;
  logic bank_open;

  always_comb begin
    if (cfg_wq_threshold == 3'd0) begin
      threshold = 3'd1;
    end else if (cfg_wq_threshold > 3'(WRITE_QUEUE_DEPTH)) begin
      threshold = 3'(WRITE_QUEUE_DEPTH);
    end else begin
      threshold = cfg_wq_threshold;
    end
  end

  assign bank_open = ~bist_active
                   & (wq_count < threshold)
                   & ((4'(wq_count) + 4'(rd_valid) + 4'(dc_valid)) < 4'(WRITE_QUEUE_DEPTH));

  // Fixed priority: replacements, then replays, then probes, then requests. Replacements come first
  // so that fills free tracker entries and never starve, and the east input is limited by credits.
  assign grant[SRC_REPLACEMENT] = bank_open & eligible[SRC_REPLACEMENT];
  assign grant[SRC_REPLAY] = bank_open & eligible[SRC_REPLAY] & ~eligible[SRC_REPLACEMENT];
  assign grant[SRC_PROBE] = bank_open & eligible[SRC_PROBE] & ~eligible[SRC_REPLAY] & ~eligible[SRC_REPLACEMENT];
  assign grant[SRC_REQUEST] = bank_open & eligible[SRC_REQUEST] & ~eligible[SRC_PROBE]
                            & ~eligible[SRC_REPLAY] & ~eligible[SRC_REPLACEMENT];

  // macros read: a read or fetch skips the other L1's back-pointer
  logic [3:0] read;
  logic [7:0] read_set;
  lookup_t granted;

  always_comb begin
    granted = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        granted = granted | candidate[s];
      end
    end
  end

  assign read_set = granted.line[9:2];
  assign read[MACRO_TAG_A] = |grant;
  assign read[MACRO_TAG_B] = |grant;
  assign read[MACRO_BP_D] = (grant[SRC_REPLACEMENT] | grant[SRC_PROBE])
                          | ((grant[SRC_REPLAY] | grant[SRC_REQUEST]) & (~granted.l1 | granted.own));
  assign read[MACRO_BP_I] = (grant[SRC_REPLACEMENT] | grant[SRC_PROBE])
                          | ((grant[SRC_REPLAY] | grant[SRC_REQUEST]) & (granted.l1 | granted.own));

  // macro ports, writes drain where the lookup does not read
  // The scrub reads all four macros at its set. The banks grant nothing and the write queues are
  // empty during the scrub, so its set is a third term of the address, off the grant's path.
  assign drained = drain_valid & ~read & {4{~bist_active}};
  assign mem_ce = read | drained | {4{scrub}};
  assign mem_we = drained;

  for (genvar m = 0; m < 4; m++) begin : g_addr
    assign mem_addr[m] = ({8{read[m]}} & read_set) | ({8{drained[m]}} & drain_set[m]) | ({8{scrub}} & scrub_set);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_source <= '0;
    end else begin
      rd_source <= grant & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    rd_lookup <= granted;
    rd_pointer_read <= read[MACRO_BP_I:MACRO_BP_D] | {2{scrub}};
  end

  // RD

  // newest words
  logic [1:0][TAG_WORD-1:0] rd_tag;
  logic [1:0][BP_WORD-1:0] rd_bp;

  for (genvar h = 0; h < 2; h++) begin : g_word
    assign rd_tag[h] = forward_valid[h] ? forward_tag[h] : tag_rdata[h];
    assign rd_bp[h] = forward_valid[h+2] ? forward_bp[h] : bp_rdata[h];
  end

  // way compare, a way with bad parity is invalid
  logic [WAYS-1:0] rd_hit;
  logic [WAYS-1:0] rd_tag_error;
  logic [WAYS-1:0] rd_way_shared;
  logic [WAYS-1:0] rd_way_exclusive;
  logic [WAYS-1:0] rd_way_owned;
  logic [WAYS-1:0] rd_tag_odd;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [TAG_WAY_BITS-1:0] way;
    logic error;
    assign way = rd_tag[w / 4][TAG_WAY_BITS*(w%4) +: TAG_WAY_BITS];
    assign error = ^way;
    assign rd_tag_odd[w] = error;
    assign rd_tag_error[w] = (rd_valid | scrub_current) & error;
    assign rd_hit[w] = rd_valid & (way[30:28] != ST_INVALID) & ~(cfg_parity_enable & error)
                     & (way[TAG_BITS-1:0] == rd_lookup.line[LINE_BITS-1:10]);
    assign rd_way_shared[w] = way[30:28] == ST_SHARED;
    assign rd_way_exclusive[w] = way[30:28] == ST_EXCLUSIVE;
    assign rd_way_owned[w] = (way[30:28] == ST_EXCLUSIVE) | (way[30:28] == ST_MODIFIED);
  end

  // Back-pointer parity of every way, index 0 L1-D, 1 L1-I. The way select, state and pointer
  // multiplexers sit in DC, so that RD ends at the compare.
  logic [1:0][WAYS-1:0] rd_pointer_odd;

  for (genvar k = 0; k < 2; k++) begin : g_pointer_odd
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign rd_pointer_odd[k][w] = ^rd_bp[k][BP_WAY_BITS*w +: BP_WAY_BITS];
    end
  end

  // Scrub: while RD holds the words of the scrub set (scrub_current), it selects the lowest way
  // whose back-pointers show an L1 copy and that has not been sent, and DC back-invalidates that
  // way's copies. A pointer with bad parity reads as not present, as in a lookup, and DC drops the
  // message of a way whose tag has bad parity. A way is taken only while the back-invalidate queue
  // has a slot free for each bank. The bank reports the set done a cycle later, from a register,
  // and the controller then steps to the next set.
  logic [WAYS-1:0] scrub_copy;
  logic [WAYS-1:0] scrub_pending;
  logic [WAYS-1:0] scrub_select;
  logic [WAYS-1:0] scrub_sent;
  logic dc_scrub;

  for (genvar w = 0; w < WAYS; w++) begin : g_scrub_copy
    assign scrub_copy[w] = (rd_bp[0][BP_WAY_BITS*w] & ~(cfg_parity_enable & rd_pointer_odd[0][w]))
                         | (rd_bp[1][BP_WAY_BITS*w] & ~(cfg_parity_enable & rd_pointer_odd[1][w]));
  end

  assign scrub_pending = scrub_copy & ~scrub_sent & {WAYS{scrub_current}};

  always_comb begin
    scrub_select = '0;
    for (int w = 0; w < WAYS; w++) begin
      scrub_select[w] = scrub_room & scrub_pending[w] & ~(|(scrub_pending & WAYS'((1 << w) - 1)));
    end
  end

  assign scrub_take = |scrub_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_sent <= '0;
      dc_scrub <= 1'b0;
      scrub_set_done <= 1'b0;
    end else begin
      scrub_sent <= scrub_current ? (scrub_sent | scrub_select) : '0;
      dc_scrub <= scrub_take;
      scrub_set_done <= (scrub_pending & ~scrub_select) == '0;
    end
  end

  // selected way: the named way for replacements, the hit way otherwise, or the scrub's way
  logic [WAYS-1:0] rd_way_select;

  assign rd_way_select = rd_source[SRC_REPLACEMENT] ? (WAYS'(1) << rd_lookup.way) : (rd_hit | scrub_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      dc_source <= '0;
    end else begin
      dc_source <= rd_source;
    end
  end

  always_ff @(posedge clk) begin
    dc_lookup <= rd_lookup;
    dc_pointer_read <= rd_pointer_read;
    dc_tag <= rd_tag;
    dc_bp <= rd_bp;
    dc_way_select <= rd_way_select;
    dc_hit <= |(rd_hit & rd_way_select);
    dc_way_shared <= rd_way_shared;
    dc_way_exclusive <= rd_way_exclusive;
    dc_way_owned <= rd_way_owned;
    dc_pointer_odd <= rd_pointer_odd;
    dc_tag_error <= rd_tag_error;
  end

  // DC

  logic is_request;
  logic is_replay;
  logic is_probe;
  logic is_eviction;
  logic is_fill;
  logic [7:0] dc_set;

  assign is_request = dc_source[SRC_REQUEST];
  assign is_replay = dc_source[SRC_REPLAY];
  assign is_probe = dc_source[SRC_PROBE];
  assign is_eviction = dc_source[SRC_REPLACEMENT] & ~dc_lookup.fill;
  assign is_fill = dc_source[SRC_REPLACEMENT] & dc_lookup.fill;
  assign dc_set = dc_lookup.line[9:2];

  // The entry pushed in the previous cycle is newer than anything RD saw, so its words replace
  // those captured for the same set.
  logic [1:0][TAG_WORD-1:0] base_tag;
  logic [1:0][BP_WORD-1:0] base_bp;
  logic same_set;

  assign same_set = last_set == dc_set;

  for (genvar h = 0; h < 2; h++) begin : g_base
    assign base_tag[h] = (last_mask[h] & same_set) ? last_tag : dc_tag[h];
    assign base_bp[h] = (last_mask[h+2] & same_set) ? last_bp[h] : dc_bp[h];
  end

  // selected way
  logic hit;
  logic [2:0] way_index;
  logic [TAG_WAY_BITS-1:0] way_old;
  logic [2:0] state_before;
  logic state_shared;
  logic state_exclusive;
  logic state_owned;
  logic way_error;
  logic [WAYS-1:0][TAG_WAY_BITS-1:0] dc_way;

  assign hit = dc_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_dc_way
    assign dc_way[w] = dc_tag[w / 4][TAG_WAY_BITS*(w%4) +: TAG_WAY_BITS];
  end

  always_comb begin
    way_index = '0;
    way_old = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_index = way_index | ({3{dc_way_select[w]}} & 3'(w));
      way_old = way_old | ({TAG_WAY_BITS{dc_way_select[w]}} & dc_way[w]);
    end
  end

  assign state_before = way_old[30:28];
  assign state_shared = |(dc_way_select & dc_way_shared);
  assign state_exclusive = |(dc_way_select & dc_way_exclusive);
  assign state_owned = |(dc_way_select & dc_way_owned);
  assign way_error = |(dc_way_select & dc_tag_error);

  // back-pointers of the selected way, a bad parity reads as not present
  logic [1:0][BP_WAY_BITS-1:0] pointer;
  logic [1:0] pointer_error;
  logic [1:0] present;
  logic [1:0][1:0] holder;

  for (genvar k = 0; k < 2; k++) begin : g_present
    logic [BP_WAY_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int w = 0; w < WAYS; w++) begin
        selected = selected
                 | ({BP_WAY_BITS{dc_way_select[w]}} & dc_bp[k][BP_WAY_BITS*w +: BP_WAY_BITS]);
      end
    end

    assign pointer[k] = selected;
    assign pointer_error[k] = dc_pointer_read[k] & cfg_parity_enable & (|(dc_way_select & dc_pointer_odd[k]));
    assign present[k] = dc_pointer_read[k] & pointer[k][0] & ~pointer_error[k];
    assign holder[k] = pointer[k][2:1];
  end

  // request and replay
  logic lookup_request;
  logic own_present;
  logic [1:0] own_holder;
  logic other_present;
  logic shared_own;
  logic request_hit;
  logic request_miss;
  logic upgrade;
  logic move_own;
  logic take_other;

  assign lookup_request = (is_request & ~request_match) | is_replay;
  assign own_present = dc_lookup.l1 ? present[1] : present[0];
  assign own_holder = dc_lookup.l1 ? holder[1] : holder[0];
  assign other_present = dc_lookup.l1 ? present[0] : present[1];
  assign shared_own = hit & dc_lookup.own & state_shared;
  assign request_hit = lookup_request & hit & ~shared_own;
  assign request_miss = lookup_request & ~request_hit;
  assign upgrade = dc_lookup.own & state_exclusive;
  assign move_own = ~own_present | (own_holder != dc_lookup.synonym);
  assign take_other = dc_lookup.own & other_present;

  assign request_alloc = is_request & ~request_match & request_miss;
  assign replay_keep = is_replay & request_miss;

  // probe, eviction, fill
  logic probe_invalidate;
  logic probe_downgrade;
  logic remove;
  logic fill_install;

  assign probe_invalidate = is_probe & hit & ~dc_lookup.share;
  assign probe_downgrade = is_probe & hit & dc_lookup.share & state_owned;
  assign remove = probe_invalidate | (is_eviction & hit) | (lookup_request & shared_own);
  assign fill_install = is_fill & fill_accept;

  // new tag way
  logic [TAG_WAY_BITS-1:0] way_new;
  logic [TAG_WAY_BITS-1:0] way_fill;
  logic [2:0] state_new;

  assign way_fill = {^{dc_lookup.state, dc_lookup.line[LINE_BITS-1:10]}, 1'b0, dc_lookup.state,
                     dc_lookup.line[LINE_BITS-1:10]};

  always_comb begin
    state_new = state_before;
    if (fill_install) begin
      state_new = {1'b0, dc_lookup.state};
    end else if (probe_downgrade) begin
      state_new = ST_SHARED;
    end else if (request_hit & upgrade) begin
      state_new = ST_MODIFIED;
    end
    if (remove) begin
      way_new = '0;
    end else if (fill_install) begin
      way_new = way_fill;
    end else begin
      way_new = {^{state_new, way_old[TAG_BITS-1:0]}, state_new, way_old[TAG_BITS-1:0]};
    end
  end

  // new back-pointers of the way
  logic [1:0][BP_WAY_BITS-1:0] pointer_new;

  for (genvar k = 0; k < 2; k++) begin : g_pointer_new
    logic [BP_WAY_BITS-1:0] value;

    always_comb begin
      value = pointer[k];
      if (remove) begin
        value = '0;
      end else if (fill_install) begin
        if (fill_l1 == 1'(k)) begin
          value = {~^fill_synonym, fill_synonym, 1'b1};
        end else if (fill_waiter) begin
          value = {~^fill_waiter_synonym, fill_waiter_synonym, 1'b1};
        end else begin
          value = '0;
        end
      end else if (request_hit) begin
        if (dc_lookup.l1 == 1'(k)) begin
          if (move_own) begin
            value = {~^dc_lookup.synonym, dc_lookup.synonym, 1'b1};
          end
        end else if (take_other) begin
          value = '0;
        end
      end
    end

    assign pointer_new[k] = value;
  end

  // Words are written only when they change, and only words that were read, fills aside.
  logic tag_write;
  logic [1:0] pointer_write;
  logic [TAG_WORD-1:0] tag_word;
  logic [1:0][BP_WORD-1:0] bp_word;

  // The tag word changes when the state changes, or when the hit way had bad parity and gets a
  // fresh parity bit. Deciding this without comparing way_new keeps the parity tree off the push.
  always_comb begin
    if (remove) begin
      tag_write = way_old != '0;
    end else if (fill_install) begin
      tag_write = 1'b1;
    end else begin
      tag_write = probe_downgrade | (request_hit & (upgrade | way_error));
    end
  end

  // A fill always writes its words. The eviction or probe that emptied the way can sit in the
  // entry pushed one cycle earlier, while the way captured in RD still shows the old line, so a
  // compare with that way could drop the fill's write behind the older one.
  for (genvar k = 0; k < 2; k++) begin : g_pointer_write
    assign pointer_write[k] = dc_pointer_read[k]
                            & (fill_install | ((request_hit | remove) & (pointer_new[k] != pointer[k])));
  end

  always_comb begin
    tag_word = base_tag[way_index[2]];
    for (int w = 0; w < 4; w++) begin
      if (way_index[1:0] == 2'(w)) begin
        tag_word[TAG_WAY_BITS*w +: TAG_WAY_BITS] = way_new;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bp_word
    logic [BP_WORD-1:0] word;

    always_comb begin
      word = base_bp[k];
      for (int w = 0; w < WAYS; w++) begin
        if (way_index == 3'(w)) begin
          word[BP_WAY_BITS*w +: BP_WAY_BITS] = pointer_new[k];
        end
      end
    end

    assign bp_word[k] = word;
  end

  assign wq_mask = {pointer_write, tag_write & way_index[2], tag_write & ~way_index[2]};
  assign wq_push = |wq_mask;
  assign wq_tag = tag_word;
  assign wq_bp = bp_word;

  // back-invalidate: one message names both L1s at the synonym each holds
  logic [1:0] binv_present;
  logic binv_downgrade;
  logic [LINE_BITS-1:0] binv_line;

  always_comb begin
    binv_present = '0;
    if (remove | probe_downgrade) begin
      binv_present = present;
    end else if (dc_scrub) begin
      binv_present = present & {2{~(cfg_parity_enable & way_error)}};
    end else if (request_hit) begin
      for (int k = 0; k < 2; k++) begin
        if (dc_lookup.l1 == 1'(k)) begin
          binv_present[k] = own_present & (own_holder != dc_lookup.synonym);
        end else begin
          binv_present[k] = take_other;
        end
      end
    end
  end

  assign binv_downgrade = probe_downgrade;
  // The scrub's line is the tag of its way in this bank's set. The controller holds the set until
  // the bank has reported it done, a cycle after DC.
  assign binv_line = dc_scrub ? {way_old[TAG_BITS-1:0], scrub_set, 2'(BANK)} : dc_lookup.line;
  assign binv_push = |binv_present;
  assign binv_data = {binv_downgrade,
                      binv_present[1] ? holder[1] : 2'd0, binv_present[1],
                      binv_present[0] ? holder[0] : 2'd0, binv_present[0],
                      binv_line};

  // result
  logic [1:0] outcome;
  logic [2:0] result_way;
  logic [2:0] result_state;
  logic [ENTRY_BITS-1:0] entry;

  always_comb begin
    entry = is_replay ? replay_entry : (request_match ? request_entry : alloc_entry);
    if (request_hit) begin
      outcome = binv_push ? OUT_HIT_BINV : OUT_HIT;
      result_way = way_index;
      result_state = state_new;
    end else begin
      outcome = (is_request & request_match) ? OUT_MERGED : OUT_MISS;
      result_way = entry[5:3];
      result_state = entry[2:0];
    end
  end

  assign result_push = lookup_request | (is_request & request_match & request_merge);
  assign result_data = {result_state, result_way, outcome, dc_lookup.own, dc_lookup.l1, dc_lookup.line};

  // reservations not used
  assign result_release = (is_request | is_replay) & ~result_push;
  assign binv_release = (is_request | is_replay | is_probe | is_eviction | dc_scrub) & ~binv_push;

  // completions
  assign probe_done = is_probe;
  assign probe_status = (is_probe & hit) ? {state_before, way_index, 1'b1} : '0;
  assign replacement_done = dc_source[SRC_REPLACEMENT];

  // events
  logic [WAYS-1:0] examined;

  assign examined = (is_request | is_replay | is_probe) ? '1 : (is_eviction ? dc_way_select : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_request <= 1'b0;
      evt_probe <= 1'b0;
      evt_miss <= 1'b0;
      evt_tag_parity <= 1'b0;
      evt_bp_parity <= 1'b0;
      evt_evict_miss <= 1'b0;
      evt_fill_dropped <= 1'b0;
    end else begin
      evt_request <= is_request | is_replay;
      evt_probe <= is_probe;
      evt_miss <= result_push & (outcome == OUT_MISS);
      evt_tag_parity <= cfg_parity_enable & (|(dc_tag_error & examined));
      evt_bp_parity <= (request_hit | remove | probe_downgrade | (is_probe & hit)) & (|pointer_error);
      evt_evict_miss <= is_eviction & ~hit;
      evt_fill_dropped <= is_fill & ~fill_accept;
    end
  end

  // write queue

  write_queue u_write_queue (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .capture(dc_valid),
    .push(wq_push),
    .push_set(dc_set),
    .push_mask(wq_mask),
    .push_tag(wq_tag),
    .push_bp(wq_bp),
    .drain_valid(drain_valid),
    .drain_set(drain_set),
    .drain_tag(tag_wdata),
    .drain_bp(bp_wdata),
    .drained(drained),
    .forward_set(rd_lookup.line[9:2]),
    .forward_valid(forward_valid),
    .forward_tag(forward_tag),
    .forward_bp(forward_bp),
    .last_mask(last_mask),
    .last_set(last_set),
    .last_tag(last_tag),
    .last_bp(last_bp),
    .count(wq_count)
  );

  assign idle = ~rd_valid & ~dc_valid & (wq_count == 3'd0);

endmodule
