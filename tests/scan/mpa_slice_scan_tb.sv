// Scan shift bench of the slice netlist

`timescale 1ns/1ps

module mpa_slice_scan_tb;

  // shift mode: the core clock at the reference period, reset off
  logic         clk;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wire          in_credit;
  wire          out_valid;
  wire [511:0]  out_data;
  wire [63:0]   out_desc;
  wire          evt_valid;
  wire [31:0]   evt_data;
  wire          reg_rsp_valid;
  wire [41:0]   reg_rsp_rdata;

  scan_shift_checker #(
    .CHAINS (8),
    .PERIOD (10.0)
  ) u_checker (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // functional inputs idle
  mpa_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_data       ('0),
    .in_desc       ('0),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_desc      (out_desc),
    .out_credit    (1'b0),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_credit    (1'b0),
    .reg_req_valid (1'b0),
    .reg_req_op    (2'd0),
    .reg_req_conn  (8'd0),
    .reg_req_wdata (41'd0),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial $display("scan shift: mpa_slice netlist, scan_en 1, rst_n 1");

endmodule
