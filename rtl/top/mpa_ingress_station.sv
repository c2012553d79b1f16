// Ingress station

module mpa_ingress_station
  import mpa_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // bus from the west
  input  logic [SLICES-1:0]              west_valid,
  input  logic [DESC_BITS+DATA_BITS-1:0] west_beat,

  // bus to the east
  output logic [SLICES-1:0]              east_valid,
  output logic [DESC_BITS+DATA_BITS-1:0] east_beat,

  // slices of this column
  output logic                           north_in_valid,
  output logic                           south_in_valid,
  output logic [DATA_BITS-1:0]           column_in_data,
  output logic [DESC_BITS-1:0]           column_in_desc,
  input  logic                           north_in_credit,
  input  logic                           south_in_credit,

  // credit returns, east to west
  input  logic [SLICES-1:0]              east_credit,
  output logic [SLICES-1:0]              west_credit
);

  localparam int BEAT_BITS = DESC_BITS + DATA_BITS;
  localparam int COLUMNS = SLICES / 2;
  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + COLUMNS;

  // slices served here or further east
  localparam logic [COLUMNS-1:0] REACH_COLUMNS = ~COLUMNS'((1 << COLUMN) - 1);
  localparam logic [SLICES-1:0] REACH = {REACH_COLUMNS, REACH_COLUMNS};
  localparam logic [SLICES-1:0] HERE = (SLICES'(1) << NORTH) | (SLICES'(1) << SOUTH);

  logic [SLICES-1:0] valid_q;
  logic [BEAT_BITS-1:0] beat_q;

  // register the bus; the beat loads only for a slice at or beyond this column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= west_valid & REACH;
    end
  end

  logic beat_clk;

  mpa_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((west_valid & REACH) != '0),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= west_beat;
  end

  assign north_in_valid = valid_q[NORTH];
  assign south_in_valid = valid_q[SOUTH];
  assign column_in_data = beat_q[DATA_BITS-1:0];
  assign column_in_desc = beat_q[BEAT_BITS-1:DATA_BITS];

  assign east_valid = valid_q & ~HERE;
  assign east_beat = beat_q;

  // pass credits west, taking this column's from its slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_credit <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice == NORTH) begin
          west_credit[slice] <= north_in_credit;
        end else if (slice == SOUTH) begin
          west_credit[slice] <= south_in_credit;
        end else begin
          west_credit[slice] <= east_credit[slice] & REACH[slice];
        end
      end
    end
  end

endmodule
