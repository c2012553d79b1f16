// CRC32c arithmetic

package mpa_crc32c_pkg;

  import mpa_pkg::*;

  // reverse the bit order of a word
  function automatic logic [31:0] reflect(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[31 - i];
    end
    return result;
  endfunction

  // reflected register values
  localparam logic [31:0] POLY_REFLECTED = reflect(CRC32C_POLY);
  localparam logic [31:0] STATE_START = 32'hFFFF_FFFF;
  localparam logic [31:0] STATE_ONE = 32'h8000_0000;

  // fold timing
  localparam int FOLD_STEPS = 11;
  localparam int FOLD_CYCLES = FOLD_STEPS + 1;

  // Advance a register over zero bits, which multiplies it by x^bits mod P.
  function automatic logic [31:0] advance(input logic [31:0] state, input int bits);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < bits; i++) begin
      result = (result >> 1) ^ (result[0] ? POLY_REFLECTED : 32'h0);
    end
    return result;
  endfunction

  // Multiply two registers mod P bit by bit, highest power of the right operand first.
  function automatic logic [31:0] multiply(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] result;
    result = '0;
    for (int k = 0; k < 32; k++) begin
      result = advance(result, 1) ^ (right[k] ? left : 32'h0);
    end
    return result;
  endfunction

endpackage
