// Four-state reset bench of the top

`timescale 1ns/1ps

module mpa_top_reset_tb;
  import mpa_pkg::*;

  // clocks and minimum reset lengths of the plan
  localparam realtime REF_PERIOD = 10.0;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam realtime REF_RESET_LENGTH = 40.0;
  localparam realtime FABRIC_RESET_LENGTH = 40.0;
  localparam realtime CORE_RESET_LENGTH = 8.0;

  // The outputs are sampled this often, half of it off every clock edge.
  localparam realtime SAMPLE_PERIOD = 0.1;

  // latest time for in_ready after the reference reset ends
  localparam realtime READY_DEADLINE = 1500.0;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4101;

  // ports, unknown until driven
  logic                  in_valid;
  wire                   in_ready;
  logic [DATA_BITS-1:0]  in_data;
  logic [DESC_BITS-1:0]  in_desc;
  wire                   out_valid;
  logic                  out_ready;
  wire [DATA_BITS-1:0]   out_data;
  wire [DESC_BITS-1:0]   out_desc;
  wire                   evt_valid;
  logic                  evt_ready;
  wire [EVENT_BITS-1:0]  evt_data;
  logic                  ahb_hsel;
  logic [31:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  wire                   ahb_hreadyout;
  wire                   ahb_hresp;
  wire [31:0]            ahb_hrdata;
  logic                  fabric_clk;
  logic                  fabric_rst_n;
  logic                  core_rst_n;
  logic                  ref_clk;
  logic                  ref_rst_n;
  logic                  test_mode;
  logic                  scan_en;
  logic [67:0]           scan_in;
  wire [67:0]            scan_out;

  mpa_top dut (.*);

  int errors = 0;
  int samples = 0;

  // Report a failure, the first few in full.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0.2f ns] ERROR %s", $realtime, message);
    end
  endtask

  // clocks, unknown for the first nanosecond
  initial begin
    #1.0;
    ref_clk = 1'b0;
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #1.0;
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // idle inputs
  initial begin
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
    ahb_hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // resets: unknown, then low together, each released after its minimum length
  realtime reset_start = 1.0;
  bit core_port_reset = 1'b0;
  bit fabric_port_reset = 1'b0;
  bit ref_port_reset = 1'b0;
  bit checking = 1'b0;

  initial begin
    #(reset_start);
    ref_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_port_reset = 1'b1;
    fabric_port_reset = 1'b1;
    ref_port_reset = 1'b1;
    $display("[%0.2f ns] resets asserted", $realtime);

    // let the asynchronous resets act before the first sample
    #(SAMPLE_PERIOD / 2.0);
    checking = 1'b1;
  end

  initial begin
    #(reset_start + CORE_RESET_LENGTH);
    core_rst_n = 1'b1;
    core_port_reset = 1'b0;
    $display("[%0.2f ns] core_rst_n released", $realtime);
  end

  initial begin
    #(reset_start + FABRIC_RESET_LENGTH);
    fabric_rst_n = 1'b1;
    fabric_port_reset = 1'b0;
    $display("[%0.2f ns] fabric_rst_n released", $realtime);
  end

  initial begin
    #(reset_start + REF_RESET_LENGTH);
    ref_rst_n = 1'b1;
    ref_port_reset = 1'b0;
    $display("[%0.2f ns] ref_rst_n released", $realtime);
  end

  // PLL lock, as the core sees it
  bit locked = 1'b0;
  realtime lock_time;
  always @(posedge dut.pll_lock) begin
    if (!locked) begin
      lock_time = $realtime;
      $display("[%0.2f ns] PLL locked", $realtime);
    end
    locked = 1'b1;
  end

  // control outputs are never unknown once the resets have acted
  initial begin
    #(SAMPLE_PERIOD / 2.0);
    forever begin
      #(SAMPLE_PERIOD);
      if (checking) check_outputs();
    end
  end

  task automatic check_outputs();
    samples++;
    if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
    if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
    if ($isunknown(evt_valid)) fail($sformatf("evt_valid is %b", evt_valid));
    if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b", ahb_hresp));

    // scan_out is tied low until scan is inserted
    if (scan_out !== '0) fail($sformatf("scan_out is %h, not 0", scan_out));

    // core reset: no transfer on the core ports
    if (core_port_reset || ref_port_reset || !locked) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b in the core reset", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b in the core reset", out_valid));
      if (evt_valid !== 1'b0) fail($sformatf("evt_valid is %b in the core reset", evt_valid));
    end

    // fabric reset: no transfer completes, OKAY, read data 0
    if (fabric_port_reset) begin
      if (ahb_hreadyout !== 1'b0) fail($sformatf("ahb_hreadyout is %b in the fabric reset", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b in the fabric reset", ahb_hresp));
      if (ahb_hrdata !== '0) fail($sformatf("ahb_hrdata is %h in the fabric reset", ahb_hrdata));
    end

    // no traffic is offered, so nothing leaves
    if (out_valid === 1'b1) fail("out_valid high with no traffic");
    if (evt_valid === 1'b1) fail("evt_valid high with no traffic");
  endtask

  // Read one register; the answer must be known.
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata, output logic response);
    int waited;

    // address phase
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // data phase, until the slave is ready
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 1000) begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD / 4.0);
      waited++;
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (waited == 1000) fail($sformatf("read of %h never ended", address));
    if ($isunknown(rdata)) fail($sformatf("read of %h returned %h", address, rdata));
  endtask

  // main sequence
  realtime ready_time;
  logic [31:0] rdata;
  logic response;

  initial begin
    $display("[%0.2f ns] four-state reset run of mpa_top starts from an unknown state", $realtime);
    #(reset_start + FABRIC_RESET_LENGTH);

    // the slave answers a few fabric cycles after its reset
    repeat (8) @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4.0);
    if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b eight fabric cycles after the fabric reset", ahb_hreadyout));
    $display("[%0.2f ns] AHB slave ready, hreadyout %b hresp %b", $realtime, ahb_hreadyout, ahb_hresp);

    // wait for the PLL, the core release, the SRAM clear and the first credits
    fork
      wait (in_ready === 1'b1);
      #(READY_DEADLINE);
    join_any
    disable fork;
    ready_time = $realtime;
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready still %b %0.0f ns after the resets", in_ready, READY_DEADLINE));
    end else begin
      $display("[%0.2f ns] in_ready high", ready_time);
    end

    // in_ready may rise only after the SRAM clear, 256 core cycles after the core release
    if (in_ready === 1'b1 && (!locked || ready_time < lock_time + 256.0)) begin
      fail($sformatf("in_ready rose at %0.2f ns, before the SRAM clear could end", ready_time));
    end

    // registers after reset
    ahb_read(32'h00, rdata, response);
    $display("[%0.2f ns] ID read %h, response %b", $realtime, rdata, response);
    if (rdata !== ID_VALUE || response !== 1'b0) fail($sformatf("ID read %h response %b", rdata, response));

    ahb_read(32'h04, rdata, response);
    $display("[%0.2f ns] STATUS read %h, response %b", $realtime, rdata, response);
    if (rdata !== 32'h3 || response !== 1'b0) fail($sformatf("STATUS read %h response %b, not ready and locked", rdata, response));

    ahb_read(32'h0C, rdata, response);
    $display("[%0.2f ns] PLL_STATUS read %h, response %b", $realtime, rdata, response);
    if (rdata[15:8] !== 8'd10 || rdata[1:0] !== 2'b11 || response !== 1'b0) fail($sformatf("PLL_STATUS read %h response %b", rdata, response));

    // some cycles of idle after the reads
    repeat (20) @(posedge fabric_clk);

    // data outputs that the interface leaves open while nothing is valid
    $display("[%0.2f ns] unknown bits while idle (not specified): out_data %0d, out_desc %0d, evt_data %0d",
             $realtime, $countbits(out_data, 1'bx, 1'bz), $countbits(out_desc, 1'bx, 1'bz),
             $countbits(evt_data, 1'bx, 1'bz));

    $display("[%0.2f ns] %0d samples checked, %0d errors", $realtime, samples, errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL");
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
