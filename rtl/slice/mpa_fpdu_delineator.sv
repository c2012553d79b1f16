// FPDU delineator

module mpa_fpdu_delineator
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,

  input  logic                         marked_valid,
  input  marked_t                      marked,
  output logic                         hold,

  output logic                         out_valid,
  output delineated_t                  out
);

  // delineation state between groups
  stream_state_t state;
  logic [10:0]   stripped;
  logic          last_seen;
  logic          errored;
  logic          discarding;

  // held words after an FPDU boundary inside a group
  logic          suffix_valid;
  marked_t       suffix;

  assign hold = suffix_valid;

  // source of this cycle's words
  marked_t       source;
  logic          source_valid;

  assign source = suffix_valid ? suffix : marked;
  assign source_valid = suffix_valid || marked_valid;

  // state at the group's start
  logic          range_drop;
  logic          convert;
  stream_state_t start;
  logic [10:0]   start_stripped;
  logic          start_seen;

  assign range_drop = source.group.first && !source.accept && !convert;
  assign convert = source.group.first && source.resume && errored;

  always_comb begin
    if (source.group.first && !source.resume) begin
      start = source.start;
      start_stripped = source.start_stripped;
      start_seen = 1'b0;
    end else begin
      start = state;
      start_stripped = stripped;
      start_seen = source.group.first ? 1'b0 : last_seen;
    end
  end

  // group positions
  logic                  at_header;
  logic                  cut_found;
  logic [1:0]            cut;
  logic                  crc_found;
  logic [1:0]            crc_position;
  logic                  header_found;
  logic [1:0]            header;
  logic                  marker_found;
  logic [1:0]            marker;
  logic [15:0]           expected;
  logic                  marker_bad;
  logic                  length_bad;
  logic                  error;
  logic [1:0]            error_position;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] prefix;

  assign at_header = (start.remaining == 11'd0);

  always_comb begin
    cut_found = 1'b0;
    cut = '0;
    crc_found = 1'b0;
    crc_position = '0;
    header_found = 1'b0;
    header = '0;
    marker_found = 1'b0;
    marker = '0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (COUNT_BITS'(i) < source.group.count) begin
        if (!source.marker[i] && 11'(source.preceding[i]) == start.remaining && !at_header) begin
          cut_found = 1'b1;
          cut = 2'(i);
        end
        if (!source.marker[i] && 11'(source.preceding[i]) + 11'd1 == start.remaining) begin
          crc_found = 1'b1;
          crc_position = 2'(i);
        end
        if (!source.marker[i]) begin
          header_found = 1'b1;
          header = 2'(i);
        end
        if (source.marker[i]) begin
          marker_found = 1'b1;
          marker = 2'(i);
        end
      end
    end
  end

  assign prefix = cut_found ? COUNT_BITS'(cut) : source.group.count;

  // Check the marker against delineation. Between FPDUs it must name the next word.
  logic pointer_good;

  always_comb begin
    expected = 16'(start.distance);
    pointer_good = 1'b1;
    if (at_header) begin
      expected = -16'({header, 2'b00});
      pointer_good = (header_found && marker > header) ? (source.pointer == expected) : source.pointer_zero;
    end else if (11'(source.preceding[marker]) < start.remaining) begin
      pointer_good = (source.pointer == expected);
    end else begin
      pointer_good = source.pointer_zero;
    end
  end

  assign marker_bad = marker_found && (COUNT_BITS'(marker) < prefix) && !pointer_good;
  assign length_bad = at_header && header_found && !source.legal[header];
  assign error = source_valid && !range_drop && !convert && !discarding && (marker_bad || length_bad);

  always_comb begin
    if (marker_bad && (!length_bad || marker < header)) begin
      error_position = marker;
    end else begin
      error_position = header;
    end
  end

  assign count = error ? COUNT_BITS'(error_position) : prefix;

  // The header after a boundary goes on in the same cycle unless the range ends in
  // this group or its own checks fail. Those cases wait for the next cycle, which
  // gives the partial beat and the connection error from a group at a header.
  logic          cut_length_bad;
  logic          cut_marker_bad;
  logic          second;

  assign cut_length_bad = !source.legal[cut];
  assign cut_marker_bad = marker_found && (marker > cut) && (source.pointer != -16'({cut, 2'b00}));
  assign second = cut_found && !source.group.last && !cut_length_bad && !cut_marker_bad;

  // words of a new FPDU in this group, and those left after it
  logic [11:0]           group_length;
  logic [COUNT_BITS-1:0] header_words;
  logic [10:0]           header_remaining;
  logic [COUNT_BITS-1:0] cut_words;
  logic [10:0]           cut_remaining;

  assign group_length = at_header ? source.length[header] : start.length;
  assign header_words = source.plain - COUNT_BITS'(source.preceding[header]);
  assign header_remaining = source.total[header] - 11'(header_words);
  assign cut_words = source.plain - COUNT_BITS'(source.preceding[cut]);
  assign cut_remaining = source.total[cut] - 11'(cut_words);

  // The FPDU's last ULPDU word is the one before its CRC, where two words remain.
  logic last_here;

  assign last_here = at_header ? (header_found && source.total[header] <= 11'(header_words) + 11'd1)
                     : ((start.remaining >= 11'd2) && (cut_found || start.remaining <= 11'(source.plain) + 11'd1));

  // state after the group
  stream_state_t next_state;
  logic [10:0]   next_stripped;

  always_comb begin
    next_state = start;
    next_stripped = start_stripped;
    if (at_header) begin
      if (header_found) begin
        next_state.remaining = header_remaining;
        next_state.distance = 13'({source.group.count - COUNT_BITS'(header), 2'b00});
        next_state.length = source.length[header];
        next_state.header_seq = source.group.seq + 32'({header, 2'b00});
        next_state.tail = 1'b0;
        next_stripped = 11'(source.plain - COUNT_BITS'(source.preceding[header]));
      end
    end else if (second) begin
      next_state.remaining = cut_remaining;
      next_state.distance = 13'({source.group.count - COUNT_BITS'(cut), 2'b00});
      next_state.length = source.length[cut];
      next_state.header_seq = source.group.seq + 32'({cut, 2'b00});
      next_state.tail = 1'b0;
      next_stripped = 11'(cut_words);
    end else if (cut_found) begin
      next_state.remaining = 11'd0;
      next_stripped = 11'd0;
    end else begin
      next_state.remaining = start.remaining - 11'(source.plain);
      next_state.distance = start.distance + 13'({source.group.count, 2'b00});
      next_stripped = start_stripped + 11'(source.plain);
    end
  end

  // held words after the cut
  marked_t rest;

  always_comb begin
    rest = source;
    rest.group.first = 1'b0;
    rest.group.seq = source.group.seq + 32'({cut, 2'b00});
    rest.group.count = source.group.count - COUNT_BITS'(cut);
    rest.plain = source.plain - COUNT_BITS'(start.remaining);
    rest.pointer = source.pointer + 16'({cut, 2'b00});
    for (int i = 0; i < WORDS; i++) begin
      rest.group.words[i] = source.group.words[(i + int'(cut)) % WORDS];
      rest.marker[i] = source.marker[(i + int'(cut)) % WORDS] && (i + int'(cut) < WORDS);
      rest.preceding[i] = source.preceding[(i + int'(cut)) % WORDS] - 2'(start.remaining);
      rest.length[i] = source.length[(i + int'(cut)) % WORDS];
      rest.legal[i] = source.legal[(i + int'(cut)) % WORDS];
      rest.total[i] = source.total[(i + int'(cut)) % WORDS];
    end
  end

  // pass a group, a drop or nothing
  logic take;
  logic plain_group;
  logic split;

  assign take = source_valid && enable;
  assign plain_group = !range_drop && !convert && !discarding && !error;
  assign split = take && plain_group && cut_found && !second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suffix_valid <= 1'b0;
      errored <= 1'b0;
      discarding <= 1'b0;
      last_seen <= 1'b0;
      stripped <= '0;
      out_valid <= 1'b0;
      state <= '0;
    end else if (enable) begin
      suffix_valid <= split;
      out_valid <= take && !discarding;
      if (take) begin
        if (range_drop) begin
          discarding <= 1'b0;
        end else if (convert) begin
          discarding <= !source.group.last;
        end else if (discarding) begin
          discarding <= !source.group.last;
        end else begin
          state <= next_state;
          stripped <= next_stripped;
          last_seen <= ((start_seen && !at_header) || last_here) && !second;
          if (error) begin
            errored <= 1'b1;
            discarding <= !source.group.last;
          end else if (source.group.first && !source.resume) begin
            errored <= 1'b0;
          end
        end
      end
    end
  end

  // Load the rest of every group. Only the one-bit valid waits for the verdict.
  always_ff @(posedge clk) begin
    if (enable) begin
      suffix <= rest;
    end
  end

  // delineated group
  always_ff @(posedge clk) begin
    if (enable) begin
      out.words <= source.group.words;
      out.count <= (range_drop || convert) ? '0 : count;
      for (int i = 0; i < WORDS; i++) begin
        out.marker[i] <= source.marker[i] && (COUNT_BITS'(i) < count);
      end
      out.tag <= source.group.tag;
      out.first <= source.group.first;
      out.last <= range_drop || convert || error || (source.group.last && !cut_found);
      out.drop <= range_drop || convert;
      out.drop_code <= convert ? EVT_DROP_NOT_SETUP : source.drop_code;
      out.resume <= source.resume;
      out.header <= at_header && header_found && !(error && error_position <= header);
      out.crc_skip <= at_header && header_found && (header != 2'd0);
      out.crc_count <= at_header ? (header_found && count > COUNT_BITS'(header) ? count - COUNT_BITS'(header) : '0)
                                 : ((crc_found && COUNT_BITS'(crc_position) < count) ? COUNT_BITS'(crc_position) : count);
      out.crc_present <= !at_header && crc_found && (COUNT_BITS'(crc_position) < count);
      out.crc_index <= crc_position;
      out.stripped_first <= at_header ? 11'd0 : start_stripped;
      out.at_header <= at_header;
      out.length <= group_length;
      out.header_seq <= at_header ? source.group.seq + 32'({header, 2'b00}) : start.header_seq;
      out.tail <= at_header ? 1'b0 : start.tail;
      out.verdict_on_beat <= ((start_seen && !at_header) || last_here) && !(start.tail && !at_header);
      out.error_marker <= error && (error_position == marker) && marker_bad;
      out.error_length <= error && !((error_position == marker) && marker_bad);
      out.error_seq <= 17'(source.group.seq) + 17'({error_position, 2'b00});
      out.crc_seq <= source.group.seq + 32'({crc_position, 2'b00});
      out.second <= plain_group && second;
      out.second_words <= rest.group.words;
      out.second_count <= rest.group.count;
      out.second_marker <= rest.marker;
      out.state <= next_state;
    end
  end

endmodule
