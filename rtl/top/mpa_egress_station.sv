// Egress station

module mpa_egress_station
  import mpa_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int UPSTREAM_DEPTH = 2,
  parameter int DOWNSTREAM_CREDITS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // station to the west
  input  logic                           west_valid,
  input  logic [DESC_BITS+DATA_BITS-1:0] west_beat,
  output logic                           west_credit,

  // slices of this column
  input  logic                           north_out_valid,
  input  logic [DATA_BITS-1:0]           north_out_data,
  input  logic [DESC_BITS-1:0]           north_out_desc,
  output logic                           north_out_credit,
  input  logic                           south_out_valid,
  input  logic [DATA_BITS-1:0]           south_out_data,
  input  logic [DESC_BITS-1:0]           south_out_desc,
  output logic                           south_out_credit,

  // station or port to the east
  output logic                           east_valid,
  output logic [DESC_BITS+DATA_BITS-1:0] east_beat,
  input  logic                           east_credit
);

  localparam int BEAT_BITS = DESC_BITS + DATA_BITS;
  localparam int COUNT_BITS = $clog2(DOWNSTREAM_CREDITS + 1);

  // sources in arbiter order
  localparam int WEST = 0;
  localparam int NORTH = 1;
  localparam int SOUTH = 2;

  logic [2:0]           source_valid;
  logic [BEAT_BITS-1:0] source_beat [3];
  logic [2:0]           grant;
  logic                 send;

  logic [COUNT_BITS-1:0] downstream_count;

  // station-to-station FIFO; the first station has nothing to the west
  if (COLUMN == 0) begin : g_no_west
    assign source_valid[WEST] = 1'b0;
    assign source_beat[WEST] = '0;
  end else begin : g_west
    mpa_fifo #(
      .WIDTH (BEAT_BITS),
      .DEPTH (UPSTREAM_DEPTH)
    ) u_west_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en (scan_en),
      .push      (west_valid),
      .push_data (west_beat),
      .pop       (send && grant[WEST]),
      .not_empty (source_valid[WEST]),
      .head_data (source_beat[WEST])
    );
  end

  // slice FIFOs, written straight from the slice ports
  mpa_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (EGRESS_CREDITS)
  ) u_north_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en (scan_en),
    .push      (north_out_valid),
    .push_data ({north_out_desc, north_out_data}),
    .pop       (send && grant[NORTH]),
    .not_empty (source_valid[NORTH]),
    .head_data (source_beat[NORTH])
  );

  mpa_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (EGRESS_CREDITS)
  ) u_south_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en (scan_en),
    .push      (south_out_valid),
    .push_data ({south_out_desc, south_out_data}),
    .pop       (send && grant[SOUTH]),
    .not_empty (source_valid[SOUTH]),
    .head_data (source_beat[SOUTH])
  );

  // one beat a cycle, round robin
  mpa_round_robin #(
    .REQUESTERS (3)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (source_valid),
    .advance (send),
    .grant   (grant)
  );

  // Spend a credit in the cycle it returns, so that two entries to the east
  // carry a beat every cycle.
  assign send = (source_valid != '0) && ((downstream_count != '0) || east_credit);

  always_comb begin
    east_beat = '0;
    for (int source = 0; source < 3; source++) begin
      east_beat = east_beat | (source_beat[source] & {BEAT_BITS{grant[source]}});
    end
  end

  assign east_valid = send;

  // credits of the FIFO to the east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      downstream_count <= COUNT_BITS'(DOWNSTREAM_CREDITS);
    end else if (send && !east_credit) begin
      downstream_count <= downstream_count - 1'b1;
    end else if (east_credit && !send) begin
      downstream_count <= downstream_count + 1'b1;
    end
  end

  // return one credit for each beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_credit <= 1'b0;
      north_out_credit <= 1'b0;
      south_out_credit <= 1'b0;
    end else begin
      west_credit <= send && grant[WEST];
      north_out_credit <= send && grant[NORTH];
      south_out_credit <= send && grant[SOUTH];
    end
  end

endmodule
