// Handshake crossing, answering side

module mpa_cross_dest #(
  parameter int REQUEST_BITS = 32,
  parameter int RESPONSE_BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sync_rst_n,

  // other domain
  input  logic                     request,
  input  logic [REQUEST_BITS-1:0]  request_payload,
  output logic                     acknowledge,
  output logic [RESPONSE_BITS-1:0] acknowledge_payload,
  output logic                     armed,

  // responder in this domain
  input  logic                     responder_ready,
  output logic                     issue,
  output logic [REQUEST_BITS-1:0]  issue_payload,
  input  logic                     response,
  input  logic [RESPONSE_BITS-1:0] response_payload
);

  logic request_sync;
  logic waiting;
  logic take;

  // Start from a request that is still up: after a reset, a request is taken
  // only once the other side has been seen idle, so a stale one is never served.
  mpa_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = armed && request_sync && !acknowledge && !waiting && !issue && responder_ready;

  // The other domain's reset clears the handshake synchronously. The responder
  // is not on that reset, so an enable that it takes from issue must not
  // change between edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      issue <= 1'b0;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!sync_rst_n) begin
      armed <= 1'b0;
      issue <= 1'b0;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      // pass a new request on
      issue <= take;
      if (issue) begin
        waiting <= 1'b1;
      end else if (response) begin
        waiting <= 1'b0;
      end

      // raise the acknowledge with the response, drop it after the request
      if (waiting && response) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request fields are steady two edges before the request is seen
  always_ff @(posedge clk) begin
    if (take && sync_rst_n) begin
      issue_payload <= request_payload;
    end
    if (waiting && response) begin
      acknowledge_payload <= response_payload;
    end
  end

endmodule
