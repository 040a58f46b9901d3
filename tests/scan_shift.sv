// Scan shift through all eight chains of the gate-level netlist
`timescale 1ps/1ps
module scan_shift;

  localparam int CHAINS = 8;
  localparam int MAX_SLOTS = 16384;
  localparam int FLUSH_MARGIN = 32;
  localparam int ONES = 32;
  localparam int RANDOM_MARGIN = 256;
  localparam int PROBED_SLOTS = 32;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Functional inputs are left unknown, because the shift must not depend on them.
  synonym_resolver dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .l1_req_valid(1'bx),
    .l1_req_ready(),
    .l1_req_data({56{1'bx}}),
    .l1_binv_valid(),
    .l1_binv_ready(1'bx),
    .l1_binv_data(),
    .ms_snp_valid(1'bx),
    .ms_snp_data({52{1'bx}}),
    .ms_snp_credit(),
    .ms_snp_status(),
    .ms_rsp_valid(),
    .ms_rsp_ready(1'bx),
    .ms_rsp_data(),
    .ahb_hsel(1'bx),
    .ahb_haddr({12{1'bx}}),
    .ahb_htrans(2'bxx),
    .ahb_hwrite(1'bx),
    .ahb_hsize(3'bxxx),
    .ahb_hwdata({32{1'bx}}),
    .ahb_hready(1'bx),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .test_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain description
  int flops [CHAINS];
  int latches [CHAINS];
  int entries [CHAINS];
  int description_errors = 0;

  function automatic void description_error(input string message);
    if (description_errors < 10) $display("scan_shift: %s", message);
    description_errors++;
  endfunction

  task automatic read_description(input string path);
    int file;
    int count;
    int line_number;
    int chain;
    int position;
    string line;
    string instance_name;
    string cell_name;
    string clock;
    string extra;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open chain description %s", path);
      description_errors++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#") continue;
      count = $sscanf(line, "%d %d %s %s %s %s", chain, position, instance_name, cell_name, clock, extra);
      if (count != 5 || chain < 0 || chain >= CHAINS) begin
        description_error($sformatf("unparsed line %0d of %s: %s", line_number, path, line));
        continue;
      end
      if (position != entries[chain])
        description_error($sformatf("line %0d of %s is position %0d of chain %0d, expected %0d",
                                    line_number, path, position, chain, entries[chain]));
      if (clock != "core_clk" && clock != "hclk")
        description_error($sformatf("unknown clock %s on line %0d of %s", clock, line_number, path));
      if (cell_name.len() > 4 && cell_name.substr(0, 3) == "SDFH") flops[chain]++;
      else if (cell_name.len() > 3 && cell_name.substr(0, 2) == "DLL") latches[chain]++;
      else description_error($sformatf("unexpected cell %s on line %0d of %s", cell_name, line_number, path));
      entries[chain]++;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++)
      if (flops[index] == 0) description_error($sformatf("chain %0d has no flops in %s", index, path));
  endtask

  // Shift
  // Each slot drives scan_in while the clock is low, samples scan_out just before the
  // rising edge and then clocks. A bit driven in slot t reaches scan_out in slot t + flops.
  bit history [CHAINS][MAX_SLOTS];
  logic observed [CHAINS][MAX_SLOTS];
  logic [31:0] lfsr [CHAINS];
  int probed [CHAINS];
  int misplaced [CHAINS];
  bit probing = 1'b0;

  // The index-th flop of a chain holds the bit driven index slots earlier, inverted once per
  // flop up to it. A lockup latch is open at the sampling point and shows the flop before it,
  // so it takes that flop's index.
  task automatic probe(input int chain, input int index, input logic value, input int slot);
    probed[chain]++;
    if (value !== (history[chain][slot - index] ^ index[0])) misplaced[chain]++;
  endtask

  `include "scan_probes.svh"

  task automatic clock_slot(input int slot, input logic [7:0] bits);
    scan_in = bits;
    for (int index = 0; index < CHAINS; index++) history[index][slot] = bits[index];
    #4000;
    for (int index = 0; index < CHAINS; index++) observed[index][slot] = scan_out[index];
    if (probing) probe_entries(slot);
    #1000 clk = 1'b1;
    #5000 clk = 1'b0;
  endtask

  function automatic bit next_random(input int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    lfsr[chain] = state;
    return state[0];
  endfunction

  initial begin
    string path;
    int longest;
    int slot;
    int ones_start;
    int random_start;
    int failures;
    logic [7:0] bits;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: no +chains=FILE given");
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    for (int index = 0; index < CHAINS; index++) begin
      flops[index] = 0;
      latches[index] = 0;
      entries[index] = 0;
      lfsr[index] = 32'h9e37_79b9 ^ (32'h0101_0101 * (index + 1));
      probed[index] = 0;
      misplaced[index] = 0;
    end
    read_description(path);
    if (description_errors != 0) begin
      $display("scan_shift: %0d errors in the chain description", description_errors);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) if (flops[index] > longest) longest = flops[index];
    if (2 * longest + FLUSH_MARGIN + ONES + RANDOM_MARGIN > MAX_SLOTS) begin
      $display("scan_shift: chains of %0d flops exceed the testbench's %0d slots", longest, MAX_SLOTS);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end

    // Zeros, a short run of ones, then a different pseudo-random stream per chain
    slot = 0;
    repeat (longest + FLUSH_MARGIN) begin
      clock_slot(slot, 8'h00);
      slot++;
    end
    ones_start = slot;
    repeat (ONES) begin
      clock_slot(slot, 8'hff);
      slot++;
    end
    random_start = slot;
    repeat (longest + RANDOM_MARGIN) begin
      for (int index = 0; index < CHAINS; index++) bits[index] = next_random(index);
      probing = slot >= random_start + longest + RANDOM_MARGIN - PROBED_SLOTS;
      clock_slot(slot, bits);
      slot++;
    end

    // Every chain against its description
    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int length;
      bit inverting;
      int mismatches;
      int unknown;
      int first_mismatch;
      int measured;
      logic flushed;
      string verdict;
      string polarity;
      string first;

      length = flops[index];
      inverting = length % 2;
      mismatches = 0;
      unknown = 0;
      first_mismatch = -1;
      for (int t = length; t < slot; t++) begin
        if (observed[index][t] !== 1'b0 && observed[index][t] !== 1'b1) unknown++;
        if (observed[index][t] !== (history[index][t - length] ^ inverting)) begin
          if (first_mismatch < 0) first_mismatch = t;
          mismatches++;
        end
      end

      // Delay of the step from zeros to ones, measured without the description
      flushed = observed[index][ones_start];
      measured = -1;
      if (flushed === 1'b0 || flushed === 1'b1) begin
        for (int t = ones_start; t < slot; t++) begin
          if (observed[index][t] !== flushed) begin
            measured = t - ones_start;
            break;
          end
        end
      end

      verdict = (mismatches == 0 && unknown == 0 && measured == length && flushed === inverting
                 && probed[index] == PROBED_SLOTS * entries[index] && misplaced[index] == 0) ? "pass" : "FAIL";
      if (verdict != "pass") failures++;
      polarity = "non-inverting";
      if (inverting) polarity = "inverting";
      first = "";
      if (first_mismatch >= 0) first = $sformatf(" (first in slot %0d)", first_mismatch);
      $display("chain %0d: %0d flops, %0d lockup latch, %s, measured delay %0d, flushed to %b, %0d mismatches%s, %0d unknown, %0d of %0d probes misplaced: %s",
               index, length, latches[index], polarity, measured, flushed, mismatches, first, unknown,
               misplaced[index], probed[index], verdict);
    end
    $display("scan_shift: %0d slots: %0d zeros, %0d ones, %0d pseudo-random, every entry probed in the last %0d",
             slot, ones_start, random_start - ones_start, slot - random_start, PROBED_SLOTS);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
