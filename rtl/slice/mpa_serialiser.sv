// Row serialiser

module mpa_serialiser
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,

  // decided segment at the serialiser's place in the token queue
  input  logic                 token_valid,
  input  token_t               token,
  input  logic [TAG_BITS-1:0]  token_tag,
  output logic                 token_done,

  // head rows
  input  logic [DATA_BITS-1:0] front_row,
  input  logic [DATA_BITS-1:0] next_row,
  input  logic [2:0]           head_count,
  output logic                 row_pop,

  // word groups
  output logic                 group_valid,
  output group_t               group
);

  // segment in progress
  logic                active;
  logic                started;
  logic                drop;
  logic [6:0]          rows_left;
  logic [5:0]          skip_rows;
  logic [3:0]          offset;
  logic [10:0]         words_left;
  logic [31:0]         seq;
  logic [8:0]          phase;
  logic [TAG_BITS-1:0] tag;

  // take a new segment in the cycle that it is seen
  logic                load;
  logic                current_started;
  logic                current_drop;
  logic [6:0]          current_rows;
  logic [5:0]          current_skip;
  logic [3:0]          current_offset;
  logic [10:0]         current_words;
  logic [31:0]         current_seq;
  logic [8:0]          current_phase;
  logic [TAG_BITS-1:0] current_tag;
  logic                current_active;

  assign load = !active && token_valid;
  assign current_active = active || token_valid;
  assign current_started = load ? 1'b0 : started;
  assign current_drop = load ? !token.accept : drop;
  assign current_rows = load ? token.rows : rows_left;
  assign current_skip = load ? (token.accept ? 6'(token.start_word[9:4]) : 6'd0) : skip_rows;
  assign current_offset = load ? token.start_word[3:0] : offset;
  assign current_words = load ? (token.accept ? token.words : 11'd0) : words_left;
  assign current_seq = load ? token.start_seq : seq;
  assign current_phase = load ? token.phase : phase;
  assign current_tag = load ? token_tag : tag;

  // group size
  logic [COUNT_BITS-1:0] take;
  logic [4:0]            reach;
  logic                  rows_ready;
  logic                  emit;
  logic                  emit_drop;
  logic                  skip_pop;
  logic                  word_pop;
  logic                  drain_pop;
  logic                  finish;

  assign take = (current_words < 11'(WORDS)) ? COUNT_BITS'(current_words) : COUNT_BITS'(WORDS);
  assign reach = {1'b0, current_offset} + 5'(take);
  assign rows_ready = (head_count >= ((reach > 5'd16) ? 3'd2 : 3'd1));
  assign emit = current_active && !current_drop && (current_skip == 6'd0)
                && (current_words != 11'd0) && rows_ready && enable;
  assign emit_drop = current_active && current_drop && !current_started && enable;
  assign skip_pop = current_active && (current_skip != 6'd0) && (head_count != 3'd0) && enable;

  // Pop a row once the group has passed it, and the segment's last row with its last group.
  assign word_pop = emit && ((reach >= 5'd16) || (11'(take) == current_words));
  assign drain_pop = current_active && (current_words == 11'd0) && (current_rows != 7'd0)
                     && (current_started || current_drop) && (head_count != 3'd0) && enable;
  assign row_pop = skip_pop || word_pop || drain_pop;

  assign finish = current_active && enable && (current_skip == 6'd0)
                  && (current_words == (emit ? 11'(take) : 11'd0))
                  && (current_rows == {6'd0, row_pop})
                  && (current_started || emit || emit_drop);
  assign token_done = finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      started <= 1'b0;
      drop <= 1'b0;
      rows_left <= '0;
      skip_rows <= '0;
      offset <= '0;
      words_left <= '0;
      seq <= '0;
      phase <= '0;
      tag <= '0;
    end else if (enable) begin
      active <= current_active && !finish;
      started <= current_started || emit || emit_drop;
      drop <= current_drop;
      rows_left <= current_rows - {6'd0, row_pop};
      skip_rows <= current_skip - {5'd0, skip_pop};
      offset <= emit ? reach[3:0] : current_offset;
      words_left <= emit ? current_words - 11'(take) : current_words;
      // Advance by a whole group. A shorter group is the segment's last.
      seq <= emit ? current_seq + 32'(RUN_BYTES) : current_seq;
      phase <= current_phase;
      tag <= current_tag;
    end
  end

  // pick the group's words from the two front rows
  logic [2*ROW_WORDS-1:0][31:0] window;
  logic [WORDS-1:0][31:0]       words;

  assign window = {next_row, front_row};

  always_comb begin
    for (int j = 0; j < WORDS; j++) begin
      words[j] = window[5'(current_offset) + 5'(j)];
    end
  end

  // group register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (enable) begin
      group_valid <= emit || emit_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      group.words <= words;
      group.count <= emit ? take : '0;
      group.seq <= current_seq;
      group.phase <= current_phase;
      group.first <= !current_started;
      group.last <= emit_drop || (11'(take) == current_words);
      group.tag <= current_tag;
    end
  end

endmodule
