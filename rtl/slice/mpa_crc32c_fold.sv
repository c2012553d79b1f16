// CRC32c fragment fold

module mpa_crc32c_fold
  import mpa_pkg::*;
  import mpa_crc32c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] head_state,
  input  logic [31:0] tail_state,
  input  logic [12:0] tail_bytes,
  output logic        busy,
  output logic        done,
  output logic [31:0] result_state
);

  // Build the powers x^(32 * 2^i) mod P, one for each bit of the tail length in words.
  function automatic logic [FOLD_STEPS-1:0][31:0] power_table();
    logic [FOLD_STEPS-1:0][31:0] powers;
    powers[0] = advance(STATE_ONE, 32);
    for (int i = 1; i < FOLD_STEPS; i++) begin
      powers[i] = multiply(powers[i - 1], powers[i - 1]);
    end
    return powers;
  endfunction

  localparam logic [FOLD_STEPS-1:0][31:0] POWERS = power_table();
  localparam int STEP_BITS = $clog2(FOLD_STEPS);

  logic accept;
  logic last_step;
  logic [STEP_BITS-1:0] step;
  logic [FOLD_STEPS-1:0] exponent;
  logic [31:0] accumulator;
  logic [31:0] factor;
  logic [31:0] next_factor;
  logic [31:0] tail;
  logic [31:0] addend;
  logic [31:0] product;

  assign accept = start && !busy;
  assign last_step = busy && (step == STEP_BITS'(FOLD_STEPS - 1));

  // step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= last_step;
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= !last_step;
        step <= step + 1'b1;
      end
    end
  end

  // pick the power for the next exponent bit
  always_comb begin
    next_factor = STATE_ONE;
    for (int i = 1; i < FOLD_STEPS; i++) begin
      if (step == STEP_BITS'(i - 1) && exponent[1]) begin
        next_factor = POWERS[i];
      end
    end
  end

  // add the tail in the last multiply
  assign addend = tail & {32{last_step}};

  mpa_crc32c_multiply u_multiply (
    .multiplicand (accumulator),
    .multiplier   (factor),
    .addend       (addend),
    .product      (product)
  );

  // square-and-multiply datapath
  always_ff @(posedge clk) begin
    if (accept) begin
      accumulator <= head_state;
      tail <= tail_state;
      exponent <= tail_bytes[12:2];
      factor <= tail_bytes[2] ? POWERS[0] : STATE_ONE;
    end else if (busy) begin
      accumulator <= product;
      exponent <= exponent >> 1;
      factor <= next_factor;
    end
  end

  assign result_state = accumulator;

  // Check only once a reset has been seen. A simulation that starts the flops at
  // random may clock them once before the reset reaches them.
  bit reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Check the slice's use. A start while busy is ignored, so its fold would be lost.
  start_while_busy : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && busy))
    else $error("fold started while busy");

  // A tail can run past 4,096 bytes by the markers inside a maximum FPDU.
  tail_length : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !start || (tail_bytes[1:0] == 2'b00 && tail_bytes != '0))
    else $error("fold tail length %0d is not a whole number of words", tail_bytes);

endmodule
