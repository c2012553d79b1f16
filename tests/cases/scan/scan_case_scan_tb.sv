// Scan shift bench of the small scan netlist

`timescale 1ns/1ps

module scan_case_scan_tb;

  logic       clk;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;
  wire        q_out;

  scan_shift_checker #(
    .CHAINS (2),
    .PERIOD (10.0)
  ) u_checker (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_case dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .d_in     (1'b0),
    .q_out    (q_out),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial $display("scan shift: small scan netlist, scan_en 1, rst_n 1");

endmodule
