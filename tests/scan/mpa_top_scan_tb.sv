// Scan shift bench of the top netlist

`timescale 1ns/1ps

module mpa_top_scan_tb;

  // Shift mode: test mode and scan enable on, every clock at the shift
  // period, every reset off. Test mode does not change in the run.
  logic         shift_clk;
  logic [67:0]  scan_in;
  wire  [67:0]  scan_out;

  wire          in_ready;
  wire          out_valid;
  wire [511:0]  out_data;
  wire [63:0]   out_desc;
  wire          evt_valid;
  wire [31:0]   evt_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;

  scan_shift_checker #(
    .CHAINS (68),
    .PERIOD (10.0)
  ) u_checker (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // functional inputs idle
  mpa_top dut (
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       ('0),
    .in_desc       ('0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_desc      (out_desc),
    .evt_valid     (evt_valid),
    .evt_ready     (1'b0),
    .evt_data      (evt_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .fabric_clk    (shift_clk),
    .fabric_rst_n  (1'b1),
    .core_rst_n    (1'b1),
    .ref_clk       (shift_clk),
    .ref_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial $display("scan shift: mpa_top netlist, test_mode 1, scan_en 1, resets off, all clocks from the shift clock");

endmodule
