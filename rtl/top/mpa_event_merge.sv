// Event merge

module mpa_event_merge
  import mpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,

  // slices
  input  logic [SLICES-1:0]     slice_evt_valid,
  input  logic [EVENT_BITS-1:0] slice_evt_data [SLICES],
  output logic [SLICES-1:0]     slice_evt_credit,

  // receive queue manager
  output logic                  evt_valid,
  input  logic                  evt_ready,
  output logic [EVENT_BITS-1:0] evt_data
);

  logic [SLICES-1:0]     pending;
  logic [EVENT_BITS-1:0] head [SLICES];
  logic [SLICES-1:0]     grant;
  logic                  load;
  logic                  take;
  logic [EVENT_BITS-1:0] chosen;

  // one FIFO a slice, written straight from its ports
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    mpa_fifo #(
      .WIDTH (EVENT_BITS),
      .DEPTH (EVENT_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en (scan_en),
      .push      (slice_evt_valid[slice]),
      .push_data (slice_evt_data[slice]),
      .pop       (take && grant[slice]),
      .not_empty (pending[slice]),
      .head_data (head[slice])
    );
  end

  mpa_round_robin #(
    .REQUESTERS (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .advance (take),
    .grant   (grant)
  );

  // refill the output register when it empties or drains
  assign load = !evt_valid || evt_ready;
  assign take = load && (pending != '0);

  always_comb begin
    chosen = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen = chosen | (head[slice] & {EVENT_BITS{grant[slice]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      slice_evt_credit <= '0;
    end else begin
      if (hold) begin
        evt_valid <= 1'b0;
      end else if (load) begin
        evt_valid <= take;
      end
      slice_evt_credit <= take ? grant : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      evt_data <= chosen;
    end
  end

endmodule
