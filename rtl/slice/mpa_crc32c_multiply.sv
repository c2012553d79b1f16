// CRC32c field multiply

module mpa_crc32c_multiply
  import mpa_pkg::*;
  import mpa_crc32c_pkg::*;
(
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  input  logic [31:0] addend,
  output logic [31:0] product
);

  // Build the reduction rows. Column d - 32 holds bit row of x^d mod P.
  function automatic logic [31:0][30:0] reduction_matrix();
    logic [31:0][30:0] matrix;
    logic [31:0] power;
    power = advance(STATE_ONE, 32);
    for (int degree = 32; degree <= 62; degree++) begin
      for (int row = 0; row < 32; row++) begin
        matrix[row][degree - 32] = power[row];
      end
      power = advance(power, 1);
    end
    return matrix;
  endfunction

  localparam logic [31:0][30:0] REDUCTION_MATRIX = reduction_matrix();

  logic [62:0] wide;
  logic [31:0] diagonal;

  // Form the carry-less product. Bit i of a register is the coefficient of x^(31-i),
  // so multiplicand[i] & multiplier[j] has degree 62 - i - j.
  always_comb begin
    for (int degree = 0; degree <= 62; degree++) begin
      diagonal = '0;
      for (int i = 0; i < 32; i++) begin
        if (62 - degree - i >= 0 && 62 - degree - i < 32) begin
          diagonal[i] = multiplicand[i] & multiplier[62 - degree - i];
        end
      end
      wide[degree] = ^diagonal;
    end
  end

  // reduce mod P and add
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      product[row] = ^{wide[62:32] & REDUCTION_MATRIX[row], wide[31 - row], addend[row]};
    end
  end

endmodule
