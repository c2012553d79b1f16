// Top-level smoke test

module mpa_top_unit_tb;
  import mpa_pkg::*;

  localparam int BEAT_BITS = DESC_BITS + DATA_BITS;
  localparam int TOP_LATENCY = 8;

  // register offsets
  localparam logic [31:0] ADDRESS_ID = 32'h00;
  localparam logic [31:0] ADDRESS_STATUS = 32'h04;
  localparam logic [31:0] ADDRESS_PLL_CTRL = 32'h08;
  localparam logic [31:0] ADDRESS_PLL_STATUS = 32'h0C;
  localparam logic [31:0] ADDRESS_CONN_SEQ = 32'h10;
  localparam logic [31:0] ADDRESS_CONN_CMD = 32'h14;
  localparam logic [31:0] ADDRESS_CONN_DATA = 32'h18;
  localparam logic [31:0] ADDRESS_CONN_INFO = 32'h1C;

  logic                  in_valid;
  logic                  in_ready;
  logic [DATA_BITS-1:0]  in_data;
  logic [DESC_BITS-1:0]  in_desc;
  logic                  out_valid;
  logic                  out_ready;
  logic [DATA_BITS-1:0]  out_data;
  logic [DESC_BITS-1:0]  out_desc;
  logic                  evt_valid;
  logic                  evt_ready;
  logic [EVENT_BITS-1:0] evt_data;
  logic                  ahb_hsel;
  logic [31:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;
  logic                  fabric_clk;
  logic                  fabric_rst_n;
  logic                  core_rst_n;
  logic                  ref_clk;
  logic                  ref_rst_n;
  logic                  test_mode;
  logic                  scan_en;
  logic [67:0]           scan_in;
  logic [67:0]           scan_out;
  logic                  core_clk;

  int errors = 0;

  mpa_top dut (
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_desc       (in_desc),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_desc      (out_desc),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the core clock comes from the PLL model inside
  assign core_clk = dut.core_clk;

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
    $display("FAIL at %0t ns: %s", $time, message);
  endtask

  // AHB-Lite master
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    int waited;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    while (!ahb_hreadyout) @(negedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 100000) begin
        fail("AHB access never ends");
        break;
      end
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] rdata, output logic resp);
    ahb_access(1'b0, address, 3'd2, 32'd0, rdata, resp);
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] wdata, output logic resp);
    logic [31:0] unused;
    ahb_access(1'b1, address, 3'd2, wdata, unused, resp);
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic resp;
    reg_read(address, value, resp);
    if (resp || value !== expected) begin
      fail($sformatf("%s: read 0x%08x resp %0d, expected 0x%08x OKAY", what, value, resp, expected));
    end
  endtask

  task automatic expect_error_read(input logic [31:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    logic resp;
    ahb_access(1'b0, address, size, 32'd0, value, resp);
    if (!resp) begin
      fail($sformatf("%s: expected ERROR", what));
    end
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] value;
    logic resp;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_STATUS, value, resp);
      polls++;
    end while ((!value[0] || value[2]) && polls < 2000);
    if (polls >= 2000) begin
      fail($sformatf("%s: core never ready", what));
    end
  endtask

  // core clock period
  task automatic measure_core_period(output real period);
    realtime first;
    @(posedge core_clk);
    first = $realtime;
    repeat (20) @(posedge core_clk);
    period = ($realtime - first) / 20.0;
  endtask

  task automatic expect_core_period(input real expected, input string what);
    real period;
    measure_core_period(period);
    $display("  %s: core clock period %0.3f ns", what, period);
    if (period < expected * 0.99 || period > expected * 1.01) begin
      fail($sformatf("%s: core period %0.3f ns, expected %0.3f", what, period, expected));
    end
  endtask

  // traffic and scoreboard, driven at the falling core edge
  logic [BEAT_BITS-1:0]  expected_beats [SLICES][$];
  logic [EVENT_BITS-1:0] expected_events [SLICES][$];
  int                    accept_cycle [SLICES][$];
  longint                cycle = 0;
  bit                    traffic_on = 0;
  int                    traffic_slice = -1;
  int                    traffic_rate = 100;
  int                    out_ready_rate = 100;
  int                    evt_ready_rate = 100;
  int                    beats_sent = 0;
  int                    beats_received = 0;
  int                    events_received = 0;
  int                    latency_last = -1;
  int                    sequence_number = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic logic [BEAT_BITS-1:0] random_beat(input int slice);
    logic [DATA_BITS-1:0] data;
    logic [DESC_BITS-1:0] desc;
    for (int word = 0; word < DATA_BITS / 32; word++) begin
      data[32*word +: 32] = $urandom;
    end
    desc = {$urandom, $urandom};
    desc[IN_CONN_LSB +: 3] = slice[2:0];
    desc[IN_LAST_BIT] = ($urandom_range(0, 3) == 0);
    desc[IN_SEQ_LSB +: 32] = sequence_number;
    return {desc, data};
  endfunction

  task automatic flush_scoreboard();
    for (int slice = 0; slice < SLICES; slice++) begin
      expected_beats[slice].delete();
      expected_events[slice].delete();
      accept_cycle[slice].delete();
    end
  endtask

  // Drive at the falling edge; in_ready, out_valid and evt_valid hold until the
  // next rising edge, so each transfer is known when its valid or ready is driven.
  logic                 offer_valid = 1'b0;
  logic [BEAT_BITS-1:0] offer_beat;

  // the port drops the beats that it takes after a core reset up to a first beat
  bit                   discarding = 1'b1;

  always @(negedge dut.core_reset_n) discarding = 1'b1;

  always @(negedge core_clk) begin
    int slice;
    logic [BEAT_BITS-1:0] beat;
    logic ready_next;

    // ingress
    if (!offer_valid && traffic_on && $urandom_range(1, 100) <= traffic_rate) begin
      slice = (traffic_slice >= 0) ? traffic_slice : $urandom_range(0, SLICES - 1);
      offer_beat = random_beat(slice);
      offer_valid = 1'b1;
      sequence_number++;
    end
    in_valid <= offer_valid;
    {in_desc, in_data} <= offer_beat;
    if (offer_valid && in_ready && offer_beat[DATA_BITS + IN_FIRST_BIT]) discarding = 1'b0;
    if (offer_valid && in_ready && discarding) begin
      beats_sent++;
      offer_valid = 1'b0;
    end
    if (offer_valid && in_ready) begin
      slice = int'(offer_beat[DATA_BITS + IN_CONN_LSB +: 3]);
      expected_beats[slice].push_back(offer_beat);
      accept_cycle[slice].push_back(int'(cycle + 1));
      if (offer_beat[DATA_BITS + IN_LAST_BIT]) begin
        expected_events[slice].push_back({offer_beat[DATA_BITS + IN_SEQ_LSB +: 17], EVT_FPDU_GOOD,
                                          offer_beat[DATA_BITS + IN_CONN_LSB +: 11]});
      end
      beats_sent++;
      offer_valid = 1'b0;
    end

    // egress beats
    ready_next = ($urandom_range(1, 100) <= out_ready_rate);
    out_ready <= ready_next;
    if (out_valid && ready_next) begin
      slice = int'(out_desc[OUT_CONN_LSB +: 3]);
      beats_received++;
      if (expected_beats[slice].size() == 0) begin
        fail($sformatf("unexpected beat for slice %0d", slice));
      end else begin
        beat = expected_beats[slice].pop_front();
        latency_last = int'(cycle) - accept_cycle[slice].pop_front();
        if ({out_desc, out_data} !== beat) begin
          fail($sformatf("slice %0d beat differs", slice));
        end
      end
    end

    // events
    ready_next = ($urandom_range(1, 100) <= evt_ready_rate);
    evt_ready <= ready_next;
    if (evt_valid && ready_next) begin
      slice = int'(evt_data[2:0]);
      events_received++;
      if (expected_events[slice].size() == 0) begin
        fail($sformatf("unexpected event for slice %0d", slice));
      end else if (evt_data !== expected_events[slice].pop_front()) begin
        fail($sformatf("slice %0d event differs", slice));
      end
    end
  end

  task automatic wait_drained(input string what);
    int waited;
    int pending;
    waited = 0;
    do begin
      @(posedge core_clk);
      pending = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        pending += expected_beats[slice].size() + expected_events[slice].size();
      end
      waited++;
    end while ((pending != 0 || offer_valid) && waited < 20000);
    if (pending != 0) begin
      fail($sformatf("%s: %0d beats or events never came out", what, pending));
    end
  endtask

  // the PLL pins change only while the core is held in reset
  int pll_pin_changes = 0;

  always @(dut.pll_div or dut.pll_bypass or dut.pll_pwrdn) begin
    pll_pin_changes++;
    if (dut.u_reset_gen.core_request_n !== 1'b0 && !test_mode) begin
      fail($sformatf("PLL pins changed to div %0d bypass %b pwrdn %b with the core running",
                     dut.pll_div, dut.pll_bypass, dut.pll_pwrdn));
    end
  end

  // report each core reset release and the slices' first credits
  always @(posedge dut.core_reset_n) begin
    $display("  core reset released at %0.1f ns", $realtime);
  end

  always @(posedge dut.slices_ready) begin
    $display("  every slice has returned a credit at %0.1f ns", $realtime);
  end

  // clock gate wrapper on the fabric clock
  logic gate_enable;
  logic gate_test_enable;
  logic gated_clk;
  int   gated_edges;

  mpa_clock_gate u_gate (
    .clk         (fabric_clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // sequence
  initial begin
    logic [31:0] value;
    logic resp;
    int sent_before;
    longint start_cycle;
    real rate;

    in_valid = 1'b0;
    in_data = '0;
    in_desc = '0;
    out_ready = 1'b1;
    evt_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    gate_enable = 1'b0;
    gate_test_enable = 1'b0;
    gated_edges = 0;

    $display("reset: holding all three resets");
    #100;
    if (dut.pll_pwrdn !== 1'b1) fail("PLL not powered down in reference reset");
    if (in_ready !== 1'b0) fail("in_ready high in reset");
    ref_rst_n = 1'b1;
    $display("  reference reset released at %0.1f ns", $realtime);
    #20;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;

    $display("registers: early core access, ID and errors");
    reg_read(ADDRESS_CONN_SEQ, value, resp);
    if (!resp) fail("core access before the clear ended without ERROR");
    expect_read(ADDRESS_ID, 32'h4D504101, "ID");
    expect_error_read(ADDRESS_ID, 3'd1, "halfword read");
    expect_error_read(32'h20, 3'd2, "unmapped read");
    expect_error_read(32'h7FC, 3'd2, "unmapped read high");
    wait_core_ready("power-up");
    if (in_ready !== 1'b1) fail("in_ready low after the clear");
    expect_read(ADDRESS_PLL_STATUS, {16'd0, 8'd10, 8'b011}, "PLL_STATUS after power-up");
    expect_read(ADDRESS_PLL_CTRL, 32'd10, "PLL_CTRL after power-up");
    expect_core_period(1.0, "divider 10");

    $display("registers: connection set-up and read");
    reg_write(ADDRESS_CONN_SEQ, 32'hCAFE_0123, resp);
    if (resp) fail("CONN_SEQ write");
    expect_read(ADDRESS_CONN_SEQ, 32'hCAFE_0123, "CONN_SEQ");
    reg_write(ADDRESS_CONN_CMD, {2'b00, REG_OP_SETUP, 3'd0, 9'd301, 5'd0, 11'h35B}, resp);
    if (resp) fail("set-up command");
    reg_write(ADDRESS_CONN_SEQ, 32'd0, resp);
    reg_write(ADDRESS_CONN_CMD, {2'b00, REG_OP_READ, 3'd0, 9'd0, 5'd0, 11'h35B}, resp);
    if (resp) fail("read command");
    expect_read(ADDRESS_CONN_DATA, 32'hCAFE_0123, "CONN_DATA after read");
    expect_read(ADDRESS_CONN_INFO, {15'd0, 1'b1, 7'd0, 9'd301}, "CONN_INFO after read");
    reg_write(ADDRESS_CONN_CMD, {2'b00, 2'b00, 28'd0}, resp);
    if (!resp) fail("command without an operation ended OKAY");

    $display("latency: one beat to each slice of an idle spine");
    for (int slice = 0; slice < SLICES; slice++) begin
      traffic_slice = slice;
      traffic_on = 1;
      @(negedge core_clk);
      traffic_on = 0;
      wait_drained("latency");
      $display("  slice %0d: %0d cycles from input to output register", slice, latency_last);
      if (latency_last != TOP_LATENCY) begin
        fail($sformatf("slice %0d latency %0d, expected %0d", slice, latency_last, TOP_LATENCY));
      end
    end
    traffic_slice = -1;

    $display("traffic: random slices with back-pressure");
    traffic_rate = 90;
    out_ready_rate = 70;
    evt_ready_rate = 60;
    traffic_on = 1;
    repeat (3000) @(posedge core_clk);
    traffic_on = 0;
    wait_drained("back-pressure");
    $display("  %0d beats in, %0d out, %0d events", beats_sent, beats_received, events_received);

    $display("traffic: full rate");
    traffic_rate = 100;
    out_ready_rate = 100;
    evt_ready_rate = 100;
    traffic_on = 1;
    repeat (200) @(posedge core_clk);
    sent_before = beats_sent;
    start_cycle = cycle;
    repeat (1000) @(posedge core_clk);
    rate = real'(beats_sent - sent_before) / real'(cycle - start_cycle);
    traffic_on = 0;
    wait_drained("full rate");
    $display("  %0.3f beats a cycle accepted", rate);
    if (rate < 0.99) fail($sformatf("full-rate input %0.3f beats a cycle", rate));

    $display("credits: a stalled egress stops the input after the slice's rows");
    traffic_slice = 5;
    out_ready_rate = 0;
    sent_before = beats_sent;
    traffic_on = 1;
    repeat (1000) @(posedge core_clk);
    $display("  %0d beats taken, in_ready %b", beats_sent - sent_before, in_ready);
    if (in_ready !== 1'b0) fail("in_ready high with no credit");
    // rows of the slice, its egress FIFO, two slots at each of stations 2 and 3
    // and at the port, and the ingress head and skid
    if (beats_sent - sent_before != 64 + EGRESS_CREDITS + 3 * 2 + 2) begin
      fail($sformatf("%0d beats taken by a stalled slice", beats_sent - sent_before));
    end
    traffic_on = 0;
    out_ready_rate = 100;
    wait_drained("stalled egress");
    traffic_slice = -1;

    $display("reset: core reset during a command and during traffic");
    traffic_rate = 50;
    traffic_on = 1;
    fork
      begin
        reg_write(ADDRESS_CONN_CMD, {2'b00, REG_OP_SETUP, 3'd0, 9'd0, 5'd0, 11'h001}, resp);
        if (!resp) fail("command pending at core reset ended OKAY");
      end
      begin
        repeat (15) @(posedge fabric_clk);
        core_rst_n = 1'b0;
        repeat (4) @(posedge fabric_clk);
        traffic_on = 0;
        #2;
        if (in_ready !== 1'b0) fail("in_ready high in core reset");
        flush_scoreboard();
        core_rst_n = 1'b1;
      end
    join
    reg_read(ADDRESS_CONN_SEQ, value, resp);
    if (!resp) fail("core access right after core reset ended OKAY");
    wait_core_ready("core reset");
    expect_read(ADDRESS_CONN_SEQ, 32'd0, "CONN_SEQ cleared by core reset");
    traffic_on = 1;
    repeat (300) @(posedge core_clk);
    traffic_on = 0;
    wait_drained("after core reset");

    $display("reset: fabric reset alone, access in the first cycle after");
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    expect_read(ADDRESS_PLL_STATUS, {16'd0, 8'd10, 8'b011}, "PLL_STATUS right after fabric reset");
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    expect_read(ADDRESS_CONN_SEQ, 32'd0, "CONN_SEQ right after fabric reset");
    expect_read(ADDRESS_ID, 32'h4D504101, "ID after fabric reset");

    $display("PLL: divider change to 8");
    reg_write(ADDRESS_PLL_CTRL, 32'd8, resp);
    if (resp) fail("PLL_CTRL write");
    reg_read(ADDRESS_STATUS, value, resp);
    if (!value[2]) fail("PLL not busy after a divider change");
    wait_core_ready("divider change");
    expect_read(ADDRESS_PLL_STATUS, {16'd0, 8'd8, 8'b011}, "PLL_STATUS after divider change");
    expect_core_period(1.25, "divider 8");
    flush_scoreboard();
    traffic_on = 1;
    repeat (300) @(posedge core_clk);
    traffic_on = 0;
    wait_drained("divider 8");

    $display("PLL: bypass");
    reg_write(ADDRESS_PLL_CTRL, 32'h10A, resp);
    wait_core_ready("bypass");
    expect_core_period(10.0, "bypass");
    reg_write(ADDRESS_PLL_CTRL, 32'd10, resp);
    wait_core_ready("bypass off");
    expect_core_period(1.0, "divider 10 again");

    $display("reset: reference reset alone");
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    repeat (6) @(negedge fabric_clk);
    reg_read(ADDRESS_PLL_STATUS, value, resp);
    if (!resp) fail("PLL access in reference reset ended OKAY");
    reg_read(ADDRESS_STATUS, value, resp);
    if (value[0]) fail("core ready while the reference is in reset");
    repeat (4) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    expect_read(ADDRESS_PLL_CTRL, 32'd10, "PLL_CTRL after reference reset");
    wait_core_ready("reference reset");
    flush_scoreboard();
    expect_core_period(1.0, "after reference reset");

    $display("test mode: PLL held, resets from the ports");
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #20;
    test_mode = 1'b1;
    #20;
    if (dut.pll_bypass !== 1'b1 || dut.pll_pwrdn !== 1'b1 || dut.pll_div !== 8'd10) begin
      fail("PLL pins not held in test mode");
    end
    core_rst_n = 1'b1;
    #1;
    if (dut.core_reset_n !== 1'b1) fail("core reset not from its port in test mode");
    expect_core_period(10.0, "test mode");
    core_rst_n = 1'b0;
    #20;
    test_mode = 1'b0;
    #20;
    ref_rst_n = 1'b1;
    #20;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready("after test mode");
    expect_core_period(1.0, "after test mode");

    $display("clock gate: enable and test enable");
    @(negedge fabric_clk);
    gated_edges = 0;
    gate_enable = 1'b1;
    repeat (10) @(negedge fabric_clk);
    gate_enable = 1'b0;
    repeat (10) @(negedge fabric_clk);
    gate_test_enable = 1'b1;
    repeat (5) @(negedge fabric_clk);
    gate_test_enable = 1'b0;
    repeat (5) @(negedge fabric_clk);
    if (gated_edges != 15) fail($sformatf("clock gate passed %0d edges, expected 15", gated_edges));

    $display("%0d beats in, %0d out, %0d events, %0d PLL pin changes", beats_sent, beats_received,
             events_received, pll_pin_changes);
    if (errors == 0) begin
      $display("UNIT TOP PASS");
    end else begin
      $display("UNIT TOP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    $display("UNIT TOP FAIL: watchdog");
    $finish;
  end

endmodule
