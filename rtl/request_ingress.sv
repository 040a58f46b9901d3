// L1 request queue
module request_ingress
  import resolver_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_enable,
  input  logic open,

  // west pins
  input  logic l1_req_valid,
  output logic l1_req_ready,
  input  logic [REQ_BITS-1:0] l1_req_data,

  // head
  input  logic pop,
  output logic head_valid,
  output logic [LINE_BITS-1:0] head_line,
  output logic [1:0] head_synonym,
  output logic head_l1,
  output logic head_own
);

  localparam int SLOT_BITS = LINE_BITS + 4;

  logic push;
  logic [SLOT_BITS-1:0] push_data;
  logic [REQ_QUEUE_DEPTH-1:0] valid;
  logic [REQ_QUEUE_DEPTH-1:0] remaining;
  logic full_next;
  logic [REQ_QUEUE_DEPTH-1:0][SLOT_BITS-1:0] entries;

  // reserved opcodes are reads, so only ownership is kept
  assign push = l1_req_valid & l1_req_ready;
  assign push_data = {l1_req_data[43:41] == OP_OWN, l1_req_data[40], l1_req_data[39:0]};

  entry_queue #(
    .WIDTH(SLOT_BITS),
    .DEPTH(REQ_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .valid(valid),
    .entries(entries)
  );

  // ready comes from a flop
  assign remaining = pop ? (valid >> 1) : valid;
  assign full_next = remaining[REQ_QUEUE_DEPTH-1] | (push & remaining[REQ_QUEUE_DEPTH-2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_req_ready <= 1'b0;
    end else begin
      l1_req_ready <= open & ~full_next;
    end
  end

  assign head_valid = valid[0];
  assign head_line = entries[0][LINE_BITS-1:0];
  assign head_synonym = entries[0][LINE_BITS+1:LINE_BITS];
  assign head_l1 = entries[0][LINE_BITS+2];
  assign head_own = entries[0][LINE_BITS+3];

endmodule
