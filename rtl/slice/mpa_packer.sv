// ULPDU packer and egress port

module mpa_packer
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,

  input  token_t [TOKEN_DEPTH-1:0] tokens,

  input  logic                     in_valid,
  input  packed_input_t            in,

  // egress port
  output logic                     out_valid,
  output logic [DATA_BITS-1:0]     out_data,
  output logic [DESC_BITS-1:0]     out_desc,
  input  logic                     out_credit,

  // stall sources, all registered
  output logic                     held_ready,
  output logic                     commit_hold,

  // events of the group, in order
  output logic                     event0_valid,
  output logic [EVENT_BITS-1:0]    event0_data,
  output logic                     event1_valid,
  output logic [EVENT_BITS-1:0]    event1_data,

  // range end for the write-back
  output logic                     commit_valid,
  output logic [TAG_BITS-1:0]      commit_tag,
  output stream_state_t            commit_state,
  output logic                     commit_drop,
  output logic                     commit_error,
  output logic                     commit_tail_done,
  output logic [31:0]              commit_tail_residue,
  output logic [12:0]              commit_tail_bytes
);

  token_t token;
  logic   advance;

  // egress credits
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic       credit_empty;

  assign token = tokens[in.tag];
  assign advance = enable && in_valid;

  // CRC verdict
  logic crc_good;

  assign crc_good = (in.crc_field == ~in.crc_state);

  // Keep the fill point also as a one-hot halfword select and a byte threshold, so
  // that the run's placement starts from flops rather than from a decoder.
  logic [BEAT_BYTES-1:0][7:0]  assembly;
  logic [6:0]                  fill;
  logic [BEAT_BYTES/2-1:0]     fill_select;
  logic [BEAT_BYTES-1:0]       fill_above;
  logic [11:0]                 beat_offset;

  // place the run at the fill point, wrapping past the beat's end
  logic [6:0]                        start;
  logic [BEAT_BYTES/2-1:0][15:0]     rotated;
  logic [RUN_BYTES/2-1:0][15:0]      run_halves;
  logic [BEAT_BYTES-1:0][7:0]        rotated_bytes;
  logic [7:0]                        total;
  logic                              full;
  logic [6:0]                        rest;
  logic [BEAT_BYTES-1:0][7:0]        merged;
  logic [BEAT_BYTES-1:0][7:0]        wrapped;
  logic [11:0]                       offset;

  logic [BEAT_BYTES/2-1:0]           start_select;
  logic [BEAT_BYTES-1:0]             start_above;

  assign start = in.fpdu_first ? 7'd0 : fill;
  assign start_select = in.fpdu_first ? (BEAT_BYTES / 2)'(1) : fill_select;
  assign start_above = in.fpdu_first ? '1 : fill_above;
  assign offset = in.fpdu_first ? in.run_offset : beat_offset;
  assign run_halves = in.run;

  always_comb begin
    for (int j = 0; j < BEAT_BYTES / 2; j++) begin
      rotated[j] = '0;
      for (int i = 0; i < RUN_BYTES / 2; i++) begin
        rotated[j] = rotated[j] | (run_halves[i] & {16{start_select[(j - i + BEAT_BYTES / 2) % (BEAT_BYTES / 2)]}});
      end
    end
  end

  assign rotated_bytes = rotated;
  assign total = {1'b0, start} + {3'd0, in.run_count};
  assign full = (total >= 8'd64);
  assign rest = full ? 7'(total - 8'd64) : 7'(total);

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (start_above[b]) begin
        merged[b] = (in.fpdu_first ? 8'd0 : assembly[b]) | rotated_bytes[b];
        wrapped[b] = 8'd0;
      end else begin
        merged[b] = in.fpdu_first ? 8'd0 : assembly[b];
        wrapped[b] = rotated_bytes[b];
      end
    end
  end

  // beats of this group
  logic        flush;
  logic        first_is_final;
  logic [1:0]  final_status;
  logic        final_wait;
  logic        error;

  assign error = in.error_marker || in.error_length;
  assign flush = (in.run_last || in.last) && (rest != 7'd0);
  assign first_is_final = !full || (in.run_last && rest == 7'd0);

  always_comb begin
    final_wait = 1'b0;
    if (!in.run_last) begin
      final_status = STATUS_NONE;
    end else if (in.crc_present && !in.tail) begin
      final_status = crc_good ? STATUS_GOOD : STATUS_BAD;
    end else if (in.last || in.tail) begin
      final_status = STATUS_EVENT;
    end else begin
      final_status = STATUS_EVENT;
      final_wait = 1'b1;
    end
  end

  // first beat and second beat
  logic                       first_beat;
  logic [BEAT_BYTES-1:0][7:0] first_data;
  logic [6:0]                 first_count;
  logic [11:0]                first_offset;
  logic                       first_last;
  logic [1:0]                 first_status;
  logic                       first_wait;
  logic                       second_beat;

  always_comb begin
    if (full) begin
      first_beat = 1'b1;
      first_data = merged;
      first_count = 7'd64;
      first_offset = offset;
      first_last = in.run_last && (rest == 7'd0);
      first_status = first_last ? final_status : STATUS_NONE;
      first_wait = first_last && final_wait;
    end else begin
      first_beat = flush;
      first_data = merged;
      first_count = rest;
      first_offset = offset;
      first_last = in.run_last;
      first_status = final_status;
      first_wait = final_wait;
    end
  end

  assign second_beat = full && flush;

  // held beat
  logic                       held_valid;
  logic                       held_wait;
  logic                       held_ready_next;
  logic [BEAT_BYTES-1:0][7:0] held_data;
  logic [DESC_BITS-1:0]       held_desc;
  logic                       release_held;
  logic [1:0]                 release_status;

  assign release_held = held_valid && !credit_empty && (!held_wait || advance);
  assign release_status = !held_wait ? held_desc[OUT_STATUS_LSB +: 2]
                          : (in.crc_present ? (crc_good ? STATUS_GOOD : STATUS_BAD) : STATUS_EVENT);

  // descriptors
  function automatic logic [DESC_BITS-1:0] descriptor(input logic [10:0] conn,
      input logic [31:0] fpdu_seq, input logic [11:0] beat_start, input logic [6:0] bytes,
      input logic last, input logic [1:0] status);
    logic [DESC_BITS-1:0] value;
    value = '0;
    value[OUT_CONN_LSB +: 11] = conn;
    value[OUT_FPDU_SEQ_LSB +: 32] = fpdu_seq;
    value[OUT_OFFSET_LSB +: 12] = beat_start;
    value[OUT_COUNT_LSB +: 6] = 6'(bytes - 7'd1);
    value[OUT_LAST_BIT] = last;
    value[OUT_STATUS_LSB +: 2] = status;
    return value;
  endfunction

  logic                       send_early;
  logic [BEAT_BYTES-1:0][7:0] send_data;
  logic [DESC_BITS-1:0]       send_desc;
  logic                       keep;
  logic [BEAT_BYTES-1:0][7:0] keep_data;
  logic [DESC_BITS-1:0]       keep_desc;
  logic                       keep_wait;

  // Spend a credit in the cycle that it arrives. A beat that waits for one is sent
  // when it comes, and the data goes to the port either way.
  logic late_ready;

  assign late_ready = credit_empty && ((held_valid && !held_wait)
                      || (advance && first_beat && !first_wait && !held_valid));

  always_comb begin
    send_early = release_held;
    if (held_valid) begin
      send_data = held_data;
      send_desc = held_desc;
      send_desc[OUT_STATUS_LSB +: 2] = release_status;
    end else begin
      send_data = first_data;
      send_desc = descriptor(token.conn, in.header_seq, first_offset, first_count,
                             first_last, first_status);
    end
    keep = 1'b0;
    keep_data = wrapped;
    keep_desc = descriptor(token.conn, in.header_seq, offset + 12'd64, rest, in.run_last, final_status);
    keep_wait = final_wait;
    if (advance && first_beat) begin
      if (first_wait) begin
        keep = 1'b1;
        keep_data = first_data;
        keep_desc = descriptor(token.conn, in.header_seq, first_offset, first_count,
                               first_last, first_status);
        keep_wait = 1'b1;
      end else if (held_valid || credit_empty) begin
        keep = 1'b1;
        keep_data = first_data;
        keep_desc = descriptor(token.conn, in.header_seq, first_offset, first_count,
                               first_last, first_status);
        keep_wait = 1'b0;
      end else begin
        send_early = 1'b1;
        keep = second_beat;
      end
    end
  end

  // next FPDU's first bytes, at the start of a beat
  logic [BEAT_BYTES-1:0][7:0] second_assembly;

  always_comb begin
    second_assembly = '0;
    for (int b = 0; b < RUN_BYTES; b++) begin
      second_assembly[b] = in.second_run[b];
    end
  end

  // packer state, restarted by the start of the next FPDU
  logic [6:0] fill_next;

  always_comb begin
    if (in.second) begin
      fill_next = 7'(in.second_run_count);
    end else if ((first_is_final && flush) || second_beat) begin
      fill_next = 7'd0;
    end else begin
      fill_next = rest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      fill_select <= (BEAT_BYTES / 2)'(1);
      fill_above <= '1;
      beat_offset <= '0;
      held_valid <= 1'b0;
      held_wait <= 1'b0;
    end else begin
      if (advance) begin
        fill <= fill_next;
        for (int j = 0; j < BEAT_BYTES / 2; j++) begin
          fill_select[j] <= (fill_next[5:1] == 5'(j));
        end
        for (int b = 0; b < BEAT_BYTES; b++) begin
          fill_above[b] <= (7'(b) >= fill_next);
        end
        if (in.second) begin
          beat_offset <= '0;
        end else if (full) begin
          beat_offset <= offset + 12'd64;
        end else begin
          beat_offset <= offset;
        end
      end
      if (release_held) begin
        held_valid <= 1'b0;
        held_wait <= 1'b0;
      end
      if (keep) begin
        held_valid <= 1'b1;
        held_wait <= keep_wait;
      end
      if (late_ready && out_credit) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Stall the stream when the next group could find no place for its beats. A
  // group has the port, given a credit, and the held register once it is free,
  // and only a group from a fill above 48 bytes gives two beats. Registered, since
  // the stall reaches every stage.
  logic       held_next;
  logic       empty_next;
  logic [6:0] fill_after;
  logic       crowded_next;
  logic       ready_without_credit;
  logic       ready_with_credit;

  assign held_next = keep || (held_valid && !release_held);
  assign empty_next = (credits_next == 4'd0);
  assign fill_after = advance ? fill_next : fill;
  assign crowded_next = (fill_after > 7'(BEAT_BYTES - RUN_BYTES));
  assign ready_without_credit = (held_next && empty_next) || (crowded_next && (held_next || empty_next));
  assign ready_with_credit = late_ready ? crowded_next : (crowded_next && held_next);

  // The credit input arrives late, so it only selects between results made without it.
  assign held_ready_next = out_credit ? ready_with_credit : ready_without_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ready <= 1'b0;
    end else begin
      held_ready <= held_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (in.second) begin
        assembly <= second_assembly;
      end else if (flush) begin
        assembly <= '0;
      end else if (full) begin
        assembly <= wrapped;
      end else begin
        assembly <= merged;
      end
    end
    if (keep) begin
      held_data <= keep_data;
      held_desc <= keep_desc;
    end
  end

  // egress register and credits, each without a credit this cycle and with one
  logic [3:0] credits_with_credit;

  assign credits_next = credits - {3'd0, send_early};
  assign credits_with_credit = late_ready ? credits : credits + 4'd1 - {3'd0, send_early};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credits <= 4'(EGRESS_CREDITS);
      credit_empty <= 1'b0;
    end else begin
      out_valid <= out_credit ? (send_early || late_ready) : send_early;
      credits <= out_credit ? credits_with_credit : credits_next;
      credit_empty <= out_credit ? late_ready : empty_next;
    end
  end

  // Load the port's data every cycle. out_valid qualifies it, and the load then waits
  // for no stall, which reaches every stage.
  always_ff @(posedge clk) begin
    out_data <= send_data;
    out_desc <= send_desc;
  end

  // events
  function automatic logic [EVENT_BITS-1:0] event_word(input logic [10:0] conn,
      input logic [3:0] code, input logic [16:0] info);
    return {info, code, conn};
  endfunction

  logic tail_done;
  logic [31:0] tail_residue;
  logic [12:0] tail_bytes;
  logic group_tail;

  assign group_tail = in.crc_present && in.tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event0_valid <= 1'b0;
      event1_valid <= 1'b0;
      commit_valid <= 1'b0;
      commit_hold <= 1'b0;
      tail_done <= 1'b0;
    end else if (enable) begin
      commit_hold <= advance && in.last && token.accept && !in.drop && !error
                     && (token.fold || ((token.join_next || token.merge) && in.state.remaining != 11'd0));
      event0_valid <= advance && (in.drop || (in.crc_present && !in.tail && !in.verdict_on_beat));
      event1_valid <= advance && !in.drop && (error || (in.last && token.trimmed && !token.fold));
      commit_valid <= advance && in.last;
      if (advance) begin
        tail_done <= in.first ? group_tail : (tail_done || group_tail);
      end
    end else begin
      event0_valid <= 1'b0;
      event1_valid <= 1'b0;
      commit_valid <= 1'b0;
      commit_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      event0_data <= in.drop ? event_word(token.conn, in.drop_code, token.event_seq)
                     : event_word(token.conn, crc_good ? EVT_FPDU_GOOD : EVT_FPDU_BAD,
                                  in.header_seq[16:0]);
      event1_data <= error ? event_word(token.conn, in.error_marker ? EVT_CONN_ERROR_MARKER
                                        : EVT_CONN_ERROR_LENGTH, in.error_seq)
                     : event_word(token.conn, EVT_TRIMMED, token.trim_seq);
      commit_tag <= in.tag;
      commit_state <= in.state;
      commit_drop <= in.drop;
      commit_error <= error;
      if (group_tail) begin
        tail_residue <= in.crc_state ^ in.crc_field ^ 32'hFFFF_FFFF;
        tail_bytes <= in.tail_bytes;
      end
    end
  end

  assign commit_tail_done = tail_done;
  assign commit_tail_residue = tail_residue;
  assign commit_tail_bytes = tail_bytes;

endmodule
