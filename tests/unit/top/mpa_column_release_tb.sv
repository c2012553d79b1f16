// Column reset release: assertions behind the top's reset constraints
//
// The functional constraints bound the release of the raw core reset request
// into each column's reset gate by two core periods, not one, on the ground
// that the gate passes no release from the request: outside test mode the
// column's reset rises only with its stage register, which is cleared by the
// same request and rises on the third core edge after the request's release
// at the earliest. The controller changes the applied bypass only while the
// core enable is low, so the bypass never moves the request while the core
// runs. This bench drives the controller, the reset generation and four reset
// stages, wired as in the top, with the PLL model, random register writes and
// random resets of random lengths, and asserts:
//   release: a column's reset rises only with a core clock edge, with its
//            stage register high;
//   edges:   a stage register rises no earlier than the third core edge at
//            which the request is high after its release;
//   bypass:  the applied bypass changes only while the core enable is low,
//            and has been low since the previous reference edge, or in the
//            controller's reset, which clears both at once.
//
// Defining one of these gives the bench a deliberate fault, under which it
// must fail (make column-release-faults):
//   FAULT_GATE_OPEN        the columns' gates are held open as in test mode
//   FAULT_STAGE_EARLY      the stage register loads the request itself
//   FAULT_BYPASS_LIVE      the applied bypass is forced to change while the
//                          core enable is high

`timescale 1ns/1ps

module mpa_column_release_tb;

  localparam int COLUMNS = 4;
  localparam int SEED_DEFAULT = 1;
  localparam realtime RUN_NS = 400000.0;

  logic ref_clk;
  logic fabric_clk;
  logic core_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic ref_rst_n;
  logic test_mode;

  logic       pll_access_valid;
  logic       pll_access_write;
  logic       pll_access_word;
  logic [9:0] pll_access_wdata;
  logic       pll_access_ready;
  logic       pll_access_done;
  logic [15:0] pll_access_rdata;
  logic       pll_lock;
  logic [7:0] pll_div;
  logic       pll_bypass;
  logic       pll_pwrdn;
  logic       lock_qualified;
  logic       pll_busy;
  logic       core_enable;
  logic       applied_bypass;

  logic core_request_n;
  logic core_reset_n;
  logic fabric_reset_n;
  logic ref_reset_n;
  logic core_crossing_reset_n;
  logic ref_crossing_reset_n;
  logic [COLUMNS-1:0] column_reset_n;
  logic [COLUMNS-1:0] stage_q;

  int errors = 0;
  int column_releases = 0;
  int bypass_changes = 0;
  int request_releases = 0;

  core_pll u_pll (
    .ref_in  (ref_clk),
    .clk_out (core_clk),
    .lock    (pll_lock),
    .div     (pll_div),
    .bypass  (pll_bypass),
    .pwrdn   (pll_pwrdn)
  );

  mpa_pll_ctrl u_pll_ctrl (
    .clk            (ref_clk),
    .rst_n          (ref_reset_n),
    .test_mode      (test_mode),
    .access_valid   (pll_access_valid),
    .access_write   (pll_access_write),
    .access_word    (pll_access_word),
    .access_wdata   (pll_access_wdata),
    .access_ready   (pll_access_ready),
    .access_done    (pll_access_done),
    .access_rdata   (pll_access_rdata),
    .pll_lock       (pll_lock),
    .pll_div        (pll_div),
    .pll_bypass     (pll_bypass),
    .pll_pwrdn      (pll_pwrdn),
    .lock_qualified (lock_qualified),
    .busy           (pll_busy),
    .core_enable    (core_enable),
    .applied_bypass (applied_bypass)
  );

  mpa_reset_gen u_reset_gen (
    .core_clk              (core_clk),
    .fabric_clk            (fabric_clk),
    .ref_clk               (ref_clk),
    .test_mode             (test_mode),
    .core_rst_n            (core_rst_n),
    .fabric_rst_n          (fabric_rst_n),
    .ref_rst_n             (ref_rst_n),
    .pll_lock              (pll_lock),
    .applied_bypass        (applied_bypass),
    .core_enable           (core_enable),
    .core_request_n        (core_request_n),
    .core_reset_n          (core_reset_n),
    .fabric_reset_n        (fabric_reset_n),
    .ref_reset_n           (ref_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .ref_crossing_reset_n  (ref_crossing_reset_n)
  );

  // the columns' reset stages, as the top wires them
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
`ifdef FAULT_GATE_OPEN
    // deliberate test bug: the column's gate is held open as in test mode
    mpa_reset_stage u_stage (
      .clk       (core_clk),
      .rst_in_n  (core_request_n),
      .release_n (core_reset_n),
      .test_mode (1'b1),
      .rst_out_n (column_reset_n[column])
    );
    assign stage_q[column] = u_stage.stage;
`elsif FAULT_STAGE_EARLY
    // deliberate test bug: the stage register loads the request, not the synchroniser
    mpa_reset_stage u_stage (
      .clk       (core_clk),
      .rst_in_n  (core_request_n),
      .release_n (core_request_n),
      .test_mode (test_mode),
      .rst_out_n (column_reset_n[column])
    );
    assign stage_q[column] = u_stage.stage;
`else
    mpa_reset_stage u_stage (
      .clk       (core_clk),
      .rst_in_n  (core_request_n),
      .release_n (core_reset_n),
      .test_mode (test_mode),
      .rst_out_n (column_reset_n[column])
    );
    assign stage_q[column] = u_stage.stage;
`endif
  end

  // reference 100 MHz, fabric 500 MHz
  initial begin
    ref_clk = 1'b0;
    forever #5 ref_clk = !ref_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #1 fabric_clk = !fabric_clk;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // time of the last rising core clock edge
  realtime last_core_edge = -1.0;
  always @(posedge core_clk) last_core_edge = $realtime;

  // Core edges at which the request has been high since its release. The
  // count is taken just after each edge, so a release at the very moment of
  // an edge, which the synchroniser's first stage takes in this simulation,
  // counts that edge as the first.
  int request_edges = 0;
  always @(posedge core_request_n) begin
    request_edges = 0;
    request_releases++;
  end
  always @(posedge core_clk) begin
    #0.0001;
    if (core_request_n === 1'b1) request_edges++;
  end

  // release: a column's reset rises only with a core edge and its stage register
  for (genvar column = 0; column < COLUMNS; column++) begin : g_check
    always @(posedge column_reset_n[column]) begin
      #0.001;
      column_releases++;
      if (test_mode === 1'b0) begin
        if ($realtime - last_core_edge > 0.0011)
          fail($sformatf("column %0d reset released %0.3f ns after the last core edge", column,
                         $realtime - last_core_edge));
        if (stage_q[column] !== 1'b1)
          fail($sformatf("column %0d reset released with its stage register at %b", column, stage_q[column]));
      end
    end

    // edges: the stage register rises on the third edge after the request's release at the earliest
    always @(posedge stage_q[column]) begin
      #0.001;
      if (request_edges < 3)
        fail($sformatf("column %0d stage register rose on core edge %0d after the request's release",
                       column, request_edges));
    end
  end

  // bypass: changed only while the core enable is low since the previous
  // reference edge. The controller's own reset clears both at once, which
  // can only lower the lock gate's output, so a change in that reset counts
  // with the enable low after it.
  logic enable_before;
  always @(posedge ref_clk) enable_before <= core_enable;
  always @(applied_bypass) begin
    #0.001;
    if ($realtime > 1.0) begin
      bypass_changes++;
      if (core_enable !== 1'b0 || (enable_before !== 1'b0 && ref_reset_n !== 1'b0))
        fail($sformatf("applied bypass changed to %b with the core enable %b, %b before, controller reset %b",
                       applied_bypass, core_enable, enable_before, ref_reset_n));
    end
  end

`ifdef FAULT_BYPASS_LIVE
  // deliberate test bug: flip the applied bypass while the core runs
  initial begin
    wait (core_enable === 1'b1);
    #3;
    force u_pll_ctrl.applied_bypass = !u_pll_ctrl.applied_bypass;
    #20;
    release u_pll_ctrl.applied_bypass;
  end
`endif

  // one register write to the controller, on the reference clock
  task automatic pll_write(input logic [9:0] value);
    @(negedge ref_clk);
    pll_access_valid = 1'b1;
    pll_access_write = 1'b1;
    pll_access_word = 1'b0;
    pll_access_wdata = value;
    @(negedge ref_clk);
    pll_access_valid = 1'b0;
    pll_access_write = 1'b0;
  endtask

  // random stimulus: settings, and resets of random lengths at random moments
  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = SEED_DEFAULT;
    $display("column release: seed %0d", seed);
    void'($urandom(seed));
    test_mode = 1'b0;
    pll_access_valid = 1'b0;
    pll_access_write = 1'b0;
    pll_access_word = 1'b0;
    pll_access_wdata = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #45.3;
    ref_rst_n = 1'b1;
    #7.1;
    fabric_rst_n = 1'b1;
    #11.7;
    core_rst_n = 1'b1;
    while ($realtime < RUN_NS) begin
      int choice;
      choice = $urandom % 10;
      case (choice)
        0, 1, 2: begin
          // new settings: a divider of 2 to 12, bypass now and then, rarely powered down
          pll_write({($urandom % 16) == 0, ($urandom % 4) == 0, 8'(2 + $urandom % 11)});
        end
        3, 4: begin
          // core reset of 8 to 60 ns at a random offset
          #($urandom % 1000 / 100.0);
          core_rst_n = 1'b0;
          #(8.0 + $urandom % 5200 / 100.0);
          core_rst_n = 1'b1;
        end
        5: begin
          // reference reset of 40 to 100 ns
          #($urandom % 1000 / 100.0);
          ref_rst_n = 1'b0;
          #(40.0 + $urandom % 6000 / 100.0);
          ref_rst_n = 1'b1;
        end
        6: begin
          // fabric reset of 40 to 100 ns
          #($urandom % 1000 / 100.0);
          fabric_rst_n = 1'b0;
          #(40.0 + $urandom % 6000 / 100.0);
          fabric_rst_n = 1'b1;
        end
        default: begin
          // run for 0.2 to 3 us
          #(200.0 + $urandom % 280000 / 100.0);
        end
      endcase
    end
    $display("column release: %0d column releases, %0d request releases, %0d bypass changes, %0d failures",
             column_releases, request_releases, bypass_changes, errors);
    if (column_releases == 0 || request_releases == 0 || bypass_changes == 0) begin
      fail("the run exercised too little: no column release, request release or bypass change");
    end
    if (errors == 0) $display("COLUMN RELEASE PASS");
    else $display("COLUMN RELEASE FAIL");
    $finish;
  end

endmodule
