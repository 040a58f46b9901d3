// Request and acknowledge crossing with held data in both directions.
// The source holds its request word and raises req. The destination captures the word, presents it
// for one cycle on dst_valid, holds the response given in that cycle and raises ack. The source takes
// the response when ack arrives and drops req, and the destination then drops ack.
module cdc_handshake #(
  parameter int REQUEST_WIDTH = 8,
  parameter int RESPONSE_WIDTH = 8
) (
  // source side
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_valid,
  input  logic [REQUEST_WIDTH-1:0] src_request,
  output logic src_ready,
  output logic src_done,
  output logic [RESPONSE_WIDTH-1:0] src_response,

  // destination side
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_valid,
  output logic [REQUEST_WIDTH-1:0] dst_request,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  logic req;
  logic ack;
  logic req_sync;
  logic ack_sync;
  logic [2:0] quiet;
  logic [REQUEST_WIDTH-1:0] request_word;
  logic [RESPONSE_WIDTH-1:0] response_word;

  // source
  // Either side may be reset on its own. A destination reset drops ack early, and the destination
  // may still act on the old req once out of reset, so we wait for seven quiet cycles of ack low
  // before raising req again and a late ack can never answer the next request.
  assign src_ready = !req && !ack_sync && quiet == 3'd7;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req <= 1'b0;
      quiet <= 3'd0;
      src_done <= 1'b0;
    end else begin
      src_done <= req && ack_sync;
      if (src_valid && src_ready) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      if (req || ack_sync) begin
        quiet <= 3'd0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      request_word <= src_request;
    end
  end

  always_ff @(posedge src_clk) begin
    if (req && ack_sync) begin
      src_response <= response_word;
    end
  end

  synchronizer u_ack_sync (
    .clk(src_clk),
    .rst(src_rst),
    .d(ack),
    .q(ack_sync)
  );

  // destination
  synchronizer u_req_sync (
    .clk(dst_clk),
    .rst(dst_rst),
    .d(req),
    .q(req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      dst_valid <= req_sync && !ack && !dst_valid;
      if (dst_valid) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (req_sync && !ack && !dst_valid) begin
      dst_request <= request_word;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      response_word <= dst_response;
    end
  end

endmodule
