// Reset selection

module mpa_reset_select (
  input  logic rst_in_n,
  input  logic release_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Instantiate the kit's OR-AND gate, which synthesis and repair keep, so the
  // raw reset reaches the clears through one gate in every build. The output
  // asserts with rst_in_n and, outside test mode, releases only with release_n.
  // test_mode is static, so each output edge follows one input and cannot glitch.
  OA21x2_ASAP7_75t_R u_cell (
    .A1 (release_n),
    .A2 (test_mode),
    .B  (rst_in_n),
    .Y  (rst_out_n)
  );

endmodule
