// Reset release stage

module mpa_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic release_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  // assert with the raw request, release one edge after the synchroniser
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= release_n;
    end
  end

  // take the reset straight from its source in test mode
  mpa_reset_select u_select (
    .rst_in_n  (rst_in_n),
    .release_n (stage),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
