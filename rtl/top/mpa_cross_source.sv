// Handshake crossing, requesting side

module mpa_cross_source #(
  parameter int REQUEST_BITS = 32,
  parameter int RESPONSE_BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // requester in this domain
  input  logic                     start,
  input  logic [REQUEST_BITS-1:0]  start_payload,
  input  logic                     abort,
  output logic                     idle,
  output logic                     done,
  output logic [RESPONSE_BITS-1:0] done_payload,

  // other domain
  output logic                     request,
  output logic [REQUEST_BITS-1:0]  request_payload,
  input  logic                     acknowledge,
  input  logic [RESPONSE_BITS-1:0] acknowledge_payload
);

  logic acknowledge_sync;

  // Start from an acknowledge that is still up, so that nothing is sent after a
  // reset until the other side has been seen idle.
  mpa_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // four-phase request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (abort || (request && acknowledge_sync)) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // hold the request fields while the request is up
  always_ff @(posedge clk) begin
    if (start && !request) begin
      request_payload <= start_payload;
    end
  end

  // take the response fields, steady once the acknowledge is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request && acknowledge_sync && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (request && acknowledge_sync) begin
      done_payload <= acknowledge_payload;
    end
  end

  assign idle = !request && !acknowledge_sync && !done;

endmodule
