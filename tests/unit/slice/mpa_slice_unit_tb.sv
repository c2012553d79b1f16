// Slice smoke testbench

`timescale 1ns/1ps

module mpa_slice_unit_tb;

  import mpa_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // slice ports
  logic                  in_valid = 1'b0;
  logic [DATA_BITS-1:0]  in_data = '0;
  logic [DESC_BITS-1:0]  in_desc = '0;
  logic                  in_credit;
  logic                  out_valid;
  logic [DATA_BITS-1:0]  out_data;
  logic [DESC_BITS-1:0]  out_desc;
  logic                  out_credit = 1'b0;
  logic                  evt_valid;
  logic [EVENT_BITS-1:0] evt_data;
  logic                  evt_credit = 1'b0;
  logic                  reg_req_valid = 1'b0;
  logic [1:0]            reg_req_op = '0;
  logic [7:0]            reg_req_conn = '0;
  logic [40:0]           reg_req_wdata = '0;
  logic                  reg_rsp_valid;
  logic [41:0]           reg_rsp_rdata;
  logic [7:0]            scan_out;

  mpa_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_desc       (in_desc),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_desc      (out_desc),
    .out_credit    (out_credit),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_credit    (evt_credit),
    .reg_req_valid (reg_req_valid),
    .reg_req_op    (reg_req_op),
    .reg_req_conn  (reg_req_conn),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // cycle count and watchdog
  int unsigned cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ingress credits from the slice
  int credits = 0;
  logic credit_taken = 1'b0;

  always @(posedge clk) begin
    credits <= credits + (in_credit ? 1 : 0) - (credit_taken ? 1 : 0);
  end

  // return egress and event credits, one every credit_gap cycles
  int credit_gap = 1;
  int out_owed = 0;
  int evt_owed = 0;
  int credit_timer = 0;

  always @(posedge clk) begin
    bit give;
    give = (credit_timer + 1 >= credit_gap);
    credit_timer <= give ? 0 : credit_timer + 1;
    out_credit <= give && (out_owed > 0);
    evt_credit <= give && (evt_owed > 0);
    out_owed <= out_owed + (out_valid ? 1 : 0) - ((give && out_owed > 0) ? 1 : 0);
    evt_owed <= evt_owed + (evt_valid ? 1 : 0) - ((give && evt_owed > 0) ? 1 : 0);
  end

  // constructed stream of one connection, offsets from its set-up sequence
  localparam int STREAM_BYTES = 65536;
  localparam int MAX_FPDUS = 512;

  byte unsigned stream [STREAM_BYTES];
  int          stream_length;
  int unsigned stream_base;
  int          stream_phase;
  int          fpdu_count;
  int          fpdu_header [MAX_FPDUS];
  int          fpdu_length [MAX_FPDUS];
  int          fpdu_crc_at [MAX_FPDUS];
  int          fpdu_end [MAX_FPDUS];
  int          fpdu_ulpdu_first [MAX_FPDUS];
  int          fpdu_ulpdu_last [MAX_FPDUS];
  bit          fpdu_verdict [int][MAX_FPDUS];
  bit          fpdu_bad [MAX_FPDUS];
  int          ulpdu_at [MAX_FPDUS][4096];

  function automatic bit [31:0] crc32c_update(bit [31:0] crc, byte unsigned value);
    crc = crc ^ 32'(value);
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic bit marker_place(int offset);
    return ((int'(stream_base) + offset - stream_phase) & 511) == 0;
  endfunction

  int build_header;
  bit build_in_fpdu;

  // append one byte, inserting the markers that fall before it
  function automatic void put(byte unsigned value);
    if (marker_place(stream_length)) begin
      int pointer;
      pointer = build_in_fpdu ? (stream_length - build_header) : 0;
      stream[stream_length] = 8'd0;
      stream[stream_length + 1] = 8'd0;
      stream[stream_length + 2] = 8'(pointer >> 8);
      stream[stream_length + 3] = 8'(pointer);
      stream_length += 4;
    end
    stream[stream_length] = value;
    stream_length += 1;
  endfunction

  // build FPDUs of the given ULPDU lengths from a header at the base
  function automatic void build(int unsigned base, int phase, int lengths[$], int corrupt = -1);
    stream_base = base;
    stream_phase = phase;
    stream_length = 0;
    fpdu_count = 0;
    fpdu_verdict.delete();
    build_in_fpdu = 1'b0;
    foreach (lengths[f]) begin
      int length;
      bit [31:0] crc;
      length = lengths[f];
      build_in_fpdu = 1'b0;
      if (marker_place(stream_length)) begin
        put(8'h00);
        stream_length -= 1;
      end
      build_header = stream_length;
      build_in_fpdu = 1'b1;
      fpdu_header[f] = stream_length;
      fpdu_length[f] = length;
      put(8'(length >> 8));
      put(8'(length));
      for (int i = 0; i < length; i++) begin
        put(8'((f * 37 + i * 11 + 5) & 255));
        ulpdu_at[f][i] = stream_length - 1;
      end
      while (((stream_length - build_header) & 3) != 0 || marker_place(stream_length)) begin
        if (marker_place(stream_length) && ((stream_length - build_header) & 3) == 0) begin
          break;
        end
        put(8'h00);
      end
      if (marker_place(stream_length)) begin
        put(8'h00);
        stream_length -= 1;
      end
      fpdu_crc_at[f] = stream_length;
      crc = 32'hFFFF_FFFF;
      for (int i = fpdu_header[f]; i < stream_length; i++) begin
        crc = crc32c_update(crc, stream[i]);
      end
      crc = ~crc;
      if (f == corrupt) begin
        crc = crc ^ 32'h0000_0100;
      end
      fpdu_bad[f] = (f == corrupt);

      // send the CRC field least significant byte first
      put(8'(crc));
      put(8'(crc >> 8));
      put(8'(crc >> 16));
      put(8'(crc >> 24));
      fpdu_end[f] = stream_length;
      fpdu_ulpdu_first[f] = ulpdu_at[f][0];
      fpdu_ulpdu_last[f] = ulpdu_at[f][length - 1];
      build_in_fpdu = 1'b0;
      fpdu_count += 1;
    end
  endfunction

  // expected beats and events
  typedef struct {
    bit [DATA_BITS-1:0] data;
    bit [DESC_BITS-1:0] desc;
  } beat_t;

  beat_t         expected_beats [$];
  bit [31:0]     expected_events [$];

  function automatic void expect_event(int conn, bit [3:0] code, int unsigned info);
    expected_events.push_back({17'(info), code, 11'(conn)});
  endfunction

  // Expect the beats and verdicts of an accepted range [first, last) of the stream. A tail
  // fragment's verdict waits for its fold.
  function automatic void expect_range(int conn, int first, int last, int tail_fpdu = -1);
    for (int f = 0; f < fpdu_count; f++) begin
      int low;
      int high;
      low = -1;
      high = -1;
      for (int i = 0; i < fpdu_length[f]; i++) begin
        if (ulpdu_at[f][i] >= first && ulpdu_at[f][i] < last) begin
          if (low < 0) low = i;
          high = i;
        end
      end
      if (low >= 0) begin
        bit crc_here;
        crc_here = (fpdu_crc_at[f] >= first) && (fpdu_crc_at[f] + 4 <= last) && (f != tail_fpdu)
                   && (fpdu_header[f] >= first || ulpdu_at[f][low] != first || f == 0 || 1);
        for (int b = low; b <= high; b += 64) begin
          beat_t beat;
          int bytes;
          bit last_beat;
          bytes = (high - b + 1 > 64) ? 64 : high - b + 1;
          last_beat = (b + bytes - 1 == fpdu_length[f] - 1);
          beat.data = '0;
          for (int i = 0; i < bytes; i++) begin
            beat.data[8 * i +: 8] = stream[ulpdu_at[f][b + i]];
          end
          beat.desc = '0;
          beat.desc[OUT_CONN_LSB +: 11] = 11'(conn);
          beat.desc[OUT_FPDU_SEQ_LSB +: 32] = stream_base + 32'(fpdu_header[f]);
          beat.desc[OUT_OFFSET_LSB +: 12] = 12'(b);
          beat.desc[OUT_COUNT_LSB +: 6] = 6'(bytes - 1);
          beat.desc[OUT_LAST_BIT] = last_beat;
          if (last_beat) begin
            if (crc_here) begin
              beat.desc[OUT_STATUS_LSB +: 2] = fpdu_bad[f] ? STATUS_BAD : STATUS_GOOD;
              fpdu_verdict[conn][f] = 1'b1;
            end else begin
              beat.desc[OUT_STATUS_LSB +: 2] = STATUS_EVENT;
            end
          end
          expected_beats.push_back(beat);
        end
      end
      if (!fpdu_verdict[conn][f] && f != tail_fpdu && fpdu_crc_at[f] >= first && fpdu_crc_at[f] + 4 <= last) begin
        expect_event(conn, fpdu_bad[f] ? EVT_FPDU_BAD : EVT_FPDU_GOOD, stream_base + 32'(fpdu_header[f]));
        fpdu_verdict[conn][f] = 1'b1;
      end
    end
  endfunction

  // send a segment of the stream
  int first_accept_cycle;

  task automatic send(int conn, int first, int length, bit stall = 1'b0);
    int beats;
    beats = (length + 63) / 64;
    for (int k = 0; k < beats; k++) begin
      int count;
      count = (length - 64 * k > 64) ? 64 : length - 64 * k;
      @(negedge clk);
      while (credits <= 0) begin
        in_valid = 1'b0;
        credit_taken = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      credit_taken = 1'b1;
      for (int i = 0; i < 64; i++) begin
        in_data[8 * i +: 8] = (i < count) ? stream[first + 64 * k + i] : 8'h00;
      end
      in_desc = '0;
      in_desc[IN_CONN_LSB +: 11] = 11'(conn);
      in_desc[IN_SEQ_LSB +: 32] = stream_base + 32'(first + 64 * k);
      in_desc[IN_COUNT_LSB +: 6] = 6'(count - 1);
      in_desc[IN_FIRST_BIT] = (k == 0);
      in_desc[IN_LAST_BIT] = (k == beats - 1);
      in_desc[IN_SEGLEN_LSB +: 13] = 13'(length);
      if (k == 0) begin
        first_accept_cycle = cycle;
      end
      if (stall) begin
        @(negedge clk);
        in_valid = 1'b0;
        credit_taken = 1'b0;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    credit_taken = 1'b0;
  endtask

  // register requests
  task automatic register_op(int op, int row, int unsigned next, int phase, output bit [41:0] result);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_op = 2'(op);
    reg_req_conn = 8'(row);
    reg_req_wdata = {9'(phase), next};
    @(negedge clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    result = reg_rsp_rdata;
  endtask

  task automatic setup(int conn, int unsigned next, int phase);
    bit [41:0] result;
    register_op(1, conn >> 3, next, phase, result);
  endtask

  // check outputs as they leave
  int first_out_cycle = -1;
  int last_out_cycle = 0;
  int beats_seen = 0;
  int events_seen = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      beats_seen <= beats_seen + 1;
      if (first_out_cycle < 0) first_out_cycle = cycle;
      last_out_cycle = cycle;
      if (expected_beats.size() == 0) begin
        $display("ERROR cycle %0d: unexpected beat desc %h", cycle, out_desc);
        errors++;
      end else begin
        beat_t want;
        want = expected_beats.pop_front();
        if (want.desc !== out_desc || want.data !== out_data) begin
          $display("ERROR cycle %0d: beat desc %h want %h", cycle, out_desc, want.desc);
          if (want.data !== out_data) $display("  data %h\n  want %h", out_data, want.data);
          errors++;
        end
      end
    end
    if (evt_valid) begin
      events_seen <= events_seen + 1;
      if (expected_events.size() == 0) begin
        $display("ERROR cycle %0d: unexpected event %h (code %0d)", cycle, evt_data, evt_data[14:11]);
        errors++;
      end else begin
        bit [31:0] want;
        want = expected_events.pop_front();
        if (want !== evt_data) begin
          $display("ERROR cycle %0d: event %h (code %0d) want %h (code %0d)", cycle, evt_data,
                   evt_data[14:11], want, want[14:11]);
          errors++;
        end
      end
    end
  end

  task automatic drain(string name);
    int quiet;
    int seen;
    quiet = 0;
    seen = beats_seen + events_seen;
    while (quiet < 400 && (expected_beats.size() != 0 || expected_events.size() != 0 || quiet < 60)) begin
      @(posedge clk);
      quiet = (beats_seen + events_seen != seen) ? 0 : quiet + 1;
      seen = beats_seen + events_seen;
    end
    if (expected_beats.size() != 0 || expected_events.size() != 0) begin
      $display("ERROR %s: %0d beats and %0d events missing", name, expected_beats.size(),
               expected_events.size());
      errors++;
      expected_beats.delete();
      expected_events.delete();
    end
    $display("test %s done at cycle %0d, errors so far %0d", name, cycle, errors);
  endtask

  // tests
  initial begin
    int lengths[$];
    bit [41:0] result;
    int conn;
    int offset;

    $display("slice smoke test, %0d bytes per cycle", DATAPATH_BYTES);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // a set-up during the clear waits for it and then holds
    begin
      int early_conn;
      int released;
      early_conn = 8 * 200 + 5;
      lengths = '{60};
      build(32'h0900_0000, 8, lengths);
      released = cycle;
      repeat (30) @(posedge clk);
      setup(early_conn, stream_base, stream_phase);
      if (cycle - released < 256) begin
        $display("ERROR set-up answered %0d cycles after reset, before the clear ended", cycle - released);
        errors++;
      end
      while (credits < INGRESS_CREDITS) @(posedge clk);
      $display("clear done and %0d credits at cycle %0d", credits, cycle);
      expect_range(early_conn, 0, stream_length);
      send(early_conn, 0, stream_length);
      drain("setup_during_clear");
    end

    // first beat of a whole 64 bytes, into an idle slice
    begin
      int saved_length;
      int full_conn;
      full_conn = 8 * 20 + 5;
      lengths = '{400};
      build(32'h1100_0000, 44, lengths);
      setup(full_conn, stream_base, stream_phase);
      expect_range(full_conn, 0, 128);
      first_out_cycle = -1;
      send(full_conn, 0, 128);
      drain("full_first_beat");
      $display("FIGURE slice_full_beat_cycles %0d", first_out_cycle - first_accept_cycle);
    end

    // in-order single beat into an idle slice
    conn = 8 * 3 + 5;
    lengths = '{40, 100, 1000, 14, 300, 2000, 14, 14, 500};
    build(32'h1000_0100, 44, lengths);
    setup(conn, stream_base, stream_phase);
    expect_range(conn, 0, 64);
    first_out_cycle = -1;
    send(conn, 0, 64);
    drain("single_beat");
    $display("FIGURE slice_first_beat_cycles %0d", first_out_cycle - first_accept_cycle);

    // in-order segments back to back
    offset = 64;
    while (offset < stream_length) begin
      int length;
      length = (stream_length - offset > 1460) ? 1460 : stream_length - offset;
      length = length & ~3;
      expect_range(conn, offset, offset + length);
      send(conn, offset, length);
      offset += length;
    end
    drain("in_order_stream");

    // old data and unknown connections
    expect_event(conn, EVT_DROP_DUPLICATE, stream_base + 100);
    send(conn, 100, 200);
    expect_event(conn + 8, EVT_DROP_NOT_SETUP, stream_base + 100);
    send(conn + 8, 100, 200);
    expect_event(conn, EVT_DROP_MISALIGNED, stream_base + 102);
    send(conn, 102, 200);
    drain("drops");

    // read back the context
    register_op(3, conn >> 3, 0, 0, result);
    if (result[31:0] != stream_base + 32'(offset) || !result[41]) begin
      $display("ERROR read back %h", result);
      errors++;
    end
    drain("read_back");

    // tail fragment out of order, then the gap, folded
    conn = 8 * 7 + 2;
    lengths = '{100, 1000, 200};
    build(32'h2000_0000, 300, lengths);
    setup(conn, stream_base, stream_phase);
    begin
      int gap;
      int tail;
      gap = fpdu_header[1] + 200;
      tail = fpdu_header[1] + 600;
      expect_range(conn, 0, gap);
      send(conn, 0, gap);
      expect_range(conn, tail, fpdu_end[1], 1);
      send(conn, tail, fpdu_end[1] - tail);
      drain("tail_fragment");
      expect_range(conn, gap, tail, 1);
      expect_event(conn, EVT_FPDU_GOOD, stream_base + 32'(fpdu_header[1]));
      send(conn, gap, tail - gap);
      drain("tail_fold");
      expect_range(conn, fpdu_end[1], stream_length);
      send(conn, fpdu_end[1], stream_length - fpdu_end[1]);
      drain("after_fold");
    end

    // header located by its marker, a range that cannot be delineated, trimming
    conn = 8 * 9 + 1;
    lengths = '{900, 300, 700, 100};
    build(32'h3000_0000, 0, lengths);
    setup(conn, stream_base, stream_phase);
    expect_range(conn, fpdu_header[1], fpdu_header[2]);
    send(conn, fpdu_header[1], fpdu_header[2] - fpdu_header[1]);
    expect_event(conn, EVT_DROP_NOT_DELINEABLE, stream_base + 32'(fpdu_header[3]));
    send(conn, fpdu_header[3], stream_length - fpdu_header[3]);
    drain("marker_located");
    expect_range(conn, 0, fpdu_header[1]);
    expect_event(conn, EVT_TRIMMED, stream_base + 32'(fpdu_header[1]));
    send(conn, 0, fpdu_header[2] + 100);
    drain("merge_trimmed");
    expect_range(conn, fpdu_header[2], stream_length);
    send(conn, fpdu_header[2], stream_length - fpdu_header[2]);
    drain("after_merge");
    register_op(3, conn >> 3, 0, 0, result);
    if (result[31:0] != stream_base + 32'(stream_length)) begin
      $display("ERROR next sequence %h want %h", result[31:0], stream_base + 32'(stream_length));
      errors++;
    end

    // two blocks, a third, a trailing partial and the pending row
    conn = 8 * 11 + 6;
    lengths = '{600, 600, 600, 600, 600, 600, 600, 600};
    build(32'h4000_0010, 100, lengths);
    setup(conn, stream_base, stream_phase);
    expect_range(conn, 0, 300);
    send(conn, 0, 300);
    expect_range(conn, fpdu_header[2], fpdu_header[3]);
    send(conn, fpdu_header[2], fpdu_header[3] - fpdu_header[2]);
    expect_range(conn, fpdu_header[4], fpdu_header[5]);
    send(conn, fpdu_header[4], fpdu_header[5] - fpdu_header[4]);
    expect_event(conn, EVT_DROP_THIRD_HOLE, stream_base + 32'(fpdu_header[6]));
    send(conn, fpdu_header[6], fpdu_header[7] - fpdu_header[6]);
    expect_event(conn, EVT_DROP_NOT_DELINEABLE, stream_base + 32'(fpdu_header[1] + 8));
    send(conn, fpdu_header[1] + 8, fpdu_header[2] - fpdu_header[1] - 8);
    expect_range(conn, fpdu_header[1], fpdu_header[2]);
    send(conn, fpdu_header[1], fpdu_header[2] - fpdu_header[1]);
    expect_range(conn, fpdu_header[5], fpdu_header[5] + 300);
    send(conn, fpdu_header[5], 300);
    expect_event(conn, EVT_DROP_THIRD_HOLE, stream_base + 400);
    send(conn, 400, 100);
    expect_event(conn, EVT_DROP_PENDING_FULL, stream_base + 400);
    send(conn, 400, fpdu_header[1] - 400);
    expect_event(conn, EVT_DROP_DUPLICATE, stream_base + 32'(fpdu_header[2] + 40));
    send(conn, fpdu_header[2] + 40, 200);
    drain("blocks");
    expect_range(conn, 300, fpdu_header[1]);
    send(conn, 300, fpdu_header[1] - 300);
    expect_range(conn, fpdu_header[3], fpdu_header[4]);
    send(conn, fpdu_header[3], fpdu_header[4] - fpdu_header[3]);
    expect_range(conn, fpdu_header[5] + 300, stream_length);
    send(conn, fpdu_header[5] + 300, stream_length - fpdu_header[5] - 300);
    drain("blocks_merged");

    // a back-pointer that disagrees ends the connection
    conn = 8 * 13 + 4;
    lengths = '{1000, 1000};
    build(32'h5000_0000, 200, lengths);
    begin
      int marker;
      marker = 0;
      while (!marker_place(marker) || marker < 700) marker += 4;
      stream[marker + 3] = stream[marker + 3] ^ 8'h10;
      setup(conn, stream_base, stream_phase);
      expect_range(conn, 0, marker);
      expect_event(conn, EVT_CONN_ERROR_MARKER, stream_base + 32'(marker));
      send(conn, 0, 1200);
      expect_event(conn, EVT_DROP_NOT_SETUP, stream_base + 1200);
      send(conn, 1200, 400);
      drain("marker_error");
    end

    // an illegal length ends the connection at its header
    conn = 8 * 14 + 4;
    lengths = '{100, 100, 100};
    build(32'h6000_0000, 200, lengths);
    stream[fpdu_header[1]] = 8'h20;
    setup(conn, stream_base, stream_phase);
    expect_range(conn, 0, fpdu_header[1]);
    expect_event(conn, EVT_CONN_ERROR_LENGTH, stream_base + 32'(fpdu_header[1]));
    send(conn, 0, stream_length);
    drain("length_error");

    // short segments of one connection back to back
    conn = 8 * 15 + 1;
    lengths.delete();
    for (int i = 0; i < 40; i++) lengths.push_back(58);
    build(32'h7000_0000, 0, lengths);
    setup(conn, stream_base, stream_phase);
    begin
      int start_cycle;
      int segment_start;
      segment_start = 0;
      start_cycle = cycle;
      for (int f = 0; f < fpdu_count; f++) begin
        expect_range(conn, segment_start, fpdu_end[f]);
        send(conn, segment_start, fpdu_end[f] - segment_start);
        segment_start = fpdu_end[f];
      end
      drain("back_to_back");
      $display("FIGURE slice_one_connection_bytes_per_cycle %0d.%02d", stream_length / (last_out_cycle - start_cycle),
               (100 * stream_length / (last_out_cycle - start_cycle)) % 100);
    end

    // a tail that grows in two pieces, folded when the gap closes
    conn = 8 * 21 + 2;
    lengths = '{100, 1000, 200};
    build(32'h2100_0000, 300, lengths, 1);
    setup(conn, stream_base, stream_phase);
    begin
      int gap;
      int tail;
      int piece;
      gap = fpdu_header[1] + 200;
      tail = fpdu_header[1] + 400;
      piece = fpdu_header[1] + 700;
      expect_range(conn, 0, gap);
      send(conn, 0, gap);
      expect_range(conn, tail, piece, 1);
      send(conn, tail, piece - tail);
      expect_range(conn, piece, fpdu_end[1], 1);
      send(conn, piece, fpdu_end[1] - piece);
      expect_range(conn, gap, tail, 1);
      expect_event(conn, EVT_FPDU_BAD, stream_base + 32'(fpdu_header[1]));
      send(conn, gap, tail - gap);
      expect_range(conn, fpdu_end[1], stream_length);
      send(conn, fpdu_end[1], stream_length - fpdu_end[1]);
      drain("tail_in_two_pieces");
    end

    // an unfinished tail folded into the running CRC, then finished in order
    conn = 8 * 22 + 2;
    lengths = '{100, 1000, 200};
    build(32'h2200_0000, 300, lengths, 1);
    setup(conn, stream_base, stream_phase);
    begin
      int gap;
      int tail;
      int piece;
      gap = fpdu_header[1] + 200;
      tail = fpdu_header[1] + 400;
      piece = fpdu_header[1] + 700;
      expect_range(conn, 0, gap);
      send(conn, 0, gap);
      expect_range(conn, tail, piece, 1);
      send(conn, tail, piece - tail);
      expect_range(conn, gap, tail, 1);
      send(conn, gap, tail - gap);
      expect_range(conn, piece, stream_length);
      send(conn, piece, stream_length - piece);
      drain("unfinished_tail");
    end

    // a duplicate in a chain after a bad back-pointer is a connection not set up
    conn = 8 * 23 + 4;
    lengths = '{1000, 1000};
    build(32'h2300_0000, 200, lengths);
    begin
      int marker;
      marker = 0;
      while (!marker_place(marker) || marker < 700) marker += 4;
      stream[marker + 3] = stream[marker + 3] ^ 8'h10;
      setup(conn, stream_base, stream_phase);
      expect_range(conn, 0, marker);
      expect_event(conn, EVT_CONN_ERROR_MARKER, stream_base + 32'(marker));
      send(conn, 0, 1200);
      expect_event(conn, EVT_DROP_NOT_SETUP, stream_base);
      send(conn, 0, 200);
      drain("error_chain");
      register_op(3, conn >> 3, 0, 0, result);
      if (result[41]) begin
        $display("ERROR context valid after a connection error");
        errors++;
      end
    end

    // A retransmission past received data is trimmed at it, and the window, tear-down
    conn = 8 * 26 + 3;
    lengths = '{200, 1400, 300};
    build(32'h2600_0000, 40, lengths);
    setup(conn, stream_base, stream_phase);
    begin
      int tail;
      expect_range(conn, 0, fpdu_header[1] + 200);
      send(conn, 0, fpdu_header[1] + 200);
      tail = fpdu_header[1] + 1200;
      expect_event(conn, EVT_DROP_PENDING_FULL, stream_base + 32'(tail));
      send(conn, tail, stream_length - tail);
      expect_range(conn, tail, fpdu_end[1], 1);
      send(conn, tail, fpdu_end[1] - tail);
      expect_range(conn, fpdu_header[1] + 200, tail, 1);
      expect_event(conn, EVT_FPDU_GOOD, stream_base + 32'(fpdu_header[1]));
      send(conn, fpdu_header[1] + 200, tail + 100 - fpdu_header[1] - 200);
      expect_range(conn, fpdu_end[1], stream_length);
      send(conn, fpdu_end[1] - 8, stream_length - fpdu_end[1] + 8);
      expect_event(conn, EVT_DROP_WINDOW, stream_base + 32'(stream_length) + 32'd70000);
      stream_base = stream_base + 32'd70000;
      send(conn, stream_length, 100);
      stream_base = stream_base - 32'd70000;
      drain("trim_and_window");
      register_op(2, conn >> 3, 0, 0, result);
      expect_event(conn, EVT_DROP_NOT_SETUP, stream_base + 32'(stream_length));
      send(conn, stream_length, 40);
      drain("tear_down");
      register_op(3, conn >> 3, 0, 0, result);
      if (result[41]) begin
        $display("ERROR context still valid after tear-down");
        errors++;
      end
    end

    // a range that extends block 1 up to block 2 joins them
    conn = 8 * 27 + 6;
    lengths = '{600, 600, 600, 600, 600, 600};
    build(32'h2700_0010, 100, lengths);
    setup(conn, stream_base, stream_phase);
    expect_range(conn, fpdu_header[1], fpdu_header[2]);
    send(conn, fpdu_header[1], fpdu_header[2] - fpdu_header[1]);
    expect_range(conn, fpdu_header[3], fpdu_header[4]);
    send(conn, fpdu_header[3], fpdu_header[4] - fpdu_header[3]);
    expect_range(conn, fpdu_header[2], fpdu_header[3]);
    send(conn, fpdu_header[2] - 40, fpdu_header[3] - fpdu_header[2] + 80);
    expect_event(conn, EVT_DROP_DUPLICATE, stream_base + 32'(fpdu_header[2]));
    send(conn, fpdu_header[2], 400);
    expect_range(conn, 0, fpdu_header[1]);
    send(conn, 0, fpdu_header[1]);
    expect_range(conn, fpdu_header[4], stream_length);
    send(conn, fpdu_header[4], stream_length - fpdu_header[4]);
    drain("join_blocks");
    register_op(3, conn >> 3, 0, 0, result);
    if (result[31:0] != stream_base + 32'(stream_length)) begin
      $display("ERROR next sequence %h want %h after the join", result[31:0], stream_base + 32'(stream_length));
      errors++;
    end

    // two connections interleaved segment by segment
    begin
      int first_conn;
      int second_conn;
      first_conn = 8 * 28 + 1;
      second_conn = 8 * 29 + 1;
      lengths = '{300, 14, 700, 100, 1200, 40, 500};
      build(32'h2800_0000, 60, lengths);
      setup(first_conn, stream_base, stream_phase);
      setup(second_conn, stream_base, stream_phase);
      offset = 0;
      while (offset < stream_length) begin
        int length;
        length = (stream_length - offset > 200) ? 200 : stream_length - offset;
        expect_range(first_conn, offset, offset + length);
        send(first_conn, offset, length);
        expect_range(second_conn, offset, offset + length);
        send(second_conn, offset, length);
        if (offset + length < stream_length) begin
          int next_length;
          next_length = (stream_length - offset - length > 120) ? 120 : stream_length - offset - length;
          expect_range(first_conn, offset + length, offset + length + next_length);
          send(first_conn, offset + length, next_length);
          length += next_length;
          expect_range(second_conn, offset + length - next_length, offset + length);
          send(second_conn, offset + length - next_length, next_length);
        end
        offset += length;
      end
      drain("interleaved");
    end

    // slow egress and event credits
    conn = 8 * 24 + 1;
    lengths = '{14, 14, 14, 14, 300, 14, 14, 14, 900, 14, 14};
    build(32'h2400_0000, 100, lengths);
    setup(conn, stream_base, stream_phase);
    credit_gap = 13;
    offset = 0;
    while (offset < stream_length) begin
      int length;
      length = (stream_length - offset > 100) ? 100 : stream_length - offset;
      expect_range(conn, offset, offset + length);
      send(conn, offset, length);
      offset += length;
    end
    drain("slow_credits");
    credit_gap = 1;

    // a stream of the smallest FPDUs
    conn = 8 * 25 + 1;
    lengths.delete();
    for (int i = 0; i < 150; i++) lengths.push_back(14);
    build(32'h2500_0000, 0, lengths);
    setup(conn, stream_base, stream_phase);
    begin
      int start_cycle;
      start_cycle = cycle;
      offset = 0;
      while (offset < stream_length) begin
        int length;
        length = (stream_length - offset > 1460) ? 1460 : stream_length - offset;
        expect_range(conn, offset, offset + length);
        send(conn, offset, length);
        offset += length;
      end
      drain("smallest_fpdus");
      $display("FIGURE slice_smallest_fpdu_bytes_per_cycle %0d.%02d", stream_length / (last_out_cycle - start_cycle),
               (100 * stream_length / (last_out_cycle - start_cycle)) % 100);
    end

    // random FPDU lengths, phases and in-order segment boundaries
    for (int round = 0; round < 12; round++) begin
      int unsigned base;
      int phase;
      conn = 8 * (40 + round) + (round % 8);
      lengths.delete();
      while (lengths.size() < 40) begin
        lengths.push_back((round % 3 == 0) ? 14 + $urandom_range(0, 40) : 14 + $urandom_range(0, 1400));
      end
      phase = 4 * $urandom_range(0, 127) + $urandom_range(0, 3);
      base = $urandom;
      base = base - ((base - phase) & 3);
      build(base, phase, lengths, (round % 4 == 1) ? 3 : -1);
      while (stream_length > 60000) begin
        lengths.pop_back();
        build(base, phase, lengths, (round % 4 == 1) ? 3 : -1);
      end
      setup(conn, stream_base, stream_phase);
      credit_gap = (round % 5 == 4) ? 7 : 1;
      offset = 0;
      while (offset < stream_length) begin
        int length;
        length = 4 * $urandom_range(1, (round % 2 == 0) ? 365 : 40);
        if (length > stream_length - offset) length = stream_length - offset;
        expect_range(conn, offset, offset + length);
        send(conn, offset, length);
        offset += length;
      end
      drain($sformatf("random_in_order_%0d", round));
    end
    credit_gap = 1;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
