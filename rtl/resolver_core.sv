// Lookup core of the synonym resolver.
// Requests, probes, replacements and tracker replays wait at queue heads and are admitted before
// their grant, which reserves every result, back-invalidate, tracker and write queue slot the
// lookup can use, so nothing stalls inside the four bank pipelines. Each bank arbitrates among the
// heads that map to it, reads its macros, compares and decides, and the decisions leave through
// the result and back-invalidate queues whose head registers drive the pins.
module resolver_core
  import resolver_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,

  // west
  input  logic l1_req_valid,
  output logic l1_req_ready,
  input  logic [55:0] l1_req_data,
  output logic l1_binv_valid,
  input  logic l1_binv_ready,
  output logic [47:0] l1_binv_data,

  // east
  input  logic ms_snp_valid,
  input  logic [51:0] ms_snp_data,
  output logic [1:0] ms_snp_credit,
  output logic [6:0] ms_snp_status,
  output logic ms_rsp_valid,
  input  logic ms_rsp_ready,
  output logic [47:0] ms_rsp_data,

  // macros, index 4*bank + kind
  output logic [15:0] mem_ce,
  output logic [15:0] mem_we,
  output logic [15:0][7:0] mem_addr,
  output logic [7:0][127:0] tag_wdata,
  input  logic [7:0][127:0] tag_rdata,
  output logic [7:0][31:0] bp_wdata,
  input  logic [7:0][31:0] bp_rdata,

  // sweep and BIST
  input  logic sweep_done,
  input  logic bist_hold,
  input  logic bist_active,
  input  logic bist_scrub,
  input  logic scrub_current,
  input  logic [7:0] scrub_set,
  output logic scrub_set_done,
  output logic pipeline_idle,

  // configuration
  input  logic [2:0] cfg_wq_threshold,
  input  logic cfg_parity_enable,

  // events
  output logic [3:0] evt_request,
  output logic [3:0] evt_probe,
  output logic [3:0] evt_miss,
  output logic [3:0] evt_tag_parity,
  output logic [3:0] evt_bp_parity,
  output logic [3:0] evt_evict_miss,
  output logic [3:0] evt_fill_dropped,
  output logic evt_binv,
  output logic [5:0] tracker_in_use
);

  localparam int BINV_ENTRY_BITS = 45;

  logic open;

  // request queue
  logic request_pop;
  logic request_valid;
  logic [LINE_BITS-1:0] request_line;
  logic [1:0] request_synonym;
  logic request_l1;
  logic request_own;

  request_ingress u_request_ingress (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .open(open),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_data(l1_req_data),
    .pop(request_pop),
    .head_valid(request_valid),
    .head_line(request_line),
    .head_synonym(request_synonym),
    .head_l1(request_l1),
    .head_own(request_own)
  );

  // probe and replacement queues, credits
  logic probe_pop;
  logic probe_valid;
  logic [LINE_BITS-1:0] probe_line;
  logic probe_share;
  logic probe_fill_wait;
  logic replacement_pop;
  logic replacement_valid;
  logic replacement_empty;
  logic [LINE_BITS-1:0] replacement_line;
  logic replacement_fill;
  logic [2:0] replacement_way;
  logic [1:0] replacement_state;
  logic [ENTRY_BITS-1:0] replacement_entry;
  logic probe_done;
  logic [STATUS_BITS-1:0] probe_status;
  logic replacement_done;
  logic [3:0] binv_ahead;
  logic binv_pop;

  east_ingress u_east_ingress (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .sweep_done(sweep_done),
    .open(open),
    .ms_snp_valid(ms_snp_valid),
    .ms_snp_data(ms_snp_data),
    .ms_snp_credit(ms_snp_credit),
    .ms_snp_status(ms_snp_status),
    .probe_pop(probe_pop),
    .probe_valid(probe_valid),
    .probe_line(probe_line),
    .probe_share(probe_share),
    .probe_fill_wait(probe_fill_wait),
    .replacement_pop(replacement_pop),
    .replacement_valid(replacement_valid),
    .replacement_empty(replacement_empty),
    .replacement_line(replacement_line),
    .replacement_fill(replacement_fill),
    .replacement_way(replacement_way),
    .replacement_state(replacement_state),
    .replacement_entry(replacement_entry),
    .probe_done(probe_done),
    .probe_status(probe_status),
    .replacement_done(replacement_done),
    .binv_ahead(binv_ahead),
    .binv_sent(binv_pop)
  );

  // fill tracker
  logic request_blocked;
  logic request_room;
  logic request_match;
  logic request_merge;
  logic [ENTRY_BITS-1:0] request_entry;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic request_alloc;
  logic replay_valid;
  logic [LINE_BITS-1:0] replay_line;
  logic replay_l1;
  logic replay_own;
  logic [1:0] replay_synonym;
  logic replay_pop;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic replay_keep;
  logic fill_accept;
  logic fill_l1;
  logic [1:0] fill_synonym;
  logic fill_waiter;
  logic [1:0] fill_waiter_synonym;
  logic [ENTRY_BITS-1:0] in_use;

  fill_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .request_line(request_line),
    .request_l1(request_l1),
    .request_own(request_own),
    .request_synonym(request_synonym),
    .request_grant(request_pop),
    .request_blocked(request_blocked),
    .request_room(request_room),
    .request_match(request_match),
    .request_merge(request_merge),
    .request_entry(request_entry),
    .alloc_entry(alloc_entry),
    .request_alloc(request_alloc),
    .replay_valid(replay_valid),
    .replay_line(replay_line),
    .replay_l1(replay_l1),
    .replay_own(replay_own),
    .replay_synonym(replay_synonym),
    .replay_grant(replay_pop),
    .replay_entry(replay_entry),
    .replay_keep(replay_keep),
    .fill_grant(replacement_pop & replacement_fill),
    .fill_entry(replacement_entry),
    .fill_line(replacement_line),
    .fill_accept(fill_accept),
    .fill_l1(fill_l1),
    .fill_synonym(fill_synonym),
    .fill_waiter(fill_waiter),
    .fill_waiter_synonym(fill_waiter_synonym),
    .in_use(in_use)
  );

  assign tracker_in_use = in_use;

  // queue heads offered to the banks
  lookup_t [SOURCES-1:0] candidate;

  always_comb begin
    candidate = '0;
    candidate[SRC_REPLACEMENT].line = replacement_line;
    candidate[SRC_REPLACEMENT].fill = replacement_fill;
    candidate[SRC_REPLACEMENT].way = replacement_way;
    candidate[SRC_REPLACEMENT].state = replacement_state;
    candidate[SRC_REPLAY].line = replay_line;
    candidate[SRC_REPLAY].l1 = replay_l1;
    candidate[SRC_REPLAY].own = replay_own;
    candidate[SRC_REPLAY].synonym = replay_synonym;
    candidate[SRC_PROBE].line = probe_line;
    candidate[SRC_PROBE].share = probe_share;
    candidate[SRC_REQUEST].line = request_line;
    candidate[SRC_REQUEST].l1 = request_l1;
    candidate[SRC_REQUEST].own = request_own;
    candidate[SRC_REQUEST].synonym = request_synonym;
  end

  // admission
  logic [RSP_QUEUE_DEPTH:1] result_room;
  logic [BINV_QUEUE_DEPTH:1] binv_room;
  logic [1:0] binv_ahead_probe;
  logic [1:0] binv_ahead_request;
  logic eviction_waiting;
  logic probe_waiting;
  logic [SOURCES-1:0] offer;

  assign eviction_waiting = replacement_valid & ~replacement_fill;
  assign probe_waiting = probe_valid & ~bist_hold;
  assign binv_ahead_probe = {1'b0, eviction_waiting} + {1'b0, replay_valid};
  assign binv_ahead_request = binv_ahead_probe + {1'b0, probe_waiting};

  // Up to four heads can be granted in one cycle. Each head counts the slots that the heads above
  // it in priority may take, whether or not they are granted, so the check needs no grant. Bit k
  // of a room vector is set while at least k slots are neither queued nor reserved.
  assign offer[SRC_REPLACEMENT] = replacement_valid & (replacement_fill | binv_room[1]);
  assign offer[SRC_REPLAY] = replay_valid & result_room[1] & binv_room[1 + int'(eviction_waiting)];
  assign offer[SRC_PROBE] = probe_waiting & binv_room[1 + int'(binv_ahead_probe)];
  assign offer[SRC_REQUEST] = request_valid
                            & ~bist_hold
                            & request_room
                            & result_room[1 + int'(replay_valid)]
                            & binv_room[1 + int'(binv_ahead_request)];

  // heads held back after their grant
  logic [SOURCES-1:0] cancel;

  always_comb begin
    cancel = '0;
    cancel[SRC_REQUEST] = request_blocked;
    cancel[SRC_PROBE] = probe_fill_wait;
  end

  // banks
  logic [3:0][SOURCES-1:0] grant;
  logic [3:0] bank_request_alloc;
  logic [3:0] bank_replay_keep;
  logic [3:0] result_push;
  logic [3:0][RSP_BITS-1:0] result_data;
  logic [3:0] result_release;
  logic [3:0] binv_push;
  logic [3:0][BINV_ENTRY_BITS-1:0] binv_data;
  logic [3:0] binv_release;
  logic [3:0] bank_probe_done;
  logic [3:0][STATUS_BITS-1:0] bank_probe_status;
  logic [3:0] bank_replacement_done;
  logic [3:0] bank_idle;
  logic [3:0] bank_scrub_take;
  logic [3:0] bank_scrub_set_done;

  // The banks close in the cycle that the BIST controller sees the pipeline idle and stay closed
  // through the scrub until the collars take the macros. The idle flag is a cycle old, so a lookup
  // granted in that cycle, or one that arrives in it and is granted in the next, would pass the
  // drain. The collars take the macros a cycle after the scrub ends.
  logic banks_closing;
  logic scrub_closing;
  logic banks_closed;
  logic scrub_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      banks_closing <= 1'b0;
      scrub_closing <= 1'b0;
    end else begin
      banks_closing <= bist_hold & pipeline_idle;
      scrub_closing <= bist_scrub;
    end
  end

  assign banks_closed = bist_active | (bist_hold & pipeline_idle) | banks_closing | bist_scrub | scrub_closing;

  // Each bank can take one scrub back-invalidate a cycle, so the scrub waits for a free slot for
  // each bank.
  assign scrub_room = binv_room[BANKS];
  assign scrub_set_done = &bank_scrub_set_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_pipeline #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_enable(scan_enable),
      .bist_active(banks_closed),
      .scrub(bist_scrub),
      .scrub_current(scrub_current),
      .scrub_room(scrub_room),
      .scrub_set(scrub_set),
      .cfg_wq_threshold(cfg_wq_threshold),
      .cfg_parity_enable(cfg_parity_enable),
      .offer(offer),
      .cancel(cancel),
      .candidate(candidate),
      .grant(grant[b]),
      .mem_ce(mem_ce[4*b+3:4*b]),
      .mem_we(mem_we[4*b+3:4*b]),
      .mem_addr(mem_addr[4*b+3:4*b]),
      .tag_wdata(tag_wdata[2*b+1:2*b]),
      .tag_rdata(tag_rdata[2*b+1:2*b]),
      .bp_wdata(bp_wdata[2*b+1:2*b]),
      .bp_rdata(bp_rdata[2*b+1:2*b]),
      .request_match(request_match),
      .request_merge(request_merge),
      .request_entry(request_entry),
      .alloc_entry(alloc_entry),
      .replay_entry(replay_entry),
      .fill_accept(fill_accept),
      .fill_l1(fill_l1),
      .fill_synonym(fill_synonym),
      .fill_waiter(fill_waiter),
      .fill_waiter_synonym(fill_waiter_synonym),
      .request_alloc(bank_request_alloc[b]),
      .replay_keep(bank_replay_keep[b]),
      .result_push(result_push[b]),
      .result_data(result_data[b]),
      .result_release(result_release[b]),
      .binv_push(binv_push[b]),
      .binv_data(binv_data[b]),
      .binv_release(binv_release[b]),
      .probe_done(bank_probe_done[b]),
      .probe_status(bank_probe_status[b]),
      .replacement_done(bank_replacement_done[b]),
      .evt_request(evt_request[b]),
      .evt_probe(evt_probe[b]),
      .evt_miss(evt_miss[b]),
      .evt_tag_parity(evt_tag_parity[b]),
      .evt_bp_parity(evt_bp_parity[b]),
      .evt_evict_miss(evt_evict_miss[b]),
      .evt_fill_dropped(evt_fill_dropped[b]),
      .scrub_take(bank_scrub_take[b]),
      .scrub_set_done(bank_scrub_set_done[b]),
      .idle(bank_idle[b])
    );
  end

  // pops
  logic [SOURCES-1:0] granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | grant[b];
    end
  end

  assign replacement_pop = granted[SRC_REPLACEMENT];
  assign replay_pop = granted[SRC_REPLAY];
  // The tracker compare of the request head and the fill compare of the probe head are too deep
  // to sit in front of the macro address. A head that they hold back is granted, reads the macros,
  // is dropped from RD and stays at the head.
  assign probe_pop = granted[SRC_PROBE] & ~probe_fill_wait;
  assign request_pop = granted[SRC_REQUEST] & ~request_blocked;

  // Each source has at most one lookup in DC, so its bank outputs are simply ORed.
  assign request_alloc = |bank_request_alloc;
  assign replay_keep = |bank_replay_keep;
  assign probe_done = |bank_probe_done;
  assign replacement_done = |bank_replacement_done;

  always_comb begin
    probe_status = '0;
    for (int b = 0; b < BANKS; b++) begin
      probe_status = probe_status | bank_probe_status[b];
    end
  end

  // back-invalidate queue
  binv_queue #(
    .WIDTH(BINV_ENTRY_BITS),
    .DEPTH(BINV_QUEUE_DEPTH),
    .PORTS(BANKS)
  ) u_binv_queue (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(binv_push),
    .push_data(binv_data),
    .ready(l1_binv_ready),
    .out_valid(l1_binv_valid),
    .out_data(l1_binv_data[44:0]),
    .pop(binv_pop),
    .occupancy(binv_ahead)
  );

  assign l1_binv_data[47:45] = '0;

  // result queue
  logic result_pop;

  result_queue #(
    .WIDTH(RSP_BITS),
    .DEPTH(RSP_QUEUE_DEPTH),
    .PORTS(BANKS)
  ) u_result_queue (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(result_push),
    .push_data(result_data),
    .push_ahead(binv_ahead),
    .binv_sent(binv_pop),
    .ready(ms_rsp_ready),
    .out_valid(ms_rsp_valid),
    .out_data(ms_rsp_data),
    .pop(result_pop)
  );

  // Slot reservations
  // The room vectors are thermometers, and bit k is set while at least k slots are neither queued
  // nor reserved. The registers hold the room before the grants of the previous cycle, which are
  // registered as pops and taken off at the start of the next cycle. So no grant reaches a room
  // register, and the releases and departures from DC move the room up at the end.
  logic [RSP_QUEUE_DEPTH:1] result_held;
  logic [BINV_QUEUE_DEPTH:1] binv_held;
  logic request_popped;
  logic replay_popped;
  logic probe_popped;
  logic eviction_popped;
  logic [3:0] scrub_taken;
  logic [2:0] result_down;
  logic [2:0] binv_down;
  logic [2:0] result_up;
  logic [2:0] binv_up;
  logic [RSP_QUEUE_DEPTH:1] result_held_next;
  logic [BINV_QUEUE_DEPTH:1] binv_held_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_popped <= 1'b0;
      replay_popped <= 1'b0;
      probe_popped <= 1'b0;
      eviction_popped <= 1'b0;
      scrub_taken <= '0;
    end else begin
      request_popped <= request_pop;
      replay_popped <= replay_pop;
      probe_popped <= probe_pop;
      eviction_popped <= replacement_pop & ~replacement_fill;
      scrub_taken <= bank_scrub_take;
    end
  end

  assign result_down = 3'(request_popped) + 3'(replay_popped);
  // A scrub back-invalidate takes its slot like a grant. No lookup is granted from the cycle before
  // the scrub to the end of the March, so a scrub slot and a grant's never come in one cycle, and
  // each bank's scrub slot shares a term of the sum with one source.
  assign binv_down = 3'(request_popped | scrub_taken[0]) + 3'(replay_popped | scrub_taken[1])
                   + 3'(probe_popped | scrub_taken[2]) + 3'(eviction_popped | scrub_taken[3]);

  always_comb begin
    result_room = '0;
    binv_room = '0;
    for (int d = 0; d <= BANKS; d++) begin
      if (result_down == 3'(d)) begin
        result_room = result_held >> d;
      end
      if (binv_down == 3'(d)) begin
        binv_room = binv_held >> d;
      end
    end
  end

  always_comb begin
    result_up = '0;
    binv_up = '0;
    for (int b = 0; b < BANKS; b++) begin
      result_up = result_up + 3'(result_release[b]);
      binv_up = binv_up + 3'(binv_release[b]);
    end
  end

  // The departures follow the ready pins, so they take the last step.
  logic [RSP_QUEUE_DEPTH:1] result_released;
  logic [BINV_QUEUE_DEPTH:1] binv_released;

  always_comb begin
    result_released = '0;
    binv_released = '0;
    for (int u = 0; u <= BANKS; u++) begin
      if (result_up == 3'(u)) begin
        result_released = (result_room << u) | RSP_QUEUE_DEPTH'((1 << u) - 1);
      end
      if (binv_up == 3'(u)) begin
        binv_released = (binv_room << u) | BINV_QUEUE_DEPTH'((1 << u) - 1);
      end
    end
  end

  assign result_held_next = result_pop ? {result_released[RSP_QUEUE_DEPTH-1:1], 1'b1} : result_released;
  assign binv_held_next = binv_pop ? {binv_released[BINV_QUEUE_DEPTH-1:1], 1'b1} : binv_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_held <= '1;
      binv_held <= '1;
    end else begin
      result_held <= result_held_next;
      binv_held <= binv_held_next;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      pipeline_idle <= 1'b0;
      evt_binv <= 1'b0;
    end else begin
      pipeline_idle <= (&bank_idle) & replacement_empty & (in_use == '0) & (&result_room) & (&binv_room)
                     & (granted == '0);
      evt_binv <= binv_pop;
    end
  end

endmodule
