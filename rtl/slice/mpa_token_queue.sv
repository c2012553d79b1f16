// Decided segment queue

module mpa_token_queue
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // from the lookup, written into the next free entry before it is pushed
  input  logic                          write,
  input  logic                          push,
  input  token_t                        push_token,
  output logic                          full,

  // serialiser place
  output logic                          serial_valid,
  output logic [TAG_BITS-1:0]           serial_tag,
  input  logic                          serial_done,

  // write-back place
  input  logic                          commit_pop,

  // every entry, for the stream stages and the lookup's hazard check
  output token_t [TOKEN_DEPTH-1:0]      tokens,
  output logic [TOKEN_DEPTH-1:0]        in_flight
);

  logic [TAG_BITS-1:0] write_tag;
  logic [TAG_BITS-1:0] commit_tag;
  logic [TAG_BITS:0]   stored;
  logic [TAG_BITS:0]   waiting;

  assign full = (stored == (TAG_BITS + 1)'(TOKEN_DEPTH));
  assign serial_valid = (waiting != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tag <= '0;
      serial_tag <= '0;
      commit_tag <= '0;
      stored <= '0;
      waiting <= '0;
      in_flight <= '0;
    end else begin
      if (push) begin
        write_tag <= write_tag + 1'b1;
      end
      if (serial_done) begin
        serial_tag <= serial_tag + 1'b1;
      end
      if (commit_pop) begin
        commit_tag <= commit_tag + 1'b1;
      end
      stored <= stored + (TAG_BITS + 1)'(push) - (TAG_BITS + 1)'(commit_pop);
      waiting <= waiting + (TAG_BITS + 1)'(push) - (TAG_BITS + 1)'(serial_done);
      for (int i = 0; i < TOKEN_DEPTH; i++) begin
        if (commit_pop && commit_tag == TAG_BITS'(i)) begin
          in_flight[i] <= 1'b0;
        end
        if (push && write_tag == TAG_BITS'(i)) begin
          in_flight[i] <= push_token.accept;
        end
      end
    end
  end

  // Write the free entry whenever the lookup offers a token. Only the push, one bit,
  // waits for the lookup's verdict, which keeps the verdict off the entry's enables.
  always_ff @(posedge clk) begin
    if (write) begin
      tokens[write_tag] <= push_token;
    end
  end

endmodule
