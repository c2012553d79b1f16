// Lock gate

module mpa_lock_gate (
  input  logic lock,
  input  logic bypass,
  input  logic enable,
  output logic ready
);

  // Instantiate the kit's OR-AND gate, which synthesis and repair keep, so the
  // raw lock reaches the core reset request through one gate in every build.
  // The controller changes bypass only while enable is low.
  OA21x2_ASAP7_75t_R u_cell (
    .A1 (lock),
    .A2 (bypass),
    .B  (enable),
    .Y  (ready)
  );

endmodule
