// Marker finder and header candidates

module mpa_marker_strip
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    enable,

  input  token_t [TOKEN_DEPTH-1:0] tokens,

  input  logic    group_valid,
  input  group_t  group,

  output logic    marked_valid,
  output marked_t marked
);

  logic [WORDS-1:0]            marker;
  logic [15:0]                 pointer;
  logic                        pointer_zero;
  logic [WORDS-1:0][1:0]       preceding;
  logic [WORDS-1:0][11:0]      length;
  logic [WORDS-1:0]            legal;
  logic [WORDS-1:0][10:0]      total;
  logic [COUNT_BITS-1:0]       plain;

  // find the marker positions
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      logic [8:0] position;
      position = group.seq[8:0] + 9'(4 * i) - group.phase;
      marker[i] = (position == 9'd0) && (COUNT_BITS'(i) < group.count);
    end
  end

  // Take the marker's back-pointer, big-endian in bytes 2 and 3, less the marker's
  // place in the group, so that the delineator compares it with its distance alone.
  always_comb begin
    pointer = '0;
    pointer_zero = 1'b1;
    for (int i = 0; i < WORDS; i++) begin
      if (marker[i]) begin
        pointer = {group.words[i][23:16], group.words[i][31:24]} - 16'(4 * i);
        pointer_zero = ({group.words[i][23:16], group.words[i][31:24]} == 16'd0);
      end
    end
  end

  // start of the range from its token
  token_t token;
  logic [10:0] start_stripped;

  assign token = tokens[group.tag];
  assign start_stripped = (token.start.remaining == 11'd0) ? 11'd0
                          : 11'((token.start.length + 12'd5) >> 2) + 11'd1 - token.start.remaining;

  // count plain words preceding each position and in the group
  always_comb begin
    logic [COUNT_BITS-1:0] running;
    running = '0;
    for (int i = 0; i < WORDS; i++) begin
      preceding[i] = 2'(running);
      if (COUNT_BITS'(i) < group.count && !marker[i]) begin
        running = running + 1'b1;
      end
    end
    plain = running;
  end

  // Treat every word as a possible header. The FPDU takes (L + 5) / 4 words up to
  // its CRC and one for the CRC.
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      logic [15:0] field;
      field = {group.words[i][7:0], group.words[i][15:8]};
      length[i] = field[11:0];
      legal[i] = (field >= 16'(MIN_ULPDU)) && (field <= 16'(MAX_ULPDU));
      total[i] = 11'((13'(field[11:0]) + 13'd9) >> 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_valid <= 1'b0;
    end else if (enable) begin
      marked_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      marked.group <= group;
      marked.accept <= token.accept;
      marked.resume <= token.resume;
      marked.drop_code <= token.drop_code;
      marked.start <= token.start;
      marked.start_stripped <= start_stripped;
      marked.marker <= marker;
      marked.pointer <= pointer;
      marked.pointer_zero <= pointer_zero;
      marked.preceding <= preceding;
      marked.length <= length;
      marked.legal <= legal;
      marked.total <= total;
      marked.plain <= plain;
    end
  end

endmodule
