// Four-state check: after each reset no control output of the block is unknown
`timescale 1ns/1ps
module reset_xcheck;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.588 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // inputs: valids and handshakes low, data unknown
  logic l1_req_ready;
  logic l1_binv_valid;
  logic [47:0] l1_binv_data;
  logic [1:0] ms_snp_credit;
  logic [6:0] ms_snp_status;
  logic ms_rsp_valid;
  logic [47:0] ms_rsp_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [7:0] scan_out;

  synonym_resolver dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .l1_req_valid(1'b0),
    .l1_req_ready(l1_req_ready),
    .l1_req_data(56'bx),
    .l1_binv_valid(l1_binv_valid),
    .l1_binv_ready(1'b1),
    .l1_binv_data(l1_binv_data),
    .ms_snp_valid(1'b0),
    .ms_snp_data(52'bx),
    .ms_snp_credit(ms_snp_credit),
    .ms_snp_status(ms_snp_status),
    .ms_rsp_valid(ms_rsp_valid),
    .ms_rsp_ready(1'b1),
    .ms_rsp_data(ms_rsp_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'bx),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'bx),
    .ahb_hsize(3'bx),
    .ahb_hwdata(32'bx),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // control outputs
  logic [6:0] control;
  assign control = {l1_req_ready, l1_binv_valid, ms_snp_credit, ms_rsp_valid, ahb_hreadyout, ahb_hresp};

  int checked;
  int unknown;
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 5) $display("reset_xcheck: unknown control output %b at %0t", control, $time);
      end
    end
  end

  initial begin
    checked = 0;
    unknown = 0;

    // both resets from power-up
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // The resets reach the flops through two-flop synchronizers, so judging starts a few edges later.
    repeat (6) @(posedge hclk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);
    checking = 1'b0;

    // core reset alone, then hresetn alone
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (300) @(posedge core_clk);
    checking = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    checking = 1'b1;
    repeat (100) @(posedge core_clk);

    if (unknown == 0 && checked > 700) begin
      $display("reset_xcheck: %0d cycles, no control output unknown", checked);
      $display("1 passed, 0 failed");
    end else begin
      $display("reset_xcheck: %0d of %0d cycles had an unknown control output", unknown, checked);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
