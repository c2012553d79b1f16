// CRC32c engine and marker strip

module mpa_crc_engine
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,

  input  logic                     in_valid,
  input  delineated_t              in,

  output logic                     out_valid,
  output packed_input_t            out
);

  // running CRC
  logic [31:0]            running;
  logic [31:0]            state_in;
  logic [31:0]            state_out;
  logic [WORDS-1:0][31:0] crc_data;

  always_comb begin
    if (in.header) begin
      state_in = CRC_START;
    end else if (in.first && !in.resume) begin
      state_in = in.state.crc;
    end else begin
      state_in = running;
    end
  end

  // Skip a marker that stands just ahead of the header, outside the FPDU.
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      if (in.crc_skip) begin
        crc_data[i] = (i < WORDS - 1) ? in.words[(i + 1) % WORDS] : 32'd0;
      end else begin
        crc_data[i] = in.words[i];
      end
    end
  end

  mpa_crc32c_step #(
    .WORDS (WORDS)
  ) u_step (
    .state_in  (state_in),
    .data      (crc_data),
    .words     (in.crc_count),
    .state_out (state_out)
  );

  // start the CRC of an FPDU whose header follows a boundary in the group
  logic [31:0] second_state;

  mpa_crc32c_step #(
    .WORDS (WORDS)
  ) u_second_step (
    .state_in  (CRC_START),
    .data      (in.second_words),
    .words     (in.second_count),
    .state_out (second_state)
  );

  logic [31:0] next_running;

  assign next_running = in.second ? second_state : state_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else if (enable && in_valid && !in.drop) begin
      running <= next_running;
    end
  end

  // CRC field, least significant byte first
  logic [31:0] crc_field;

  assign crc_field = in.words[in.crc_index];

  // strip the marker
  logic [WORDS-1:0][31:0] stripped;
  logic                   has_marker;
  logic [1:0]             marker_position;
  logic [COUNT_BITS-1:0]  plain;

  always_comb begin
    has_marker = 1'b0;
    marker_position = '0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (in.marker[i]) begin
        has_marker = 1'b1;
        marker_position = 2'(i);
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      if (has_marker && 2'(i) >= marker_position) begin
        stripped[i] = (i < WORDS - 1) ? in.words[(i + 1) % WORDS] : 32'd0;
      end else begin
        stripped[i] = in.words[i];
      end
    end
    plain = in.count - COUNT_BITS'(has_marker);
  end

  // ULPDU bytes of the group, stripped bytes 2 to L + 1 of the FPDU
  logic [12:0]               group_low;
  logic [12:0]               group_high;
  logic [12:0]               ulpdu_high;
  logic [12:0]               run_low;
  logic [12:0]               run_high;
  logic [4:0]                run_count;
  logic [RUN_BYTES-1:0][7:0] stripped_bytes;
  logic [RUN_BYTES-1:0][7:0] run;

  assign group_low = {in.stripped_first, 2'b00};
  assign group_high = group_low + 13'({plain, 2'b00});
  assign ulpdu_high = 13'(in.length) + 13'd2;
  assign run_low = (group_low < 13'd2) ? 13'd2 : group_low;
  assign run_high = (group_high < ulpdu_high) ? group_high : ulpdu_high;
  assign run_count = (run_high > run_low) ? 5'(run_high - run_low) : 5'd0;
  assign stripped_bytes = stripped;

  always_comb begin
    for (int b = 0; b < RUN_BYTES; b++) begin
      logic [7:0] value;
      if (in.at_header) begin
        value = (b + 2 < RUN_BYTES) ? stripped_bytes[(b + 2) % RUN_BYTES] : 8'd0;
      end else begin
        value = stripped_bytes[b];
      end
      run[b] = (5'(b) < run_count) ? value : 8'd0;
    end
  end

  // Strip the second part's marker and take its bytes after the length field. The
  // part is shorter than the smallest FPDU, so it never reaches the ULPDU's end.
  logic [WORDS-1:0][31:0]    second_stripped;
  logic                      second_has_marker;
  logic [1:0]                second_marker_position;
  logic [COUNT_BITS-1:0]     second_plain;
  logic [4:0]                second_run_count;
  logic [RUN_BYTES-1:0][7:0] second_bytes;
  logic [RUN_BYTES-1:0][7:0] second_run;

  always_comb begin
    second_has_marker = 1'b0;
    second_marker_position = '0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (in.second_marker[i]) begin
        second_has_marker = 1'b1;
        second_marker_position = 2'(i);
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      if (second_has_marker && 2'(i) >= second_marker_position) begin
        second_stripped[i] = (i < WORDS - 1) ? in.second_words[(i + 1) % WORDS] : 32'd0;
      end else begin
        second_stripped[i] = in.second_words[i];
      end
    end
    second_plain = in.second_count - COUNT_BITS'(second_has_marker);
  end

  assign second_run_count = in.second ? 5'({second_plain, 2'b00}) - 5'd2 : 5'd0;
  assign second_bytes = second_stripped;

  always_comb begin
    for (int b = 0; b < RUN_BYTES; b++) begin
      logic [7:0] value;
      value = (b + 2 < RUN_BYTES) ? second_bytes[(b + 2) % RUN_BYTES] : 8'd0;
      second_run[b] = (5'(b) < second_run_count) ? value : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      out.run <= run;
      out.run_count <= in.drop ? 5'd0 : run_count;
      out.run_offset <= 12'(run_low - 13'd2);
      out.run_last <= !in.drop && (run_count != 5'd0) && (run_high == ulpdu_high);
      out.tag <= in.tag;
      out.first <= in.first;
      out.last <= in.last;
      out.drop <= in.drop;
      out.drop_code <= in.drop_code;
      out.fpdu_first <= in.first || in.header;
      out.header_seq <= in.header_seq;
      out.tail <= in.tail;
      out.crc_present <= in.crc_present && !in.drop;
      out.crc_state <= state_out;
      out.crc_field <= crc_field;
      out.tail_bytes <= in.crc_seq[12:0] - in.state.tail_start;
      out.verdict_on_beat <= in.verdict_on_beat;
      out.error_marker <= in.error_marker && !in.drop;
      out.error_length <= in.error_length && !in.drop;
      out.error_seq <= in.error_seq;
      out.second <= in.second;
      out.second_run <= second_run;
      out.second_run_count <= second_run_count;
      out.state <= in.state;
      out.state.crc <= next_running;
    end
  end

endmodule
