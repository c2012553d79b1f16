// PLL controller

module mpa_pll_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register accesses from the crossing
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_word,
  input  logic [9:0]  access_wdata,
  output logic        access_ready,
  output logic        access_done,
  output logic [15:0] access_rdata,

  // PLL pins
  input  logic        pll_lock,
  output logic [7:0]  pll_div,
  output logic        pll_bypass,
  output logic        pll_pwrdn,

  // status and core reset control
  output logic        lock_qualified,
  output logic        busy,
  output logic        core_hold,
  output logic        core_enable,
  output logic        applied_bypass
);

  localparam logic [7:0] RESET_DIVIDER = 8'd10;
  localparam logic [4:0] QUALIFY_CYCLES = 5'd16;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] HOLD_RESET_CYCLE = 3'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_DOWN,
    STATE_LOAD,
    STATE_UP
  } state_t;

  state_t     state;
  logic [2:0] settle_count;
  logic [4:0] stable_count;

  logic [7:0] staged_div;
  logic       staged_bypass;
  logic       staged_pwrdn;
  logic [7:0] applied_div;
  logic       applied_pwrdn;
  logic       change_pending;
  logic       clock_good;
  logic       lock_synced;

  mpa_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_synced)
  );

  // control register and its readback
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_div <= RESET_DIVIDER;
      staged_bypass <= 1'b0;
      staged_pwrdn <= 1'b0;
      access_ready <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_ready <= 1'b1;
      access_done <= access_valid;
      if (access_valid) begin
        if (access_write && !access_word) begin
          staged_div <= access_wdata[7:0];
          staged_bypass <= access_wdata[8];
          staged_pwrdn <= access_wdata[9];
        end
        if (access_write) begin
          access_rdata <= '0;
        end else if (!access_word) begin
          access_rdata <= {6'd0, staged_pwrdn, staged_bypass, staged_div};
        end else begin
          access_rdata <= {applied_div, 5'd0, busy, lock_qualified, lock_synced};
        end
      end
    end
  end

  assign change_pending = (staged_div != applied_div) || (staged_bypass != applied_bypass)
                          || (staged_pwrdn != applied_pwrdn);

  // the PLL output counts as good once locked, or at once when bypassed
  assign clock_good = applied_bypass || lock_synced;

  // Power down in reset. Each change holds the core in reset, powers the PLL down,
  // applies the staged settings, powers up and waits for the clock to qualify.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_DOWN;
      settle_count <= '0;
      applied_div <= RESET_DIVIDER;
      applied_bypass <= 1'b0;
      applied_pwrdn <= 1'b1;
      busy <= 1'b1;
      core_hold <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (change_pending) begin
            state <= STATE_HOLD;
            settle_count <= '0;
            busy <= 1'b1;
            core_hold <= 1'b1;
          end else begin
            core_enable <= lock_qualified;
          end
        end
        // Stop the core's ports first, on its own clock through its
        // synchroniser of core_hold, and reset the core three reference
        // cycles later, one before power-down. The core clock is never slower
        // than the reference, so three of its edges pass in between.
        STATE_HOLD: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == HOLD_RESET_CYCLE) begin
            core_enable <= 1'b0;
          end
          if (settle_count == SETTLE_CYCLES) begin
            state <= STATE_DOWN;
            settle_count <= '0;
            applied_pwrdn <= 1'b1;
            core_hold <= 1'b0;
          end
        end
        STATE_DOWN: begin
          settle_count <= settle_count + 1'b1;

          // load the divider and bypass one cycle before power-up
          if (settle_count == SETTLE_CYCLES) begin
            state <= STATE_LOAD;
            applied_div <= staged_div;
            applied_bypass <= staged_bypass;
          end
        end
        STATE_LOAD: begin
          state <= STATE_UP;
          applied_pwrdn <= staged_pwrdn;
        end
        STATE_UP: begin
          // a PLL left powered down and not bypassed gives no clock to wait for
          if (lock_qualified || (applied_pwrdn && !applied_bypass)) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= STATE_DOWN;
        end
      endcase
    end
  end

  // qualify the clock after 16 good cycles in a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_count <= '0;
      lock_qualified <= 1'b0;
    end else if (!clock_good || (state != STATE_IDLE && state != STATE_UP)) begin
      stable_count <= '0;
      lock_qualified <= 1'b0;
    end else if (stable_count != QUALIFY_CYCLES) begin
      stable_count <= stable_count + 1'b1;
      lock_qualified <= (stable_count == QUALIFY_CYCLES - 1'b1);
    end
  end

  // scan must not reach the PLL: hold it bypassed, powered down, at the reset divider
  assign pll_div = test_mode ? RESET_DIVIDER : applied_div;
  assign pll_bypass = test_mode || applied_bypass;
  assign pll_pwrdn = test_mode || applied_pwrdn;

endmodule
