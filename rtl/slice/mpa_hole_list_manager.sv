// Segment classification and hole-list update

module mpa_hole_list_manager
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic        clk,
  input  logic        load_a,
  input  logic        load_b,

  input  segment_t    segment,
  input  state_rows_t rows,
  input  logic        forwarded,

  // descriptor-level rules and in-order segments, one cycle after load_a
  output verdict_t    early,

  // out-of-order segments, one cycle after load_b
  output verdict_t    late
);

  // markers in [start, start + span) for markers at phase
  function automatic logic [7:0] markers_in(input logic [8:0] first, input logic [16:0] span);
    logic [16:0] beyond;
    if (span > 17'(first)) begin
      beyond = span - 17'(first) - 17'd1;
      return 8'(beyond >> 9) + 8'd1;
    end
    return 8'd0;
  endfunction

  // stage A: offsets from the next sequence
  segment_t     seg;
  state_rows_t  state;
  logic         forward;
  logic         seq_before;
  logic         behind_near;
  logic [12:0]  behind_low;
  logic         ahead_far;
  logic [10:0]  words_over;
  logic         words_marked;
  logic [16:0]  start_offset;
  logic [17:0]  end_offset;
  logic [12:0]  in_order_end;
  logic [9:0]   in_order_skip;
  logic [16:0]  start1;
  logic [16:0]  end1;
  logic [16:0]  start2;
  logic [16:0]  end2;
  logic         misaligned;
  logic [8:0]   marker_from_next;
  logic [8:0]   marker_from_start;
  logic [12:0]  block1_bytes;
  logic [10:0]  block1_words;

  always_ff @(posedge clk) begin
    if (load_a) begin
      logic [31:0] ahead;
      logic [31:0] behind;
      logic [31:0] next;
      logic [16:0] span;
      logic [8:0]  first_marker;
      next = rows.context_row.next_seq;
      first_marker = rows.context_row.phase - next[8:0];
      ahead = segment.seq - next;
      behind = next - segment.seq;
      seg <= segment;
      state <= rows;
      forward <= forwarded;
      seq_before <= ahead[31] || (ahead == 32'd0);
      behind_near <= (behind[31:13] == 19'd0);
      behind_low <= behind[12:0];
      ahead_far <= (ahead[31:16] > 16'd1) || (ahead[31:16] == 16'd1 && ahead[15:0] != 16'd0);
      start_offset <= ahead[16:0];
      end_offset <= {1'b0, ahead[16:0]} + 18'(segment.length);
      in_order_end <= segment.length - behind[12:0];
      in_order_skip <= behind[11:2];
      start1 <= rows.holes.blocks.start1 - next[16:0];
      end1 <= rows.holes.blocks.end1 - next[16:0];
      start2 <= rows.holes.blocks.start2 - next[16:0];
      end2 <= rows.holes.blocks.end2 - next[16:0];
      misaligned <= (segment.seq[1:0] != rows.context_row.phase[1:0]) || (segment.length[1:0] != 2'd0)
                    || (next[1:0] != rows.context_row.phase[1:0]);
      marker_from_next <= rows.context_row.phase - next[8:0];
      marker_from_start <= rows.context_row.phase - segment.seq[8:0];
      words_marked <= ({rows.context_row.remaining, 2'b00} > 13'(first_marker));
      words_over <= 11'(({rows.context_row.remaining, 2'b00} - 13'(first_marker) - 13'd4) >> 2);
      span = rows.holes.blocks.end1 - rows.holes.blocks.start1;
      block1_bytes <= span[12:0];
      block1_words <= 11'(span >> 2) - 11'(markers_in(rows.context_row.phase - rows.holes.blocks.start1[8:0], span));
    end
  end

  // in order when the segment holds the next sequence
  logic         in_order;
  logic         far;

  assign in_order = seq_before && behind_near && (behind_low < seg.length);
  assign far = !seq_before && ahead_far;

  context_row_t context_row;
  blocks_t      holes;
  entry0_t      entry0;
  entry1_t      entry1;
  logic [31:0]  next_seq;
  logic [6:0]   segment_rows;

  assign context_row = state.context_row;
  assign holes = state.holes.blocks;
  assign entry0 = state.pending.entry0;
  assign entry1 = state.pending.entry1;
  assign next_seq = context_row.next_seq;
  assign segment_rows = 7'((seg.length + 13'd63) >> 6);

  // stage B: trim, every bound compared at once
  logic         one_block;
  logic         two_blocks;
  logic [16:0]  in_order_trim;
  logic         merge;
  logic         in_order_trimmed;
  logic         inside1;
  logic         inside2;
  logic         at_end1;
  logic         at_end2;
  logic         before1;
  logic         before2;
  logic         reach1;
  logic         reach2;
  logic         past1;
  logic         past2;
  logic         extend;
  logic         extend_second;
  logic [16:0]  first_byte;
  logic         duplicate;
  logic         next_exists;
  logic         next_second;
  logic         join_next;
  logic [17:0]  trim_end;
  logic         outside;
  logic         trimmed;

  assign one_block = (holes.count != 2'd0);
  assign two_blocks = (holes.count == 2'd2);
  assign merge = one_block && ({4'd0, in_order_end} >= start1);
  assign in_order_trim = merge ? start1 : 17'(in_order_end);
  assign in_order_trimmed = one_block && (start1 < 17'(in_order_end)) && (17'(in_order_end) > end1);

  assign inside1 = one_block && (start1 <= start_offset) && (start_offset < end1);
  assign inside2 = two_blocks && (start2 <= start_offset) && (start_offset < end2);
  assign at_end1 = one_block && (start_offset == end1);
  assign at_end2 = two_blocks && (start_offset == end2);
  assign before1 = one_block && (start_offset < start1);
  assign before2 = two_blocks && (start_offset < start2);
  assign reach1 = ({1'b0, start1} <= end_offset);
  assign reach2 = ({1'b0, start2} <= end_offset);
  assign past1 = ({1'b0, end1} < end_offset);
  assign past2 = ({1'b0, end2} < end_offset);

  // The first byte is the start, or the end of the block that holds it.
  assign extend = inside1 || inside2 || at_end1 || at_end2;
  assign extend_second = !(inside1 || at_end1);
  assign first_byte = (inside1 || at_end1) ? end1 : ((inside2 || at_end2) ? end2 : start_offset);
  assign duplicate = (inside1 && !past1) || (inside2 && !past2);

  // The next block after the first byte bounds the range.
  assign next_exists = before1 || before2 || ((inside1 || at_end1) && two_blocks);
  assign next_second = !before1;
  assign join_next = next_exists && (next_second ? reach2 : reach1);
  assign trim_end = join_next ? {1'b0, next_second ? start2 : start1} : end_offset;
  assign outside = !join_next && (end_offset > 18'd65536);
  assign trimmed = join_next && (next_second ? past2 : past1);

  // shared token fields
  token_t base;

  always_comb begin
    base = '0;
    base.conn = seg.conn;
    base.base_row = seg.row;
    base.rows = segment_rows;
    base.phase = context_row.phase;
    base.event_seq = seg.seq[16:0];
    base.resume = forward;
    base.context_row = context_row;
    base.holes = holes;
    base.entry0 = entry0;
    base.entry1 = entry1;
    base.next_seq = next_seq;
  end

  // early verdict
  always_comb begin
    early = '0;
    early.token = base;
    early.decided = 1'b1;
    if (!context_row.valid) begin
      early.token.drop_code = EVT_DROP_NOT_SETUP;
    end else if (misaligned) begin
      early.token.drop_code = EVT_DROP_MISALIGNED;
    end else if (seq_before && !in_order) begin
      early.token.drop_code = EVT_DROP_DUPLICATE;
    end else if (in_order) begin
      early.token.accept = 1'b1;
    end else if (far) begin
      early.token.drop_code = EVT_DROP_WINDOW;
    end else begin
      early.decided = 1'b0;
      early.forward_conflict = forward;
    end

    // in-order range from the next sequence
    if (early.token.accept) begin
      early.token.in_order = 1'b1;
      early.token.start_word = in_order_skip;
      early.token.words = 11'(in_order_trim >> 2);
      early.token.start_seq = next_seq;
      early.token.start.remaining = context_row.mid ? context_row.remaining : 11'd0;
      early.token.start.distance = entry0.distance;
      early.token.start.length = entry0.length;
      early.token.start.header_seq = next_seq - 32'(entry0.distance);
      early.token.start.crc = entry0.crc;
      early.token.merge = merge;
      early.token.trimmed = in_order_trimmed;
      early.token.trim_seq = next_seq[16:0] + in_order_trim;
      early.token.next_seq = next_seq + (merge ? 32'(end1) : 32'(in_order_trim));
      early.token.context_row.next_seq = early.token.next_seq;
      early.token.merge_bytes = block1_bytes;
      early.token.merge_words = block1_words;
      if (merge) begin
        early.token.holes.count = holes.count - 2'd1;
        early.token.holes.start1 = holes.start2;
        early.token.holes.end1 = holes.end2;
        early.token.holes.start2 = '0;
        early.token.holes.end2 = '0;
        early.token.entry1 = '0;
        if (entry1.kind == ENTRY_TAIL) begin
          early.token.fold = 1'b1;
          early.token.fold_complete = entry1.flag;
          early.token.fold_residue = entry1.crc;
          early.token.fold_bytes = entry1.flag ? entry1.distance : block1_bytes;
        end else if (entry1.kind == ENTRY_PARTIAL && !entry1.flag) begin
          early.token.promote = 1'b1;
          early.token.context_row.mid = 1'b1;
          early.token.context_row.remaining = entry1.remaining;
          early.token.entry0.crc = entry1.crc;
          early.token.entry0.length = entry1.length;
          early.token.entry0.distance = entry1.distance;
        end else if (entry1.kind == ENTRY_PARTIAL) begin
          early.token.entry1 = entry1;
          early.token.entry1.flag = 1'b0;
        end
      end
    end
  end

  // stage C: the FPDU in progress at the next sequence
  logic         b_duplicate;
  logic         b_outside;
  logic         b_one_block;
  logic         b_two_blocks;
  logic [16:0]  b_first;
  logic [17:0]  b_end;
  logic         b_join;
  logic         b_trimmed;
  logic         b_extend;
  logic         b_extend_second;
  logic         b_first_block;
  logic [16:0]  b_start1;
  logic [16:0]  raw_end;

  always_ff @(posedge clk) begin
    if (load_b) begin
      logic [3:0]  markers;
      markers = 4'd0;
      if (words_marked) begin
        markers = 4'd1;
        for (int i = 1; i <= 8; i++) begin
          if (words_over >= 11'(127 * i)) begin
            markers = markers + 4'd1;
          end
        end
      end
      raw_end <= 17'({context_row.remaining + 11'(markers), 2'b00});
      b_duplicate <= duplicate;
      b_outside <= outside;
      b_one_block <= one_block;
      b_two_blocks <= two_blocks;
      b_first <= first_byte;
      b_end <= trim_end;
      b_join <= join_next;
      b_trimmed <= trimmed;
      b_extend <= extend;
      b_extend_second <= extend_second;
      b_first_block <= before1;
      b_start1 <= start1;
    end
  end

  logic        case_b;
  logic        case_c;
  logic        case_d;
  logic        own;
  logic        tail_range;
  logic        past_end;
  logic        end_needed;
  logic [1:0]  needed;
  logic        other_busy;
  logic        third;
  logic        full;
  logic [7:0]  markers_to_first;
  logic [16:0] first_abs;
  logic [16:0] end_abs;
  logic [8:0]  marker_at;

  assign case_b = !b_extend && context_row.mid && b_first < raw_end;
  assign case_c = !b_extend && context_row.mid && b_first == raw_end;
  assign case_d = !b_extend && !case_b && !case_c;
  assign own = b_extend && ((entry1.kind == ENTRY_PARTIAL && entry1.flag == b_extend_second)
                            || (entry1.kind == ENTRY_TAIL && !entry1.flag && !b_extend_second));
  assign tail_range = case_b || (own && entry1.kind == ENTRY_TAIL);
  assign past_end = b_end > {1'b0, raw_end};
  assign end_needed = !b_join && (tail_range ? past_end : 1'b1);
  assign needed = {1'b0, tail_range} + {1'b0, end_needed};
  assign other_busy = (entry1.kind != ENTRY_NONE) && !own;
  assign third = !b_extend && !b_join && b_two_blocks;
  assign full = (needed == 2'd2) || (needed == 2'd1 && other_busy);
  assign markers_to_first = markers_in(marker_from_next, b_first);
  assign first_abs = next_seq[16:0] + b_first;
  assign end_abs = next_seq[16:0] + b_end[16:0];
  assign marker_at = marker_from_start;

  always_comb begin
    late = '0;
    late.token = base;
    late.decided = 1'b1;
    late.marker_offset = marker_at;
    late.marker_inside = (18'(b_first) + 18'(marker_at)) < b_end;
    if (b_duplicate) begin
      late.token.drop_code = EVT_DROP_DUPLICATE;
    end else if (b_outside) begin
      late.token.drop_code = EVT_DROP_WINDOW;
    end else if (case_d && !late.marker_inside) begin
      late.token.drop_code = EVT_DROP_NOT_DELINEABLE;
    end else if (third) begin
      late.token.drop_code = EVT_DROP_THIRD_HOLE;
    end else if (full) begin
      late.token.drop_code = EVT_DROP_PENDING_FULL;
    end else begin
      late.token.accept = 1'b1;
    end
    late.marker_check = !b_duplicate && !b_outside && case_d && late.marker_inside;

    // range and its start
    late.token.start_word = 10'((b_first - start_offset) >> 2);
    late.token.words = 11'((b_end - {1'b0, b_first}) >> 2);
    late.token.start_seq = next_seq + 32'(b_first);
    late.token.join_next = b_join;
    late.token.own_entry1 = own;
    late.token.trimmed = b_trimmed;
    late.token.trim_seq = end_abs;
    if (own && entry1.kind == ENTRY_PARTIAL) begin
      late.token.start.remaining = entry1.remaining;
      late.token.start.distance = entry1.distance;
      late.token.start.length = entry1.length;
      late.token.start.header_seq = next_seq + 32'(b_first) - 32'(entry1.distance);
      late.token.start.crc = entry1.crc;
    end else if (tail_range) begin
      late.token.start.remaining = context_row.remaining - (11'(b_first >> 2) - 11'(markers_to_first));
      late.token.start.distance = entry0.distance + 13'(b_first);
      late.token.start.length = entry0.length;
      late.token.start.header_seq = next_seq - 32'(entry0.distance);
      late.token.start.crc = own ? entry1.crc : 32'd0;
      late.token.start.tail = 1'b1;
      late.token.start.tail_start = own ? 13'(next_seq[16:0] + b_start1) : 13'(first_abs);
    end

    // block list after the range
    late.token.entry1 = own ? '0 : entry1;
    if (b_extend && !b_extend_second) begin
      if (b_join) begin
        late.token.holes.count = 2'd1;
        late.token.holes.end1 = holes.end2;
        late.token.holes.start2 = '0;
        late.token.holes.end2 = '0;
        if (!own && entry1.kind == ENTRY_PARTIAL) begin
          late.token.entry1.flag = 1'b0;
        end
      end else begin
        late.token.holes.end1 = end_abs;
      end
    end else if (b_extend) begin
      late.token.holes.end2 = end_abs;
      late.token.end_second = 1'b1;
    end else if (b_join) begin
      if (b_first_block) begin
        late.token.holes.start1 = first_abs;
      end else begin
        late.token.holes.start2 = first_abs;
        late.token.end_second = 1'b1;
      end
    end else if (!b_one_block) begin
      late.token.holes.count = 2'd1;
      late.token.holes.start1 = first_abs;
      late.token.holes.end1 = end_abs;
    end else if (b_first_block) begin
      late.token.holes.count = 2'd2;
      late.token.holes.start1 = first_abs;
      late.token.holes.end1 = end_abs;
      late.token.holes.start2 = holes.start1;
      late.token.holes.end2 = holes.end1;
      if (entry1.kind == ENTRY_PARTIAL) begin
        late.token.entry1.flag = 1'b1;
      end
    end else begin
      late.token.holes.count = 2'd2;
      late.token.holes.start2 = first_abs;
      late.token.holes.end2 = end_abs;
      late.token.end_second = 1'b1;
    end
  end

endmodule
