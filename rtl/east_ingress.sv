// East input queues and credit return.
// Probes (class 0) and replacements (class 1) each wait in a queue of their own. A finished lookup
// leaves a completion entry that returns the class credit once every back-invalidate queued up to
// its own lookup has been taken at the west pins, so both classes return credits in arrival order.
// After the sweep we return the eight initial credits of each class and then open the request port.
module east_ingress
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic sweep_done,
  output logic open,

  // east pins
  input  logic ms_snp_valid,
  input  logic [SNP_BITS-1:0] ms_snp_data,
  output logic [1:0] ms_snp_credit,
  output logic [STATUS_BITS-1:0] ms_snp_status,

  // probe head
  input  logic probe_pop,
  output logic probe_valid,
  output logic [LINE_BITS-1:0] probe_line,
  output logic probe_share,
  output logic probe_fill_wait,

  // replacement head
  input  logic replacement_pop,
  output logic replacement_valid,
  output logic replacement_empty,
  output logic [LINE_BITS-1:0] replacement_line,
  output logic replacement_fill,
  output logic [2:0] replacement_way,
  output logic [1:0] replacement_state,
  output logic [ENTRY_BITS-1:0] replacement_entry,

  // completions
  input  logic probe_done,
  input  logic [STATUS_BITS-1:0] probe_status,
  input  logic replacement_done,
  input  logic [3:0] binv_ahead,
  input  logic binv_sent
);

  localparam int PROBE_BITS = LINE_BITS + 1;
  localparam int REPLACEMENT_BITS = LINE_BITS + 12;

  logic accept;
  logic probe_push;
  logic replacement_push;
  logic [CLASS_CREDITS-1:0] probe_slots;
  logic [CLASS_CREDITS-1:0][PROBE_BITS-1:0] probe_entries;
  logic [CLASS_CREDITS-1:0] replacement_slots;
  logic [CLASS_CREDITS-1:0][REPLACEMENT_BITS-1:0] replacement_entries;
  logic [CLASS_CREDITS-1:0] fill_match;

  // input decode
  assign accept = ms_snp_valid & sweep_done;
  assign probe_push = accept & ~ms_snp_data[1];
  assign replacement_push = accept & ms_snp_data[1];

  // probe queue
  entry_queue #(
    .WIDTH(PROBE_BITS),
    .DEPTH(CLASS_CREDITS)
  ) u_probe_queue (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(probe_push),
    .push_data({ms_snp_data[0], ms_snp_data[39:2]}),
    .pop(probe_pop),
    .valid(probe_slots),
    .entries(probe_entries)
  );

  assign probe_valid = probe_slots[0];
  assign probe_line = probe_entries[0][LINE_BITS-1:0];
  assign probe_share = probe_entries[0][LINE_BITS];

  // replacement queue
  entry_queue #(
    .WIDTH(REPLACEMENT_BITS),
    .DEPTH(CLASS_CREDITS)
  ) u_replacement_queue (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(replacement_push),
    .push_data({ms_snp_data[0], ms_snp_data[51:46], ms_snp_data[44:43], ms_snp_data[42:40], ms_snp_data[39:2]}),
    .pop(replacement_pop),
    .valid(replacement_slots),
    .entries(replacement_entries)
  );

  assign replacement_valid = replacement_slots[0];
  assign replacement_empty = ~replacement_slots[0];
  assign replacement_line = replacement_entries[0][LINE_BITS-1:0];
  assign replacement_way = replacement_entries[0][LINE_BITS+2:LINE_BITS];
  assign replacement_state = replacement_entries[0][LINE_BITS+4:LINE_BITS+3];
  assign replacement_entry = replacement_entries[0][LINE_BITS+10:LINE_BITS+5];
  assign replacement_fill = replacement_entries[0][LINE_BITS+11];

  // A probe must not pass a fill of its line that has arrived, so the probe head is held while
  // any queued fill names the same line. Fills further on are covered by the bank line hazard.
  for (genvar i = 0; i < CLASS_CREDITS; i++) begin : g_fill_match
    assign fill_match[i] = replacement_slots[i] & replacement_entries[i][LINE_BITS+11]
                         & (replacement_entries[i][LINE_BITS-1:0] == probe_line);
  end

  assign probe_fill_wait = |fill_match;

  // initial credits
  logic [3:0] initial_count;
  logic initial_return;

  assign open = initial_count[3];
  assign initial_return = sweep_done & ~open;

  always_ff @(posedge clk) begin
    if (rst) begin
      initial_count <= '0;
    end else if (initial_return) begin
      initial_count <= initial_count + 4'd1;
    end
  end

  // probe completions
  logic probe_credit;
  logic probe_head_done;
  logic [STATUS_BITS-1:0] probe_head_status;

  completion_queue #(
    .WIDTH(STATUS_BITS),
    .DEPTH(CLASS_CREDITS)
  ) u_probe_done (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(probe_done),
    .push_data(probe_status),
    .push_ahead(binv_ahead),
    .binv_sent(binv_sent),
    .pop(probe_credit),
    .head_done(probe_head_done),
    .head_data(probe_head_status)
  );

  assign probe_credit = open & probe_head_done;

  // replacement completions
  logic replacement_credit;
  logic replacement_head_done;
  logic replacement_head_unused;

  completion_queue #(
    .WIDTH(1),
    .DEPTH(CLASS_CREDITS)
  ) u_replacement_done (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(replacement_done),
    .push_data(1'b0),
    .push_ahead(binv_ahead),
    .binv_sent(binv_sent),
    .pop(replacement_credit),
    .head_done(replacement_head_done),
    .head_data(replacement_head_unused)
  );

  assign replacement_credit = open & replacement_head_done;

  // credit pins
  always_ff @(posedge clk) begin
    if (rst) begin
      ms_snp_credit <= '0;
      ms_snp_status <= '0;
    end else begin
      ms_snp_credit <= {initial_return | replacement_credit, initial_return | probe_credit};
      ms_snp_status <= probe_credit ? probe_head_status : '0;
    end
  end

endmodule
