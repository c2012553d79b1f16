// Core PLL ports

module core_pll (
  input  logic       ref_in,
  output logic       clk_out,
  output logic       lock,
  input  logic [7:0] div,
  input  logic       bypass,
  input  logic       pwrdn
);

endmodule
