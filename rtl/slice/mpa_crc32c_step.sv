// CRC32c word step

module mpa_crc32c_step
  import mpa_pkg::*;
  import mpa_crc32c_pkg::*;
#(
  parameter int WORDS = mpa_pkg::DATAPATH_BYTES / 4
) (
  input  logic [31:0]                state_in,
  input  logic [32*WORDS-1:0]        data,
  input  logic [$clog2(WORDS+1)-1:0] words,
  output logic [31:0]                state_out
);

  localparam int FRAME_BITS = 32 * WORDS;

  // Build the frame matrix. Frame word p is advanced over WORDS - p words, so a
  // register seeded into the first taken word of a right-aligned frame comes out
  // advanced over exactly the words taken.
  function automatic logic [31:0][FRAME_BITS-1:0] frame_matrix();
    logic [31:0][FRAME_BITS-1:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = 32'h1 << bit_index;
      for (int distance = 1; distance <= WORDS; distance++) begin
        column = advance(column, 32);
        for (int row = 0; row < 32; row++) begin
          matrix[row][32 * (WORDS - distance) + bit_index] = column[row];
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][FRAME_BITS-1:0] FRAME_MATRIX = frame_matrix();

  logic [FRAME_BITS-1:0] seeded;
  logic [FRAME_BITS-1:0] aligned;
  logic [31:0] frame_state;

  // seed the first word with the register
  always_comb begin
    seeded = data;
    seeded[31:0] = data[31:0] ^ state_in;
  end

  // right-align the taken words
  always_comb begin
    aligned = '0;
    for (int position = 0; position < WORDS; position++) begin
      for (int source = 0; source <= position; source++) begin
        if (int'(words) == WORDS - position + source) begin
          aligned[32*position +: 32] = seeded[32*source +: 32];
        end
      end
    end
  end

  // frame matrix
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      frame_state[row] = ^(aligned & FRAME_MATRIX[row]);
    end
  end

  // keep the register when no word is taken
  assign state_out = (words == '0) ? state_in : frame_state;

endmodule
