// Synonym resolver top: core pipeline, 16 SRAM arrays with collars, BIST controller, AHB-Lite slave
module synonym_resolver #(
  parameter int TRACKER_ENTRIES = 16
) (
  // clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,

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

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  // test
  input  logic test_mode,
  input  logic scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic core_rst;
  logic ahb_rst;

  // macro ports of the core
  logic [15:0] mem_ce;
  logic [15:0] mem_we;
  logic [15:0][7:0] mem_addr;
  logic [7:0][127:0] tag_wdata;
  logic [7:0][127:0] tag_rdata;
  logic [7:0][31:0] bp_wdata;
  logic [7:0][31:0] bp_rdata;

  // BIST
  logic bist_hold;
  logic bist_active;
  logic bist_select;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_compare;
  logic bist_expect;
  logic bist_clear;
  logic [15:0] bist_fail;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic [15:0] bist_fail_flags;
  logic [15:0] bist_cycles;
  logic sweep_done;
  logic pipeline_idle;
  logic bist_scrub;
  logic scrub_current;
  logic scrub_set_done;

  // configuration and events
  logic [2:0] cfg_wq_threshold;
  logic cfg_parity_enable;
  logic [3:0] evt_request;
  logic [3:0] evt_probe;
  logic [3:0] evt_miss;
  logic [3:0] evt_tag_parity;
  logic [3:0] evt_bp_parity;
  logic [3:0] evt_evict_miss;
  logic [3:0] evt_fill_dropped;
  logic evt_binv;
  logic [5:0] tracker_in_use;

  // register crossing
  logic ahb_access_valid;
  logic [1:0] ahb_access_kind;
  logic [3:0] ahb_access_index;
  logic [4:0] ahb_access_data;
  logic ahb_access_ready;
  logic ahb_access_done;
  logic [31:0] ahb_access_response;
  logic core_access_valid;
  logic [1:0] core_access_kind;
  logic [3:0] core_access_index;
  logic [4:0] core_access_data;
  logic [31:0] core_access_response;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  // The AHB-Lite reset is released synchronously to hclk, so the hclk logic takes the pin as its
  // synchronous reset and leaves reset on the first edge that samples it high, where a master may
  // already start a transfer.
  assign ahb_rst = ~hresetn;

  // core
  resolver_core #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_core (
    .clk(core_clk),
    .rst(core_rst),
    .scan_enable(scan_enable),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_data(l1_req_data),
    .l1_binv_valid(l1_binv_valid),
    .l1_binv_ready(l1_binv_ready),
    .l1_binv_data(l1_binv_data),
    .ms_snp_valid(ms_snp_valid),
    .ms_snp_data(ms_snp_data),
    .ms_snp_credit(ms_snp_credit),
    .ms_snp_status(ms_snp_status),
    .ms_rsp_valid(ms_rsp_valid),
    .ms_rsp_ready(ms_rsp_ready),
    .ms_rsp_data(ms_rsp_data),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .bp_wdata(bp_wdata),
    .bp_rdata(bp_rdata),
    .sweep_done(sweep_done),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_scrub(bist_scrub),
    .scrub_current(scrub_current),
    .scrub_set(bist_addr),
    .scrub_set_done(scrub_set_done),
    .pipeline_idle(pipeline_idle),
    .cfg_wq_threshold(cfg_wq_threshold),
    .cfg_parity_enable(cfg_parity_enable),
    .evt_request(evt_request),
    .evt_probe(evt_probe),
    .evt_miss(evt_miss),
    .evt_tag_parity(evt_tag_parity),
    .evt_bp_parity(evt_bp_parity),
    .evt_evict_miss(evt_evict_miss),
    .evt_fill_dropped(evt_fill_dropped),
    .evt_binv(evt_binv),
    .tracker_in_use(tracker_in_use)
  );

  // bank 0
  tag_array u_bank0_tag_a (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[0]),
    .func_we(mem_we[0]),
    .func_addr(mem_addr[0]),
    .func_wdata(tag_wdata[0]),
    .func_rdata(tag_rdata[0]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[0])
  );

  tag_array u_bank0_tag_b (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[1]),
    .func_we(mem_we[1]),
    .func_addr(mem_addr[1]),
    .func_wdata(tag_wdata[1]),
    .func_rdata(tag_rdata[1]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[1])
  );

  backptr_array u_bank0_bp_d (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[2]),
    .func_we(mem_we[2]),
    .func_addr(mem_addr[2]),
    .func_wdata(bp_wdata[0]),
    .func_rdata(bp_rdata[0]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[2])
  );

  backptr_array u_bank0_bp_i (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[3]),
    .func_we(mem_we[3]),
    .func_addr(mem_addr[3]),
    .func_wdata(bp_wdata[1]),
    .func_rdata(bp_rdata[1]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[3])
  );

  // bank 1
  tag_array u_bank1_tag_a (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[4]),
    .func_we(mem_we[4]),
    .func_addr(mem_addr[4]),
    .func_wdata(tag_wdata[2]),
    .func_rdata(tag_rdata[2]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[4])
  );

  tag_array u_bank1_tag_b (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[5]),
    .func_we(mem_we[5]),
    .func_addr(mem_addr[5]),
    .func_wdata(tag_wdata[3]),
    .func_rdata(tag_rdata[3]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[5])
  );

  backptr_array u_bank1_bp_d (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[6]),
    .func_we(mem_we[6]),
    .func_addr(mem_addr[6]),
    .func_wdata(bp_wdata[2]),
    .func_rdata(bp_rdata[2]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[6])
  );

  backptr_array u_bank1_bp_i (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[7]),
    .func_we(mem_we[7]),
    .func_addr(mem_addr[7]),
    .func_wdata(bp_wdata[3]),
    .func_rdata(bp_rdata[3]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[7])
  );

  // bank 2
  tag_array u_bank2_tag_a (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[8]),
    .func_we(mem_we[8]),
    .func_addr(mem_addr[8]),
    .func_wdata(tag_wdata[4]),
    .func_rdata(tag_rdata[4]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[8])
  );

  tag_array u_bank2_tag_b (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[9]),
    .func_we(mem_we[9]),
    .func_addr(mem_addr[9]),
    .func_wdata(tag_wdata[5]),
    .func_rdata(tag_rdata[5]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[9])
  );

  backptr_array u_bank2_bp_d (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[10]),
    .func_we(mem_we[10]),
    .func_addr(mem_addr[10]),
    .func_wdata(bp_wdata[4]),
    .func_rdata(bp_rdata[4]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[10])
  );

  backptr_array u_bank2_bp_i (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[11]),
    .func_we(mem_we[11]),
    .func_addr(mem_addr[11]),
    .func_wdata(bp_wdata[5]),
    .func_rdata(bp_rdata[5]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[11])
  );

  // bank 3
  tag_array u_bank3_tag_a (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[12]),
    .func_we(mem_we[12]),
    .func_addr(mem_addr[12]),
    .func_wdata(tag_wdata[6]),
    .func_rdata(tag_rdata[6]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[12])
  );

  tag_array u_bank3_tag_b (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[13]),
    .func_we(mem_we[13]),
    .func_addr(mem_addr[13]),
    .func_wdata(tag_wdata[7]),
    .func_rdata(tag_rdata[7]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[13])
  );

  backptr_array u_bank3_bp_d (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[14]),
    .func_we(mem_we[14]),
    .func_addr(mem_addr[14]),
    .func_wdata(bp_wdata[6]),
    .func_rdata(bp_rdata[6]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[14])
  );

  backptr_array u_bank3_bp_i (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .func_ce(mem_ce[15]),
    .func_we(mem_we[15]),
    .func_addr(mem_addr[15]),
    .func_wdata(bp_wdata[7]),
    .func_rdata(bp_rdata[7]),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail[15])
  );

  // BIST and array sweep
  mbist_controller u_mbist (
    .clk(core_clk),
    .rst(core_rst),
    .start(bist_start),
    .pipeline_idle(pipeline_idle),
    .bist_scrub(bist_scrub),
    .scrub_current(scrub_current),
    .scrub_set_done(scrub_set_done),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .fail(bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail_flags(bist_fail_flags),
    .cycles(bist_cycles),
    .sweep_done(sweep_done)
  );

  // registers
  ahb_slave u_ahb (
    .clk(hclk),
    .rst(ahb_rst),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .core_ready(sweep_done),
    .access_valid(ahb_access_valid),
    .access_kind(ahb_access_kind),
    .access_index(ahb_access_index),
    .access_data(ahb_access_data),
    .access_ready(ahb_access_ready),
    .access_done(ahb_access_done),
    .access_response(ahb_access_response)
  );

  cdc_handshake #(
    .REQUEST_WIDTH(11),
    .RESPONSE_WIDTH(32)
  ) u_register_cdc (
    .src_clk(hclk),
    .src_rst(ahb_rst),
    .src_valid(ahb_access_valid),
    .src_request({ahb_access_kind, ahb_access_index, ahb_access_data}),
    .src_ready(ahb_access_ready),
    .src_done(ahb_access_done),
    .src_response(ahb_access_response),
    .dst_clk(core_clk),
    .dst_rst(core_rst),
    .dst_valid(core_access_valid),
    .dst_request({core_access_kind, core_access_index, core_access_data}),
    .dst_response(core_access_response)
  );

  core_registers u_registers (
    .clk(core_clk),
    .rst(core_rst),
    .access_valid(core_access_valid),
    .access_kind(core_access_kind),
    .access_index(core_access_index),
    .access_data(core_access_data),
    .access_response(core_access_response),
    .cfg_wq_threshold(cfg_wq_threshold),
    .cfg_parity_enable(cfg_parity_enable),
    .sweep_done(sweep_done),
    .tracker_in_use(tracker_in_use),
    .evt_request(evt_request),
    .evt_probe(evt_probe),
    .evt_miss(evt_miss),
    .evt_tag_parity(evt_tag_parity),
    .evt_bp_parity(evt_bp_parity),
    .evt_evict_miss(evt_evict_miss),
    .evt_fill_dropped(evt_fill_dropped),
    .evt_binv(evt_binv),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail_flags),
    .bist_cycles(bist_cycles)
  );

endmodule
