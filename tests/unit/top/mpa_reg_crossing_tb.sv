// Register crossings under the fabric reset

`timescale 1ns/1ps

module mpa_reg_crossing_tb;
  import mpa_pkg::*;

  localparam logic [31:0] ADDRESS_STATUS = 32'h04;
  localparam logic [31:0] ADDRESS_PLL_CTRL = 32'h08;
  localparam logic [31:0] ADDRESS_CONN_SEQ = 32'h10;
  localparam logic [31:0] ADDRESS_CONN_CMD = 32'h14;

  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_ABORTED = 2;
  localparam int RESULT_TIMEOUT = 3;

  // an access that is not answered in 8 us waits for ever
  localparam int ACCESS_LIMIT = 4000;
  localparam int READY_LIMIT = 20000;

  localparam int SIDE_REF = 0;
  localparam int SIDE_CORE = 1;
  localparam int ANCHOR_ISSUE = 0;
  localparam int ANCHOR_WAITING = 1;
  localparam int ANCHOR_ACKNOWLEDGE = 2;
  localparam int PHASES = 11;
  localparam int RANDOM_TRIALS = 16;
  localparam real FABRIC_RESET_MIN = 40.0;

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

  // reference 100 MHz, fabric 500 MHz, their edges apart
  initial begin
    ref_clk = 1'b0;
    forever #5 ref_clk = !ref_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1 fabric_clk = !fabric_clk;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // rising edges of the answering sides' clocks
  realtime core_rise = -1.0;
  realtime core_period = 1.0;
  realtime ref_rise = -1.0;

  always @(posedge dut.core_clk) begin
    if (core_rise >= 0.0 && $realtime - core_rise < 20.0) core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  always @(posedge ref_clk) ref_rise = $realtime;

  // Issue, waiting, acknowledge and armed may change only at a rising edge of
  // their own clock, or while their own domain is in reset.
  bit checking = 0;
  int core_changes = 0;
  int ref_changes = 0;

  function automatic void check_core_change(string name, logic value);
    if (!checking || dut.core_reset_n !== 1'b1) return;
    core_changes++;
    if ($realtime != core_rise) begin
      fail($sformatf("core side: %s changed to %b %0.3f ns after a core clock edge, fabric_rst_n %b",
                     name, value, $realtime - core_rise, fabric_rst_n));
    end
  endfunction

  function automatic void check_ref_change(string name, logic value);
    if (!checking || dut.ref_reset_n !== 1'b1) return;
    ref_changes++;
    if ($realtime != ref_rise) begin
      fail($sformatf("reference side: %s changed to %b %0.3f ns after a reference clock edge, fabric_rst_n %b",
                     name, value, $realtime - ref_rise, fabric_rst_n));
    end
  endfunction

  always @(dut.u_reg_block.u_core_dest.issue) check_core_change("issue", dut.u_reg_block.u_core_dest.issue);
  always @(dut.u_reg_block.u_core_dest.waiting) check_core_change("waiting", dut.u_reg_block.u_core_dest.waiting);
  always @(dut.u_reg_block.u_core_dest.acknowledge) check_core_change("acknowledge", dut.u_reg_block.u_core_dest.acknowledge);
  always @(dut.u_reg_block.u_core_dest.armed) check_core_change("armed", dut.u_reg_block.u_core_dest.armed);
  always @(dut.u_reg_block.u_ref_dest.issue) check_ref_change("issue", dut.u_reg_block.u_ref_dest.issue);
  always @(dut.u_reg_block.u_ref_dest.waiting) check_ref_change("waiting", dut.u_reg_block.u_ref_dest.waiting);
  always @(dut.u_reg_block.u_ref_dest.acknowledge) check_ref_change("acknowledge", dut.u_reg_block.u_ref_dest.acknowledge);
  always @(dut.u_reg_block.u_ref_dest.armed) check_ref_change("armed", dut.u_reg_block.u_ref_dest.armed);

  // state of the answering sides at each fall of fabric_rst_n
  int falls = 0;
  int falls_in [2][3];

  always @(negedge fabric_rst_n) begin
    if (checking) begin
      falls++;
      if (dut.u_reg_block.u_ref_dest.issue === 1'b1) falls_in[SIDE_REF][ANCHOR_ISSUE]++;
      if (dut.u_reg_block.u_ref_dest.waiting === 1'b1) falls_in[SIDE_REF][ANCHOR_WAITING]++;
      if (dut.u_reg_block.u_ref_dest.acknowledge === 1'b1) falls_in[SIDE_REF][ANCHOR_ACKNOWLEDGE]++;
      if (dut.u_reg_block.u_core_dest.issue === 1'b1) falls_in[SIDE_CORE][ANCHOR_ISSUE]++;
      if (dut.u_reg_block.u_core_dest.waiting === 1'b1) falls_in[SIDE_CORE][ANCHOR_WAITING]++;
      if (dut.u_reg_block.u_core_dest.acknowledge === 1'b1) falls_in[SIDE_CORE][ANCHOR_ACKNOWLEDGE]++;
    end
  end

  // PLL_CTRL values of the write in flight
  logic [9:0] write_old;
  logic [9:0] write_new;

`ifdef FAULT_TORN_WRITE
  // deliberate test bug: a PLL_CTRL write cut short in its issue cycle stores
  // a mix of the old and new divider
  always @(negedge fabric_rst_n) begin
    if (checking && dut.u_reg_block.u_ref_dest.issue === 1'b1) begin
      @(posedge ref_clk);
      #0.01;
      force dut.u_pll_ctrl.staged_div = write_old[7:0] ^ ((write_old[7:0] ^ write_new[7:0]) & 8'h06);
      #0.01;
      release dut.u_pll_ctrl.staged_div;
    end
  end
`endif

`ifdef FAULT_LOST_REQUEST
  // deliberate test bug: a command cut short in its issue cycle marks the
  // register path busy but sends no request to the slices
  always @(negedge fabric_rst_n) begin
    if (checking && dut.u_reg_block.u_core_dest.issue === 1'b1) begin
      @(posedge dut.core_clk);
      #0.01;
      force dut.u_reg_block.u_core_regs.command_busy = 1'b1;
      force dut.u_reg_block.u_core_regs.request_valid_q = '0;
      @(posedge dut.core_clk);
      #0.01;
      release dut.u_reg_block.u_core_regs.command_busy;
      release dut.u_reg_block.u_core_regs.request_valid_q;
    end
  end
`endif

  // AHB-Lite master; a transfer ends early when the fabric reset comes
  bit ahb_busy = 0;

  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result);
    int waited;
    while (ahb_busy) @(negedge fabric_clk);
    ahb_busy = 1;
    rdata = '0;
    result = RESULT_TIMEOUT;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;

    // address phase, taken at the next rising edge with HREADYOUT high
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && fabric_rst_n === 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (fabric_rst_n !== 1'b1) result = RESULT_ABORTED;
    if (result == RESULT_TIMEOUT && waited < ACCESS_LIMIT) begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;

      // data phase
      while (ahb_hreadyout !== 1'b1 && fabric_rst_n === 1'b1 && waited < ACCESS_LIMIT) begin
        @(negedge fabric_clk);
        waited++;
      end
      if (fabric_rst_n !== 1'b1) result = RESULT_ABORTED;
      else if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        result = ahb_hresp === 1'b1 ? RESULT_ERROR : RESULT_OKAY;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;
  endtask

  function automatic string result_name(int result);
    case (result)
      RESULT_OKAY: return "OKAY";
      RESULT_ERROR: return "ERROR";
      RESULT_ABORTED: return "aborted by the fabric reset";
      default: return "no answer";
    endcase
  endfunction

  // an access after the reset must end, with OKAY or ERROR
  task automatic answered_access(string what, input logic write, input logic [31:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata, output bit ended);
    int result;
    ahb_access(write, address, wdata, rdata, result);
    ended = result == RESULT_OKAY || result == RESULT_ERROR;
    if (!ended) fail($sformatf("%s: %s after %0d fabric cycles", what, result_name(result), ACCESS_LIMIT));
  endtask

  // wait until the controller is idle and the core ready
  task automatic wait_idle(string what, bit need_core);
    logic [31:0] status;
    int result;
    int polls;
    polls = 0;
    do begin
      ahb_access(1'b0, ADDRESS_STATUS, 32'd0, status, result);
      polls++;
    end while (!(result == RESULT_OKAY && status[2] === 1'b0 && (!need_core || status[0] === 1'b1))
               && polls < READY_LIMIT);
    if (polls == READY_LIMIT) fail($sformatf("%s: STATUS %08x after %0d polls", what, status, polls));
  endtask

  // Start a PLL_CTRL write or a CONN_CMD operation, let fabric_rst_n fall at
  // the given time after the anchor, then check what the reset left. At an
  // anchor on the answering side the time is a fraction of its clock period.
  task automatic trial(int number, int side, int anchor, real offset, real length);
    logic [31:0] value;
    logic [9:0] staged;
    bit ended;
    bit access_done;
    int access_result;
    logic [31:0] command;
    real delay;

    wait_idle($sformatf("trial %0d", number), side == SIDE_CORE);
    delay = anchor < 0 ? offset : offset * (side == SIDE_REF ? 10.0 : core_period);
    if (side == SIDE_REF) begin
      write_old = {dut.u_pll_ctrl.staged_pwrdn, dut.u_pll_ctrl.staged_bypass, dut.u_pll_ctrl.staged_div};
      write_new = write_old[7:0] == 8'd10 ? 10'd20 : 10'd10;
    end
    command = 32'(8 * (number % 200) + number % 8) | 32'(number % 512) << 16 | 32'(1 + number % 3) << 28;

    // the access that the reset cuts short
    access_done = 0;
    fork
      begin
        logic [31:0] unused;
        if (side == SIDE_REF) ahb_access(1'b1, ADDRESS_PLL_CTRL, 32'(write_new), unused, access_result);
        else ahb_access(1'b1, ADDRESS_CONN_CMD, command, unused, access_result);
        access_done = 1;
      end
    join_none

    // find the anchor
    if (anchor < 0) begin
      @(posedge ahb_hsel);
    end else if (side == SIDE_REF) begin
      if (anchor == ANCHOR_ACKNOWLEDGE) @(posedge dut.u_reg_block.u_ref_dest.acknowledge);
      else @(posedge dut.u_reg_block.u_ref_dest.issue);
    end else begin
      if (anchor == ANCHOR_ACKNOWLEDGE) @(posedge dut.u_reg_block.u_core_dest.acknowledge);
      else @(posedge dut.u_reg_block.u_core_dest.issue);
    end
    if (anchor == ANCHOR_WAITING) delay = delay + (side == SIDE_REF ? 10.0 : core_period);
    #(delay);
    fabric_rst_n = 1'b0;
    #(length);
    fabric_rst_n = 1'b1;
    wait (access_done);
    if (access_result != RESULT_ABORTED && access_result != RESULT_OKAY) begin
      fail($sformatf("trial %0d: access cut short ended %s", number, result_name(access_result)));
    end

    // the next core-register accesses end
    answered_access($sformatf("trial %0d: first CONN_CMD read after the reset", number), 1'b1, ADDRESS_CONN_CMD,
                    32'(number % 8) | 32'd3 << 28, value, ended);
    if (ended) answered_access($sformatf("trial %0d: CONN_SEQ read after the reset", number), 1'b0,
                               ADDRESS_CONN_SEQ, 32'd0, value, ended);
    if (!ended) begin
      $display("trial %0d: fabric reset %0.3f ns after the anchor of a %s, register path stuck", number, delay,
               side == SIDE_REF ? "PLL_CTRL write" : "CONN_CMD write");
      finish_run();
    end

    // a cut-short PLL_CTRL write is applied whole or not at all
    if (side == SIDE_REF) begin
      staged = {dut.u_pll_ctrl.staged_pwrdn, dut.u_pll_ctrl.staged_bypass, dut.u_pll_ctrl.staged_div};
      answered_access($sformatf("trial %0d: PLL_CTRL read", number), 1'b0, ADDRESS_PLL_CTRL, 32'd0, value, ended);
      if (staged !== write_old && staged !== write_new) begin
        fail($sformatf("trial %0d: staged PLL setting %03x after a write of %03x over %03x", number,
                       staged, write_new, write_old));
      end
      if (ended && value[9:0] !== staged) begin
        fail($sformatf("trial %0d: PLL_CTRL reads %03x with %03x staged", number, value[9:0], staged));
      end
    end
    if (number % 8 == 0 || anchor < 0) begin
      $display("trial %0d: %s, fabric reset %0.3f ns after the anchor for %0.1f ns, %0d errors so far", number,
               side == SIDE_REF ? "PLL_CTRL write" : "CONN_CMD write", delay, length, errors);
    end
  endtask

  task automatic finish_run();
    checking = 0;
    $display("register crossings: %0d fabric resets; at the falls the reference side had issue %0d, waiting %0d, acknowledge %0d times, the core side %0d, %0d, %0d; %0d core and %0d reference side changes checked",
             falls, falls_in[SIDE_REF][ANCHOR_ISSUE], falls_in[SIDE_REF][ANCHOR_WAITING],
             falls_in[SIDE_REF][ANCHOR_ACKNOWLEDGE], falls_in[SIDE_CORE][ANCHOR_ISSUE],
             falls_in[SIDE_CORE][ANCHOR_WAITING], falls_in[SIDE_CORE][ANCHOR_ACKNOWLEDGE], core_changes,
             ref_changes);
    for (int side = 0; side < 2; side++) begin
      for (int anchor = 0; anchor < 3; anchor++) begin
        if (falls_in[side][anchor] == 0) begin
          string state;
          string domain;
          state = anchor == ANCHOR_ISSUE ? "issue" : (anchor == ANCHOR_WAITING ? "waiting" : "acknowledge");
          domain = side == SIDE_REF ? "reference" : "core";
          fail($sformatf("the run exercised too little: no fall with %s at 1 on the %s side", state, domain));
        end
      end
    end
    if (errors == 0) $display("REG CROSSING PASS");
    else $display("REG CROSSING FAIL: %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #2000000.0;
    fail("watchdog: 2 ms of simulated time");
    finish_run();
  end

  initial begin
    int number;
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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    void'($urandom(7));

    // power-on reset
    #1.0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #100.0;
    ref_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #20.0;
    core_rst_n = 1'b1;
    wait_idle("power-on", 1);
    checking = 1;
    $display("register crossings: core ready at %0.1f ns", $realtime);

    // every phase of the issue, waiting and acknowledge cycles of both sides
    number = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int anchor = ANCHOR_ISSUE; anchor <= ANCHOR_ACKNOWLEDGE; anchor++) begin
        for (int side = SIDE_REF; side <= SIDE_CORE; side++) begin
          real fraction;
          fraction = phase == 0 ? 0.02 : (phase == PHASES - 1 ? 0.98 : real'(phase) / real'(PHASES - 1));
          trial(number, side, anchor, fraction, FABRIC_RESET_MIN + real'(number % 5) * 7.0);
          number++;
        end
      end
    end

    // and at random times from the start of the access
    for (int index = 0; index < RANDOM_TRIALS; index++) begin
      trial(number, index % 2, -1, real'($urandom_range(index % 2 == 0 ? 6000 : 40000)) / 100.0,
            FABRIC_RESET_MIN + real'($urandom_range(2000)) / 100.0);
      number++;
    end
    finish_run();
  end

endmodule
