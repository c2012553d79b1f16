// CRC32c unit testbench

module mpa_crc32c_unit_tb;

  import mpa_crc32c_pkg::*;

  localparam int MAX_RECORDS = 4096;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  int checks = 0;

  always #0.5 clk = ~clk;

  // step units, one per width
  logic [31:0] step_state_in [2:4];
  logic [127:0] step_data [2:4];
  logic [2:0] step_words [2:4];
  logic [31:0] step_state_out [2:4];

  for (genvar width = 2; width <= 4; width++) begin : g_step
    mpa_crc32c_step #(.WORDS(width)) u_step (
      .state_in  (step_state_in[width]),
      .data      (step_data[width][32*width-1:0]),
      .words     (step_words[width][$clog2(width+1)-1:0]),
      .state_out (step_state_out[width])
    );
  end

  // fold unit
  logic fold_start = 1'b0;
  logic [31:0] fold_head = '0;
  logic [31:0] fold_tail = '0;
  logic [12:0] fold_bytes = 13'd4;
  logic fold_busy;
  logic fold_done;
  logic [31:0] fold_result;

  mpa_crc32c_fold u_fold (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (fold_start),
    .head_state   (fold_head),
    .tail_state   (fold_tail),
    .tail_bytes   (fold_bytes),
    .busy         (fold_busy),
    .done         (fold_done),
    .result_state (fold_result)
  );

  // multiply unit
  logic [31:0] multiply_left;
  logic [31:0] multiply_right;
  logic [31:0] multiply_addend;
  logic [31:0] multiply_product;

  mpa_crc32c_multiply u_multiply (
    .multiplicand (multiply_left),
    .multiplier   (multiply_right),
    .addend       (multiply_addend),
    .product      (multiply_product)
  );

  // expected values
  logic [211:0] step_vectors [MAX_RECORDS];
  logic [123:0] stream_vectors [MAX_RECORDS];
  logic [115:0] fold_vectors [MAX_RECORDS];
  logic [195:0] identity_vectors [MAX_RECORDS];
  logic [131:0] multiply_vectors [MAX_RECORDS];

  // compare one result
  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s: got %08h, expected %08h", name, got, expected);
    end
  endtask

  // advance the xorshift32 sequence that the generator also uses
  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // update a register bit by bit over one byte
  function automatic logic [31:0] update_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] result;
    result = state ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      result = (result >> 1) ^ (result[0] ? 32'h82F6_3B78 : 32'h0);
    end
    return result;
  endfunction

  // run one step unit
  task automatic step(input int width, input int words, input logic [31:0] state_in, input logic [127:0] data,
                      output logic [31:0] state_out);
    step_state_in[width] = state_in;
    step_data[width] = data;
    step_words[width] = 3'(words);
    #1;
    state_out = step_state_out[width];
  endtask

  // Feed a pseudo-random word sequence in random chunks. The words beyond a chunk are
  // filled with noise, which the unit must ignore.
  task automatic run_stream(input int width, input int count, input logic [31:0] seed, input logic [31:0] start,
                            output logic [31:0] state);
    logic [31:0] value;
    logic [127:0] data;
    int remaining;
    int chunk;
    value = seed;
    state = start;
    remaining = count;
    while (remaining > 0) begin
      chunk = $urandom_range(width, 0);
      if (chunk > remaining) begin
        chunk = remaining;
      end
      data = {$urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < chunk; i++) begin
        value = next_random(value);
        data[32*i +: 32] = value;
      end
      step(width, chunk, state, data, state);
      remaining -= chunk;
    end
  endtask

  // Start a fold in the current cycle and check its timing and result. Inputs change
  // away from the rising edge.
  task automatic run_fold(input logic [31:0] head, input logic [31:0] tail, input logic [12:0] tail_bytes,
                          input logic [31:0] expected, input string name);
    int cycles;
    fold_start = 1'b1;
    fold_head = head;
    fold_tail = tail;
    fold_bytes = tail_bytes;
    @(negedge clk);
    fold_start = 1'b0;
    fold_head = $urandom;
    fold_tail = $urandom;
    cycles = 1;
    while (!fold_done && cycles <= FOLD_CYCLES) begin
      if (!fold_busy) begin
        errors++;
        $display("MISMATCH %s: busy low %0d cycles after start", name, cycles);
      end
      @(negedge clk);
      cycles++;
    end
    checks++;
    if (cycles != FOLD_CYCLES || fold_busy) begin
      errors++;
      $display("MISMATCH %s: done after %0d cycles with busy %b, expected %0d cycles with busy low", name, cycles,
               fold_busy, FOLD_CYCLES);
    end
    check(name, fold_result, expected);
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "CRC UNIT FAIL: watchdog expired");
  end

  initial begin
    logic [31:0] state;
    logic [31:0] head_state;
    logic [31:0] tail_state;
    logic [127:0] data;
    int records;

    for (int i = 0; i < MAX_RECORDS; i++) begin
      step_vectors[i] = '0;
      stream_vectors[i] = '0;
      fold_vectors[i] = '0;
      identity_vectors[i] = '0;
      multiply_vectors[i] = '0;
    end
    $readmemh("tests/cases/crc/step_vectors.hex", step_vectors);
    $readmemh("tests/cases/crc/stream_vectors.hex", stream_vectors);
    $readmemh("tests/cases/crc/fold_vectors.hex", fold_vectors);
    $readmemh("tests/cases/crc/identity_vectors.hex", identity_vectors);
    $readmemh("tests/cases/crc/multiply_vectors.hex", multiply_vectors);
    void'($urandom(7));

    // known answers
    $display("known answers: 123456789 and the iSCSI 32-byte patterns");
    for (int width = 2; width <= 4; width++) begin
      step(width, 2, STATE_START, {64'h0, 32'h3837_3635, 32'h3433_3231}, state);
      state = update_byte(state, 8'h39);
      check($sformatf("check value, %0d words", width), ~state, 32'hE306_9283);
    end
    for (int pattern = 0; pattern < 4; pattern++) begin
      state = STATE_START;
      for (int beat = 0; beat < 2; beat++) begin
        for (int i = 0; i < 16; i++) begin
          case (pattern)
            0: data[8*i +: 8] = 8'h00;
            1: data[8*i +: 8] = 8'hFF;
            2: data[8*i +: 8] = 8'(16 * beat + i);
            default: data[8*i +: 8] = 8'(31 - 16 * beat - i);
          endcase
        end
        step(4, 4, state, data, state);
      end
      case (pattern)
        0: check("32 zero bytes", ~state, 32'h8A91_36AA);
        1: check("32 ones bytes", ~state, 32'h62A8_AB43);
        2: check("32 ascending bytes", ~state, 32'h46DD_794E);
        default: check("32 descending bytes", ~state, 32'h113F_DB5C);
      endcase
    end

    // single steps
    records = 0;
    while (step_vectors[records][211:208] == 4'h1) begin
      step(int'(step_vectors[records][207:200]), int'(step_vectors[records][199:192]),
           step_vectors[records][191:160], step_vectors[records][159:32], state);
      check($sformatf("step record %0d, %0d of %0d words", records, step_vectors[records][199:192],
                      step_vectors[records][207:200]), state, step_vectors[records][31:0]);
      records++;
    end
    $display("step: %0d records, %0d mismatches so far", records, errors);
    if (records == 0) begin
      $fatal(1, "CRC UNIT FAIL: no step records read");
    end

    // chained streams
    records = 0;
    while (stream_vectors[records][123:120] == 4'h1) begin
      run_stream(int'(stream_vectors[records][119:112]), int'(stream_vectors[records][111:96]),
                 stream_vectors[records][95:64], stream_vectors[records][63:32], state);
      check($sformatf("stream record %0d", records), state, stream_vectors[records][31:0]);
      records++;
    end
    $display("stream: %0d records, %0d mismatches so far", records, errors);
    if (records == 0) begin
      $fatal(1, "CRC UNIT FAIL: no stream records read");
    end

    // field multiply
    records = 0;
    while (multiply_vectors[records][131:128] == 4'h1) begin
      multiply_left = multiply_vectors[records][127:96];
      multiply_right = multiply_vectors[records][95:64];
      multiply_addend = multiply_vectors[records][63:32];
      #1;
      check($sformatf("multiply record %0d", records), multiply_product, multiply_vectors[records][31:0]);
      records++;
    end
    $display("multiply: %0d records, %0d mismatches so far", records, errors);
    if (records == 0) begin
      $fatal(1, "CRC UNIT FAIL: no multiply records read");
    end

    // reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("busy after reset", 32'(fold_busy), 32'h0);
    check("done after reset", 32'(fold_done), 32'h0);

    // Run the folds alternately back to back, starting in the done cycle, and after idle cycles.
    records = 0;
    while (fold_vectors[records][115:112] == 4'h1) begin
      run_fold(fold_vectors[records][111:80], fold_vectors[records][79:48], fold_vectors[records][44:32],
               fold_vectors[records][31:0], $sformatf("fold record %0d, %0d bytes", records,
               fold_vectors[records][47:32]));
      if (records % 2 == 1) begin
        repeat ($urandom_range(3, 1)) @(negedge clk);
        check("done pulse length", 32'(fold_done), 32'h0);
      end
      records++;
    end
    $display("fold: %0d records, FOLD_CYCLES %0d, %0d mismatches so far", records, FOLD_CYCLES, errors);
    if (records == 0) begin
      $fatal(1, "CRC UNIT FAIL: no fold records read");
    end

    // fold identity through the step units
    records = 0;
    while (identity_vectors[records][195:192] == 4'h1) begin
      run_stream(4, int'(identity_vectors[records][159:144]), identity_vectors[records][191:160], STATE_START,
                 head_state);
      check($sformatf("identity record %0d head", records), head_state, identity_vectors[records][95:64]);
      run_stream(4, int'(identity_vectors[records][111:96]), identity_vectors[records][143:112], 32'h0,
                 tail_state);
      check($sformatf("identity record %0d tail", records), tail_state, identity_vectors[records][63:32]);
      @(negedge clk);
      run_fold(head_state, tail_state, 13'(4 * identity_vectors[records][111:96]), identity_vectors[records][31:0],
               $sformatf("identity record %0d, %0d + %0d bytes", records, 4 * identity_vectors[records][159:144],
               4 * identity_vectors[records][111:96]));
      records++;
    end
    $display("identity: %0d records, %0d mismatches so far", records, errors);
    if (records == 0) begin
      $fatal(1, "CRC UNIT FAIL: no identity records read");
    end

    if (errors != 0) begin
      $fatal(1, "CRC UNIT FAIL: %0d of %0d checks mismatched", errors, checks);
    end
    $display("CRC UNIT PASS: %0d checks", checks);
    $finish;
  end

endmodule
