// Reset combination

module mpa_reset_and (
  input  logic first_rst_n,
  input  logic second_rst_n,
  output logic rst_out_n
);

  // Instantiate the kit's AND gate, which synthesis and repair keep, so two raw
  // resets meet in one gate of positive function in every build.
  AND2x2_ASAP7_75t_R u_cell (
    .A (first_rst_n),
    .B (second_rst_n),
    .Y (rst_out_n)
  );

endmodule
