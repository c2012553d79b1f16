// Reset synchroniser

module mpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_stage1;
  logic release_stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // take the reset straight from its source in test mode
  mpa_reset_select u_select (
    .rst_in_n  (rst_in_n),
    .release_n (release_stage2),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
