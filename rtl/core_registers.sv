// Core-domain registers: event and error counters, status, BIST results and configuration.
// The AHB-Lite slave reaches them through the register crossing, one transfer at a time. A read
// returns the addressed register, a write to ERRORS clears it and a write to BIST_CTRL with bit 0
// set starts a BIST run. The slave refuses register accesses while the core is in reset or sweeping,
// and one that reaches us during the sweep has nothing to act on, since the counters are clear and
// the controller takes no start then.
module core_registers
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // register crossing
  input  logic access_valid,
  input  logic [1:0] access_kind,
  input  logic [3:0] access_index,
  input  logic [4:0] access_data,
  output logic [31:0] access_response,

  // configuration
  output logic [2:0] cfg_wq_threshold,
  output logic cfg_parity_enable,

  // core status and events
  input  logic sweep_done,
  input  logic [5:0] tracker_in_use,
  input  logic [3:0] evt_request,
  input  logic [3:0] evt_probe,
  input  logic [3:0] evt_miss,
  input  logic [3:0] evt_tag_parity,
  input  logic [3:0] evt_bp_parity,
  input  logic [3:0] evt_evict_miss,
  input  logic [3:0] evt_fill_dropped,
  input  logic evt_binv,

  // BIST
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [15:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  localparam logic [3:0] STATUS_INDEX = REG_STATUS[5:2];
  localparam logic [3:0] ERRORS_INDEX = REG_ERRORS[5:2];
  localparam logic [3:0] REQUESTS_INDEX = REG_REQUESTS[5:2];
  localparam logic [3:0] PROBES_INDEX = REG_PROBES[5:2];
  localparam logic [3:0] MISSES_INDEX = REG_MISSES[5:2];
  localparam logic [3:0] BACKINVS_INDEX = REG_BACKINVS[5:2];
  localparam logic [3:0] BIST_CTRL_INDEX = REG_BIST_CTRL[5:2];
  localparam logic [3:0] BIST_FAIL_INDEX = REG_BIST_FAIL[5:2];
  localparam logic [3:0] BIST_CYCLES_INDEX = REG_BIST_CYCLES[5:2];

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic [2:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {6'd0, increment};
    saturating_add = sum[8] ? 8'hff : sum[7:0];
  endfunction

  logic count_enable;
  logic register_access;
  logic clear_errors;

  logic [2:0] request_events;
  logic [2:0] probe_events;
  logic [2:0] miss_events;
  logic binv_event;
  logic [2:0] fill_dropped_events;
  logic [2:0] tag_parity_events;
  logic [2:0] bp_parity_events;
  logic [2:0] evict_miss_events;

  logic [31:0] requests;
  logic [31:0] probes;
  logic [31:0] misses;
  logic [31:0] backinvs;
  logic [7:0] fills_dropped;
  logic [7:0] tag_parity_errors;
  logic [7:0] bp_parity_errors;
  logic [7:0] evictions_missed;

  // commands
  assign register_access = access_valid && access_kind != ACCESS_CONFIG;
  assign clear_errors = register_access && access_kind == ACCESS_WRITE && access_index == ERRORS_INDEX;
  assign bist_start = register_access && access_kind == ACCESS_WRITE && access_index == BIST_CTRL_INDEX
                      && access_data[0];

  // configuration
  // A core reset returns the copy to the defaults, and the slave sends CONFIG again during the sweep.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wq_threshold <= CONFIG_DEFAULT[2:0];
      cfg_parity_enable <= CONFIG_DEFAULT[8];
      count_enable <= CONFIG_DEFAULT[16];
    end else if (access_valid && access_kind == ACCESS_CONFIG) begin
      cfg_wq_threshold <= access_data[2:0];
      cfg_parity_enable <= access_data[3];
      count_enable <= access_data[4];
    end
  end

  // event sums
  always_ff @(posedge clk) begin
    if (rst) begin
      request_events <= 3'd0;
      probe_events <= 3'd0;
      miss_events <= 3'd0;
      binv_event <= 1'b0;
      fill_dropped_events <= 3'd0;
      tag_parity_events <= 3'd0;
      bp_parity_events <= 3'd0;
      evict_miss_events <= 3'd0;
    end else begin
      request_events <= ones(evt_request);
      probe_events <= ones(evt_probe);
      miss_events <= ones(evt_miss);
      binv_event <= evt_binv;
      fill_dropped_events <= ones(evt_fill_dropped);
      tag_parity_events <= ones(evt_tag_parity);
      bp_parity_events <= ones(evt_bp_parity);
      evict_miss_events <= ones(evt_evict_miss);
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      requests <= 32'd0;
      probes <= 32'd0;
      misses <= 32'd0;
      backinvs <= 32'd0;
    end else if (count_enable) begin
      requests <= requests + {29'd0, request_events};
      probes <= probes + {29'd0, probe_events};
      misses <= misses + {29'd0, miss_events};
      backinvs <= backinvs + {31'd0, binv_event};
    end
  end

  // error counters
  always_ff @(posedge clk) begin
    if (rst || clear_errors) begin
      fills_dropped <= 8'd0;
      tag_parity_errors <= 8'd0;
      bp_parity_errors <= 8'd0;
      evictions_missed <= 8'd0;
    end else begin
      fills_dropped <= saturating_add(fills_dropped, fill_dropped_events);
      tag_parity_errors <= saturating_add(tag_parity_errors, tag_parity_events);
      bp_parity_errors <= saturating_add(bp_parity_errors, bp_parity_events);
      evictions_missed <= saturating_add(evictions_missed, evict_miss_events);
    end
  end

  // read mux
  always_comb begin
    case (access_index)
      STATUS_INDEX: access_response = {16'd0, 2'd0, tracker_in_use, 4'd0, bist_pass, bist_done, bist_busy, sweep_done};
      ERRORS_INDEX: access_response = {evictions_missed, bp_parity_errors, tag_parity_errors, fills_dropped};
      REQUESTS_INDEX: access_response = requests;
      PROBES_INDEX: access_response = probes;
      MISSES_INDEX: access_response = misses;
      BACKINVS_INDEX: access_response = backinvs;
      BIST_FAIL_INDEX: access_response = {16'd0, bist_fail};
      BIST_CYCLES_INDEX: access_response = {16'd0, bist_cycles};
      default: access_response = 32'd0;
    endcase
  end

endmodule
