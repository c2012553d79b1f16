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
  input  logic applied_bypass,
  input  logic core_enable,
  input  logic core_hold,

  // domain resets
  output logic core_request_n,
  output logic core_reset_n,
  output logic fabric_reset_n,
  output logic ref_reset_n,

  // core ports held ahead of a PLL change
  output logic port_hold,

  // fabric reset in the register crossings' answering domains
  output logic core_crossing_reset_n,
  output logic ref_crossing_reset_n
);

  logic clock_ready;

  // Hold the core in reset from the port, from the controller, and at once when
  // the raw lock falls, since the lock synchroniser may itself have lost its clock.
  // The bypass is read from the controller's register, so no gate of synthesis
  // lies between a register and the request.
  mpa_lock_gate u_lock_gate (
    .lock   (pll_lock),
    .bypass (applied_bypass),
    .enable (core_enable),
    .ready  (clock_ready)
  );

  // take the core reset straight from its port in test mode
  mpa_reset_select u_request_select (
    .rst_in_n  (core_rst_n),
    .release_n (clock_ready),
    .test_mode (test_mode),
    .rst_out_n (core_request_n)
  );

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

  // Hold the core's ports from the controller's request, on core clock edges.
  // The hold sets with the core reset, so the ports cannot rise as it asserts.
  mpa_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (core_hold),
    .q     (port_hold)
  );

  // Bring the fabric reset to the answering sides of the register crossings as
  // a level on their own clocks. They clear on an edge, so the responders that
  // they enable, which the fabric reset does not reach, never see an enable
  // change between edges.
  mpa_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_crossing_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (fabric_rst_n),
    .q     (core_crossing_reset_n)
  );

  mpa_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ref_crossing_sync (
    .clk   (ref_clk),
    .rst_n (ref_reset_n),
    .d     (fabric_rst_n),
    .q     (ref_crossing_reset_n)
  );

endmodule
