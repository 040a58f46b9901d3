// Reference model of the L2 tags, back-pointers and fill tracker, used as scoreboard
package reference_model_pkg;
  import resolver_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;

  typedef struct {
    line_t line;
    logic l1;
    logic [2:0] opcode;
    logic [1:0] synonym;
    longint cycle;
  } request_t;

  typedef struct {
    int id;
    logic [1:0] kind;
    line_t line;
    logic [2:0] way;
    logic [2:0] state;
    logic [5:0] entry;
    longint cycle;
  } east_t;

  // expected outputs of one lookup
  typedef struct {
    logic result_valid;
    logic [RSP_BITS-1:0] result;
    logic entry_open;
    logic binv_valid;
    logic [BINV_BITS-1:0] binv;
    logic [STATUS_BITS-1:0] status;
  } expect_t;

  function automatic logic is_read(logic [2:0] opcode);
    return opcode != OP_OWN;
  endfunction

  // a miss or merge carries entry [5:3] in the way field and entry [2:0] in the state field
  function automatic int entry_of(logic [RSP_BITS-1:0] result);
    return int'({result[44:42], result[47:45]});
  endfunction

  function automatic logic [5:0] entry_fields(int entry);
    logic [5:0] value = 6'(entry);
    return {value[2:0], value[5:3]};
  endfunction

  function automatic logic [9:0] set_index(line_t line);
    return line[9:0];
  endfunction

  class line_state;
    line_t line;

    // tag
    logic resident;
    logic [2:0] way;
    logic [2:0] state;

    // back-pointers, index 0 L1-D, 1 L1-I
    logic [1:0] present;
    logic [1:0] synonym [2];

    // tracker entry
    logic allocated;
    int entry;
    int last_entry;
    logic owner;
    logic [2:0] owner_opcode;
    logic [1:0] owner_synonym;
    logic waiter;
    logic [1:0] waiter_synonym;

    // fill sent by the mesh stop and not yet applied here
    logic fill_pending;
    int fill_id;
    logic [2:0] fill_way;
    logic [2:0] fill_state;
    logic [5:0] fill_entry;

    // the entry as the last installed fill left it
    longint installed_cycle;
    logic installed_owner;
    logic [2:0] installed_opcode;
    logic installed_waiter;

    function new(line_t line);
      this.line = line;
      resident = 0;
      way = 0;
      state = ST_INVALID;
      present = 0;
      synonym[0] = 0;
      synonym[1] = 0;
      allocated = 0;
      entry = -1;
      last_entry = -1;
      owner = 0;
      owner_opcode = 0;
      owner_synonym = 0;
      waiter = 0;
      waiter_synonym = 0;
      fill_pending = 0;
      fill_id = -1;
      fill_way = 0;
      fill_state = 0;
      fill_entry = 0;
      installed_cycle = -1;
      installed_owner = 0;
      installed_opcode = 0;
      installed_waiter = 0;
    endfunction

    function line_state copy();
      line_state other = new(line);
      other.resident = resident;
      other.way = way;
      other.state = state;
      other.present = present;
      other.synonym[0] = synonym[0];
      other.synonym[1] = synonym[1];
      other.allocated = allocated;
      other.entry = entry;
      other.last_entry = last_entry;
      other.owner = owner;
      other.owner_opcode = owner_opcode;
      other.owner_synonym = owner_synonym;
      other.waiter = waiter;
      other.waiter_synonym = waiter_synonym;
      other.fill_pending = fill_pending;
      other.fill_id = fill_id;
      other.fill_way = fill_way;
      other.fill_state = fill_state;
      other.fill_entry = fill_entry;
      other.installed_cycle = installed_cycle;
      other.installed_owner = installed_owner;
      other.installed_opcode = installed_opcode;
      other.installed_waiter = installed_waiter;
      return other;
    endfunction

    function logic quiet();
      return !allocated && !fill_pending;
    endfunction

    // one back-invalidate naming every L1 that holds the line
    function logic [BINV_BITS-1:0] binv_all(logic kind);
      logic [BINV_BITS-1:0] binv = '0;
      binv[37:0] = line;
      binv[38] = present[0];
      binv[40:39] = present[0] ? synonym[0] : 2'd0;
      binv[41] = present[1];
      binv[43:42] = present[1] ? synonym[1] : 2'd0;
      binv[44] = kind;
      return binv;
    endfunction

    // request lookup; entry_open marks a miss whose entry the block picks
    function expect_t request(logic l1, logic [2:0] opcode, logic [1:0] q, output logic parked);
      expect_t outcome = '{default: '0};
      logic own = (opcode == OP_OWN);
      logic [1:0] binv_present = 0;
      logic [1:0] binv_synonym [2];
      logic [2:0] new_state;

      parked = 0;
      outcome.result_valid = 1;
      outcome.result[37:0] = line;
      outcome.result[38] = l1;
      outcome.result[39] = own;
      binv_synonym[0] = 0;
      binv_synonym[1] = 0;

      // pending tracker entry
      if (allocated) begin
        if (is_read(opcode) && l1 != owner && is_read(owner_opcode) && !waiter) begin
          waiter = 1;
          waiter_synonym = q;
          outcome.result[41:40] = OUT_MERGED;
          outcome.result[47:42] = entry_fields(entry);
        end else begin
          parked = 1;
          outcome.result_valid = 0;
        end
        return outcome;
      end

      // ownership of a shared line
      if (resident && state == ST_SHARED && own) begin
        if (present != 0) begin
          outcome.binv_valid = 1;
          outcome.binv = binv_all(BINV_INVALIDATE);
        end
        present = 0;
        synonym[0] = 0;
        synonym[1] = 0;
        resident = 0;
        state = ST_INVALID;
        outcome.result[41:40] = OUT_MISS;
        outcome.entry_open = 1;
        allocate(l1, opcode, q);
        return outcome;
      end

      // hit
      if (resident) begin
        new_state = (own && state == ST_EXCLUSIVE) ? ST_MODIFIED : state;
        if (present[l1] && synonym[l1] != q) begin
          binv_present[l1] = 1;
          binv_synonym[l1] = synonym[l1];
        end
        present[l1] = 1;
        synonym[l1] = q;
        if (own && present[!l1]) begin
          binv_present[!l1] = 1;
          binv_synonym[!l1] = synonym[!l1];
          present[!l1] = 0;
          synonym[!l1] = 0;
        end
        state = new_state;
        outcome.result[41:40] = (binv_present != 0) ? OUT_HIT_BINV : OUT_HIT;
        outcome.result[44:42] = way;
        outcome.result[47:45] = new_state;
        if (binv_present != 0) begin
          outcome.binv_valid = 1;
          outcome.binv[37:0] = line;
          outcome.binv[38] = binv_present[0];
          outcome.binv[40:39] = binv_synonym[0];
          outcome.binv[41] = binv_present[1];
          outcome.binv[43:42] = binv_synonym[1];
          outcome.binv[44] = BINV_INVALIDATE;
        end
        return outcome;
      end

      // miss
      outcome.result[41:40] = OUT_MISS;
      outcome.entry_open = 1;
      allocate(l1, opcode, q);
      return outcome;
    endfunction

    function void allocate(logic l1, logic [2:0] opcode, logic [1:0] q);
      allocated = 1;
      entry = -1;
      owner = l1;
      owner_opcode = opcode;
      owner_synonym = q;
      waiter = 0;
      waiter_synonym = 0;
    endfunction

    // fill install; returns 0 when the fill is dropped
    function logic fill(logic [2:0] fill_way_in, logic [2:0] fill_state_in, int fill_entry_in);
      if (!allocated || entry != fill_entry_in) return 0;
      resident = 1;
      way = fill_way_in;
      state = fill_state_in;
      present[owner] = 1;
      synonym[owner] = owner_synonym;
      if (waiter) begin
        present[!owner] = 1;
        synonym[!owner] = waiter_synonym;
      end
      allocated = 0;
      last_entry = entry;
      entry = -1;
      waiter = 0;
      return 1;
    endfunction

    function expect_t probe(logic [1:0] kind);
      expect_t outcome = '{default: '0};
      if (!resident) return outcome;
      outcome.status = {state, way, 1'b1};
      if (kind == SNP_PROBE_INV) begin
        if (present != 0) begin
          outcome.binv_valid = 1;
          outcome.binv = binv_all(BINV_INVALIDATE);
        end
        present = 0;
        synonym[0] = 0;
        synonym[1] = 0;
        resident = 0;
        state = ST_INVALID;
      end else if (state != ST_SHARED) begin
        if (present != 0) begin
          outcome.binv_valid = 1;
          outcome.binv = binv_all(BINV_DOWNGRADE);
        end
        state = ST_SHARED;
      end
      return outcome;
    endfunction

    // returns 0 when the way does not hold the line
    function logic evict(logic [2:0] evict_way, output expect_t outcome);
      outcome = '{default: '0};
      if (!resident || way != evict_way) return 0;
      if (present != 0) begin
        outcome.binv_valid = 1;
        outcome.binv = binv_all(BINV_INVALIDATE);
      end
      present = 0;
      synonym[0] = 0;
      synonym[1] = 0;
      resident = 0;
      state = ST_INVALID;
      return 1;
    endfunction
  endclass

  class reference_model;
    int errors;
    longint cycle;
    string context_name;

    line_state lines [line_t];

    // Set by the bench from a BIST start until the run has ended. Before the March the block
    // back-invalidates every L1 copy that its back-pointers show (interface, BIST), and clear_arrays
    // owes those messages; until then a back-invalidate seen may be one of them, so check_drained
    // leaves it for clear_arrays to explain.
    logic bist_hold;

    // ways as the L2 holds them, kept for victim choice
    line_t way_line [1024][8];
    logic way_valid [1024][8];

    // tracker entries in use
    line_t entry_line [int];

    // traffic in flight
    request_t pending_requests [$];
    east_t pending_probes [$];
    east_t pending_class1 [$];
    int applied_fills [int];
    int next_east_id;

    // back-invalidates seen at the pins and not yet explained, and the reverse
    logic [BINV_BITS-1:0] binv_seen_list [$];
    longint binv_seen_edge [$];
    logic [BINV_BITS-1:0] binv_owed_list [$];

    // edge at which the result now taken was first presented
    longint result_presented_edge;

    // lines whose request and probe may take either order
    logic free_order [line_t];
    logic [RSP_BITS-1:0] free_results [line_t][$];
    logic [STATUS_BITS-1:0] free_status [line_t][$];

    // counts the block must agree with
    int requests_min;
    int requests_max;
    int probes_looked_up;
    int misses;
    int binvs;
    int fills_dropped;
    int evictions_missed;
    int tag_parity_errors;
    int pointer_parity_errors;
    int results_total;
    int results_by_outcome [4];
    logic last_result_binv;

    function new();
      errors = 0;
      keep_going = 0;
      bist_hold = 0;
      cycle = 0;
      context_name = "";
      clear();
    endfunction

    // keep_going lets a debugging run list every mismatch before it fails
    logic keep_going;

    function void error(string text);
      errors++;
      $display("BENCH FAIL: cycle %0d %s: %s", cycle, context_name, text);
      if (!keep_going || errors > 50) $error("%s", text);
    endfunction

    // core reset: tags, back-pointers, tracker and traffic are gone
    function void clear();
      lines.delete();
      entry_line.delete();
      pending_requests.delete();
      pending_probes.delete();
      pending_class1.delete();
      applied_fills.delete();
      binv_seen_list.delete();
      binv_seen_edge.delete();
      binv_owed_list.delete();
      free_order.delete();
      free_results.delete();
      free_status.delete();
      for (int s = 0; s < 1024; s++) begin
        for (int w = 0; w < 8; w++) begin
          way_valid[s][w] = 0;
          way_line[s][w] = '0;
        end
      end
      next_east_id = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      requests_min = 0;
      requests_max = 0;
      probes_looked_up = 0;
      misses = 0;
      binvs = 0;
      fills_dropped = 0;
      evictions_missed = 0;
      tag_parity_errors = 0;
      pointer_parity_errors = 0;
      results_total = 0;
      for (int k = 0; k < 4; k++) results_by_outcome[k] = 0;
    endfunction

    // Cycles that the scrub before the March adds to a run for the L1 copies held (MBIST, Run
    // length): in each set, one for every further way with a copy beyond the first in the bank that
    // has the most, while the back-invalidate queue has room.
    function int scrub_extra_cycles();
      int copies [256][4];
      int extra = 0;
      foreach (copies[s, b]) copies[s][b] = 0;
      foreach (lines[line]) begin
        if (lines[line].resident && lines[line].present != 0) copies[int'(line[9:2])][int'(line[1:0])]++;
      end
      for (int s = 0; s < 256; s++) begin
        int most = 0;
        for (int b = 0; b < 4; b++) if (copies[s][b] > most) most = copies[s][b];
        if (most > 1) extra += most - 1;
      end
      return extra;
    endfunction

    // BIST back-invalidates every L1 copy that the back-pointers show, one message a line, and
    // leaves every word invalid
    function void clear_arrays();
      if (entry_line.size() != 0) error("tracker not empty at the end of BIST");
      bist_hold = 0;
      foreach (lines[line]) begin
        if (lines[line].present != 0) binv_owed(lines[line].binv_all(BINV_INVALIDATE), "", 0);
      end
      foreach (lines[line]) begin
        lines[line].resident = 0;
        lines[line].state = ST_INVALID;
        lines[line].present = 0;
        lines[line].synonym[0] = 0;
        lines[line].synonym[1] = 0;
      end
      for (int s = 0; s < 1024; s++) begin
        for (int w = 0; w < 8; w++) way_valid[s][w] = 0;
      end
    endfunction

    // Parity errors planted by the bench while the check is enabled. A tag way that fails is taken as
    // invalid until a fill rewrites it, and the fill sets only the back-pointers that it names, so the
    // line drops both here. The bench counts the lookups that see the bad word.
    function void tag_parity_lost(line_t line);
      line_state state = get(line);
      line_state before_state = state.copy();
      state.resident = 0;
      state.state = ST_INVALID;
      state.present = 0;
      state.synonym[0] = 0;
      state.synonym[1] = 0;
      track_way(before_state, state);
    endfunction

    function void pointer_parity_lost(line_t line, logic l1);
      line_state state = get(line);
      state.present[l1] = 0;
      state.synonym[l1] = 0;
    endfunction

    function line_state get(line_t line);
      if (!lines.exists(line)) lines[line] = new(line);
      return lines[line];
    endfunction

    // keep the way table in step with one line's tag
    function void track_way(line_state before_state, line_state after_state);
      int s = set_index(after_state.line);
      if (before_state.resident) begin
        if (way_line[s][before_state.way] == after_state.line) way_valid[s][before_state.way] = 0;
      end
      if (after_state.resident) begin
        if (way_valid[s][after_state.way] && way_line[s][after_state.way] != after_state.line)
          error($sformatf("line %h installed in way %0d of set %0d, which holds %h",
                          after_state.line, after_state.way, s, way_line[s][after_state.way]));
        way_valid[s][after_state.way] = 1;
        way_line[s][after_state.way] = after_state.line;
      end
    endfunction

    function logic line_busy(line_t line);
      foreach (pending_requests[k]) if (pending_requests[k].line == line) return 1;
      foreach (pending_probes[k]) if (pending_probes[k].line == line) return 1;
      foreach (pending_class1[k]) if (pending_class1[k].line == line) return 1;
      if (lines.exists(line) && !lines[line].quiet()) return 1;
      return 0;
    endfunction

    function logic request_outstanding(line_t line);
      foreach (pending_requests[k]) if (pending_requests[k].line == line) return 1;
      return 0;
    endfunction

    function logic east_outstanding(line_t line);
      foreach (pending_probes[k]) if (pending_probes[k].line == line) return 1;
      foreach (pending_class1[k]) if (pending_class1[k].line == line) return 1;
      return 0;
    endfunction

    // traffic sent
    function void request_sent(request_t request);
      pending_requests.push_back(request);
    endfunction

    function int east_sent(east_t message);
      message.id = next_east_id++;
      if (message.kind == SNP_PROBE_INV || message.kind == SNP_PROBE_SHARE) begin
        pending_probes.push_back(message);
      end else begin
        pending_class1.push_back(message);
        if (message.kind == SNP_FILL) begin
          line_state state = get(message.line);
          if (state.allocated && !state.fill_pending && state.entry == int'(message.entry)) begin
            state.fill_pending = 1;
            state.fill_id = message.id;
            state.fill_way = message.way;
            state.fill_state = message.state;
            state.fill_entry = message.entry;
          end
        end
      end
      return message.id;
    endfunction

    // a fill is applied when its credit returns or when a later lookup of its line shows it installed
    function void apply_fill(line_state state);
      line_state before_state = state.copy();
      logic installed;
      if (!state.fill_pending) return;
      state.fill_pending = 0;
      applied_fills[state.fill_id] = 1;
      state.installed_cycle = cycle;
      state.installed_owner = state.owner;
      state.installed_opcode = state.owner_opcode;
      state.installed_waiter = state.waiter;

      // the victim's eviction went first
      foreach (pending_class1[k]) begin
        if (pending_class1[k].id >= state.fill_id) break;
        if (pending_class1[k].kind == SNP_EVICT && set_index(pending_class1[k].line) == set_index(state.line) &&
            pending_class1[k].way == state.fill_way && !applied_fills.exists(pending_class1[k].id)) begin
          applied_fills[pending_class1[k].id] = 1;
          apply_eviction(pending_class1[k], 0);
        end
      end

      installed = state.fill(state.fill_way, state.fill_state, state.fill_entry);
      if (!installed) begin
        fills_dropped++;
        return;
      end
      entry_line.delete(int'(state.fill_entry));
      track_way(before_state, state);
    endfunction

    function void bind_entry(line_state state, int entry);
      // a reused entry shows that the fill which freed it was installed
      if (entry_line.exists(entry) && entry_line[entry] != state.line && lines.exists(entry_line[entry])) begin
        line_state holder = lines[entry_line[entry]];
        if (holder.fill_pending && int'(holder.fill_entry) == entry) apply_fill(holder);
      end
      if (entry_line.exists(entry) && entry_line[entry] != state.line)
        error($sformatf("miss on %h got tracker entry %0d, which line %h holds", state.line, entry, entry_line[entry]));
      state.entry = entry;
      entry_line[entry] = state.line;
    endfunction

    function void compare_result(logic [RSP_BITS-1:0] seen, expect_t want);
      logic [RSP_BITS-1:0] mask = want.entry_open ? {6'd0, 42'h3FF_FFFF_FFFF} : '1;
      if ((seen & mask) != (want.result & mask))
        error($sformatf("result for %h: saw %s, expected %s", seen[37:0], show_result(seen), show_result(want.result)));
    endfunction

    function string show_result(logic [RSP_BITS-1:0] result);
      string names [4] = '{"hit", "hit+binv", "miss", "merged"};
      if (result[41:40] == OUT_MISS || result[41:40] == OUT_MERGED)
        return $sformatf("{line %h l1 %0d own %0d %s entry %0d}", result[37:0], result[38], result[39],
                         names[result[41:40]], entry_of(result));
      return $sformatf("{line %h l1 %0d own %0d %s way %0d state %0d}", result[37:0], result[38], result[39],
                       names[result[41:40]], result[44:42], result[47:45]);
    endfunction

    function string show_binv(logic [BINV_BITS-1:0] binv);
      return $sformatf("{line %h D %0d/%0d I %0d/%0d kind %0d rsvd %0d}", binv[37:0], binv[38], binv[40:39],
                       binv[41], binv[43:42], binv[44], binv[47:45]);
    endfunction

    // back-invalidates are matched per line in order, and must have left before the given edge
    function void binv_owed(logic [BINV_BITS-1:0] binv, string what, longint deadline);
      foreach (binv_seen_list[k]) begin
        if (binv_seen_list[k][37:0] == binv[37:0]) begin
          if (binv_seen_list[k] != binv)
            error($sformatf("back-invalidate %s, expected %s", show_binv(binv_seen_list[k]), show_binv(binv)));
          if (what != "" && binv_seen_edge[k] >= deadline)
            error($sformatf("%s presented before its back-invalidate %s was taken", what, show_binv(binv)));
          binv_seen_list.delete(k);
          binv_seen_edge.delete(k);
          return;
        end
      end
      if (what != "")
        error($sformatf("%s without the back-invalidate %s before it", what, show_binv(binv)));
      else
        binv_owed_list.push_back(binv);
    endfunction

    function void binv_seen(logic [BINV_BITS-1:0] binv);
      binvs++;
      if (binv[47:45] != 0) error($sformatf("back-invalidate %s has reserved bits set", show_binv(binv)));
      if (binv[38] == 0 && binv[40:39] != 0) error($sformatf("back-invalidate %s: L1-D synonym without L1-D", show_binv(binv)));
      if (binv[41] == 0 && binv[43:42] != 0) error($sformatf("back-invalidate %s: L1-I synonym without L1-I", show_binv(binv)));
      if (binv[38] == 0 && binv[41] == 0) error($sformatf("back-invalidate %s names no L1", show_binv(binv)));
      foreach (binv_owed_list[k]) begin
        if (binv_owed_list[k][37:0] == binv[37:0]) begin
          if (binv_owed_list[k] != binv)
            error($sformatf("back-invalidate %s, expected %s", show_binv(binv), show_binv(binv_owed_list[k])));
          binv_owed_list.delete(k);
          return;
        end
      end
      binv_seen_list.push_back(binv);
      binv_seen_edge.push_back(cycle);
    endfunction

    // result at the east pins
    function void result_seen(logic [RSP_BITS-1:0] result);
      line_t line = result[37:0];
      logic l1 = result[38];
      request_t request;
      line_state state;
      line_state before_state;
      expect_t want;
      logic parked;
      int index = -1;

      results_total++;
      results_by_outcome[result[41:40]]++;
      last_result_binv = 0;
      if (result[41:40] == OUT_MISS) misses++;

      foreach (pending_requests[k]) begin
        if (pending_requests[k].line == line && pending_requests[k].l1 == l1) begin
          index = k;
          break;
        end
      end
      if (index < 0) begin
        error($sformatf("result %s matches no request in flight", show_result(result)));
        return;
      end
      request = pending_requests[index];
      pending_requests.delete(index);

      if (free_order.exists(line)) begin
        free_results[line].push_back(result);
        return;
      end

      state = get(line);

      // a fill in flight may have been installed before this lookup
      if (state.fill_pending) begin
        logic merge_possible = state.allocated && is_read(request.opcode) && l1 != state.owner &&
                               is_read(state.owner_opcode) && !state.waiter;
        if (!(merge_possible && result[41:40] == OUT_MERGED)) apply_fill(state);
      end

      // merged before the fill whose credit has already returned
      if (!state.allocated && result[41:40] == OUT_MERGED && state.installed_cycle >= request.cycle &&
          is_read(request.opcode) && l1 != state.installed_owner && is_read(state.installed_opcode) &&
          !state.installed_waiter && state.resident) begin
        want = '{default: '0};
        want.result = {entry_fields(state.last_entry), OUT_MERGED, 1'b0, l1, line};
        compare_result(result, want);
        state.present[l1] = 1;
        state.synonym[l1] = request.synonym;
        state.installed_waiter = 1;
        requests_min++;
        requests_max += 2;
        return;
      end

      before_state = state.copy();
      want = state.request(l1, request.opcode, request.synonym, parked);
      if (parked) begin
        error($sformatf("result %s for a request that must wait for the fill of entry %0d",
                        show_result(result), state.entry));
        return;
      end
      compare_result(result, want);
      requests_min++;
      requests_max += 2;
      if (want.entry_open && result[41:40] == OUT_MISS) begin
        int entry = entry_of(result);
        if (before_state.last_entry >= 0 && entry == before_state.last_entry) entry_line.delete(entry);
        bind_entry(state, entry);
      end
      track_way(before_state, state);
      last_result_binv = want.binv_valid;
      if (want.binv_valid) binv_owed(want.binv, $sformatf("result %s", show_result(result)), result_presented_edge);
    endfunction

    // apply class 1 messages of a line that arrived before a given message
    function void apply_earlier_fills(line_t line, int id);
      line_state state = get(line);
      if (state.fill_pending && state.fill_id < id) apply_fill(state);
    endfunction

    // n-th class 0 credit after the initial ones
    function void probe_completed(logic [STATUS_BITS-1:0] status);
      east_t probe;
      line_state state;
      line_state before_state;
      expect_t want;
      if (pending_probes.size() == 0) begin
        error("class 0 credit with no probe in flight");
        return;
      end
      probe = pending_probes.pop_front();
      probes_looked_up++;
      if (free_order.exists(probe.line)) begin
        free_status[probe.line].push_back(status);
        return;
      end
      apply_earlier_fills(probe.line, probe.id);
      state = get(probe.line);
      before_state = state.copy();
      want = state.probe(probe.kind);
      track_way(before_state, state);
      if (status != want.status)
        error($sformatf("probe %0d of %h: status hit %0d way %0d state %0d, expected hit %0d way %0d state %0d",
                        probe.kind, probe.line, status[0], status[3:1], status[6:4],
                        want.status[0], want.status[3:1], want.status[6:4]));
      if (want.binv_valid) binv_owed(want.binv, $sformatf("completion of probe %0d of %h", probe.kind, probe.line), cycle);
    endfunction

    function void class1_completed();
      east_t message;
      line_state state;
      if (pending_class1.size() == 0) begin
        error("class 1 credit with no eviction or fill in flight");
        return;
      end
      message = pending_class1.pop_front();
      state = get(message.line);
      if (message.kind == SNP_FILL) begin
        if (applied_fills.exists(message.id)) begin
          applied_fills.delete(message.id);
        end else if (state.fill_pending && state.fill_id == message.id) begin
          apply_fill(state);
          applied_fills.delete(message.id);
        end else begin
          fills_dropped++;
        end
        return;
      end
      if (applied_fills.exists(message.id)) begin
        applied_fills.delete(message.id);
        foreach (binv_owed_list[k])
          if (binv_owed_list[k][37:0] == message.line) error($sformatf("eviction credit before its back-invalidate %s",
                                                                        show_binv(binv_owed_list[k])));
        return;
      end
      apply_eviction(message, 1);
    endfunction

    function void apply_eviction(east_t message, logic must_be_seen);
      line_state state = get(message.line);
      line_state before_state = state.copy();
      expect_t want;
      if (!state.evict(message.way, want)) begin
        evictions_missed++;
        return;
      end
      track_way(before_state, state);
      if (want.binv_valid)
        binv_owed(want.binv, must_be_seen ? $sformatf("completion of the eviction of %h", message.line) : "", cycle);
    endfunction

    // a request and a probe of one line, both waiting, may be looked up in either order
    function void resolve_free_order(line_t line, logic l1, logic [2:0] opcode, logic [1:0] q, logic [1:0] probe_kind);
      line_state first_request;
      line_state first_probe;
      line_state chosen;
      expect_t request_a;
      expect_t probe_a;
      expect_t request_b;
      expect_t probe_b;
      logic parked;
      logic [RSP_BITS-1:0] result;
      logic [STATUS_BITS-1:0] status;
      logic [BINV_BITS-1:0] seen [$];
      logic match_a;
      logic match_b;
      logic [RSP_BITS-1:0] mask;

      if (free_results[line].size() != 1 || free_status[line].size() != 1) begin
        error($sformatf("free-order pair on %h: %0d results and %0d probe completions", line,
                        free_results[line].size(), free_status[line].size()));
        return;
      end
      result = free_results[line].pop_front();
      status = free_status[line].pop_front();
      foreach (binv_seen_list[k]) if (binv_seen_list[k][37:0] == line) seen.push_back(binv_seen_list[k]);

      first_request = get(line).copy();
      request_a = first_request.request(l1, opcode, q, parked);
      probe_a = first_request.probe(probe_kind);
      first_probe = get(line).copy();
      probe_b = first_probe.probe(probe_kind);
      request_b = first_probe.request(l1, opcode, q, parked);

      match_a = order_matches(result, status, seen, request_a, probe_a);
      match_b = order_matches(result, status, seen, request_b, probe_b);
      $display("free order on %h: request first %0d, probe first %0d", line, match_a, match_b);
      if (!match_a && !match_b) begin
        error($sformatf("request and probe of %h: result %s status %h match neither order (request first %s, probe first %s)",
                        line, show_result(result), status, show_result(request_a.result), show_result(request_b.result)));
        return;
      end
      chosen = match_a ? first_request : first_probe;
      begin
        line_state before_state = get(line).copy();
        lines[line] = chosen;
        track_way(before_state, chosen);
      end
      for (int k = binv_seen_list.size() - 1; k >= 0; k--) begin
        if (binv_seen_list[k][37:0] == line) begin
          binv_seen_list.delete(k);
          binv_seen_edge.delete(k);
        end
      end
      if (result[41:40] == OUT_MISS) bind_entry(chosen, entry_of(result));
      requests_min++;
      requests_max += 2;
      free_order.delete(line);
      free_results.delete(line);
      free_status.delete(line);
    endfunction

    function logic order_matches(logic [RSP_BITS-1:0] result, logic [STATUS_BITS-1:0] status,
                                 logic [BINV_BITS-1:0] seen [$], expect_t request_want, expect_t probe_want);
      logic [RSP_BITS-1:0] mask = request_want.entry_open ? {6'd0, 42'h3FF_FFFF_FFFF} : '1;
      int count = int'(request_want.binv_valid) + int'(probe_want.binv_valid);
      if ((result & mask) != (request_want.result & mask)) return 0;
      if (status != probe_want.status) return 0;
      if (seen.size() != count) return 0;
      if (request_want.binv_valid && probe_want.binv_valid)
        return (seen[0] == request_want.binv && seen[1] == probe_want.binv) ||
               (seen[0] == probe_want.binv && seen[1] == request_want.binv);
      if (request_want.binv_valid) return seen[0] == request_want.binv;
      if (probe_want.binv_valid) return seen[0] == probe_want.binv;
      return 1;
    endfunction

    function int outstanding();
      return pending_requests.size() + pending_probes.size() + pending_class1.size() + binv_owed_list.size();
    endfunction

    // everything sent has been answered and explained
    function void check_drained(string where);
      if (pending_requests.size() != 0)
        error($sformatf("%s: %0d requests without a result, first %h from L1 %0d", where, pending_requests.size(),
                        pending_requests[0].line, pending_requests[0].l1));
      if (pending_probes.size() != 0)
        error($sformatf("%s: %0d probes without a credit, first %h", where, pending_probes.size(), pending_probes[0].line));
      if (pending_class1.size() != 0)
        error($sformatf("%s: %0d evictions or fills without a credit, first %h", where, pending_class1.size(),
                        pending_class1[0].line));
      if (binv_owed_list.size() != 0)
        error($sformatf("%s: back-invalidate %s never sent", where, show_binv(binv_owed_list[0])));
      if (binv_seen_list.size() != 0 && !bist_hold)
        error($sformatf("%s: back-invalidate %s not expected", where, show_binv(binv_seen_list[0])));
    endfunction
  endclass
endpackage
