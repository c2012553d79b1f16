// Round-robin arbiter

module mpa_round_robin #(
  parameter int REQUESTERS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] chosen_request;

  // prefer requesters after the last winner
  assign masked_request = request & after_last;
  assign chosen_request = (masked_request != '0) ? masked_request : request;
  assign grant = chosen_request & (~chosen_request + 1'b1);

  // move the mask past the winner; after the top one every requester is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
