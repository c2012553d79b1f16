// Core PLL behavioural model

module core_pll (
  input  logic       ref_in,
  output logic       clk_out,
  output logic       lock,
  input  logic [7:0] div,
  input  logic       bypass,
  input  logic       pwrdn
);

  localparam int LOCK_CYCLES = 20;

  realtime    last_rise;
  realtime    last_edge;
  realtime    ref_period;
  realtime    half_period;
  int         locking_cycles;
  logic [7:0] locked_div;
  logic       oscillating;
  logic       vco;

  initial begin
    last_rise = 0.0;
    last_edge = 0.0;
    ref_period = 0.0;
    half_period = 0.0;
    locking_cycles = 0;
    locked_div = 8'd0;
    oscillating = 1'b0;
    vco = 1'b0;
    lock = 1'b0;
  end

  // measure the reference and count towards lock
  always @(posedge ref_in) begin
    if (last_rise > 0.0) begin
      ref_period = $realtime - last_rise;
    end
    last_rise = $realtime;

    // a divider of 0 counts as 1
    half_period = ref_period / (2.0 * ((div == 8'd0) ? 1.0 : real'(div)));

    // power-down drops lock; so does a divider change, which the controller never makes while locked
    if (pwrdn || div != locked_div) begin
      locking_cycles = 0;
      lock = 1'b0;
      locked_div = div;
    end else if (locking_cycles < LOCK_CYCLES) begin
      locking_cycles = locking_cycles + 1;
      lock = (locking_cycles == LOCK_CYCLES);
    end

    // the oscillator runs from the second cycle after power-up
    oscillating = !pwrdn && (locking_cycles >= 2) && (ref_period > 0.0);
  end

  // lose lock when the reference has not toggled for more than two of its periods
  always @(posedge ref_in or negedge ref_in) begin
    last_edge = $realtime;
  end

  always begin
    if (ref_period > 0.0) begin
      #(ref_period / 2.0);
      if ($realtime - last_edge > 2.0 * ref_period && (lock || locking_cycles != 0)) begin
        lock = 1'b0;
        locking_cycles = 0;
        oscillating = 1'b0;

        // the next rise after the gap gives no period
        last_rise = 0.0;
      end
    end else begin
      @(posedge ref_in);
    end
  end

  // free-running output
  always begin
    if (oscillating) begin
      #(half_period) vco = !vco;
    end else begin
      vco = 1'b0;
      @(posedge ref_in or negedge pwrdn);
    end
  end

  always @(posedge pwrdn) begin
    lock = 1'b0;
    oscillating = 1'b0;
  end

  assign clk_out = bypass ? ref_in : vco;

endmodule
