// Reset generation

module mpa_reset_gen (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic ref_clk,
  input  logic test_mode,

  // reset ports
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic ref_rst_n,

  // clock state
  input  logic pll_lock,
  input  logic pll_bypass,
  input  logic core_enable,

  // domain resets
  output logic core_request_n,
  output logic core_reset_n,
  output logic fabric_reset_n,
  output logic ref_reset_n,

  // resets of the register crossings' answering sides
  output logic core_crossing_reset_n,
  output logic ref_crossing_reset_n
);

  // Hold the core in reset from the port, from the controller, and at once when
  // the raw lock falls, since the lock synchroniser may itself have lost its clock.
  assign core_request_n = test_mode ? core_rst_n
                                    : core_rst_n && core_enable && (pll_lock || pll_bypass);

  mpa_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_request_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  mpa_reset_sync u_fabric_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  mpa_reset_sync u_ref_sync (
    .clk       (ref_clk),
    .rst_in_n  (ref_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ref_reset_n)
  );

  // a crossing resets when either of its domains does
  mpa_reset_sync u_core_crossing_sync (
    .clk       (core_clk),
    .rst_in_n  (core_request_n && fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_crossing_reset_n)
  );

  mpa_reset_sync u_ref_crossing_sync (
    .clk       (ref_clk),
    .rst_in_n  (ref_rst_n && fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ref_crossing_reset_n)
  );

endmodule
