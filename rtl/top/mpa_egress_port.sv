// Egress port

module mpa_egress_port
  import mpa_pkg::*;
#(
  parameter int SKID_DEPTH = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           hold,

  // last station
  input  logic                           west_valid,
  input  logic [DESC_BITS+DATA_BITS-1:0] west_beat,
  output logic                           west_credit,

  // placement engine
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [DATA_BITS-1:0]           out_data,
  output logic [DESC_BITS-1:0]           out_desc
);

  localparam int BEAT_BITS = DESC_BITS + DATA_BITS;

  logic                 output_valid;
  logic [BEAT_BITS-1:0] output_beat;
  logic                 drain;
  logic                 load;
  logic                 skid_not_empty;
  logic [BEAT_BITS-1:0] skid_head;
  logic                 skid_push;
  logic                 skid_pop;

  // refill the output register when it empties or drains
  assign drain = output_valid && out_ready;
  assign load = !output_valid || out_ready;

  // beats that find the output register busy, or other beats waiting, queue behind it
  assign skid_pop = load && skid_not_empty;
  assign skid_push = west_valid && (!load || skid_not_empty);

  mpa_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en (scan_en),
    .push      (skid_push),
    .push_data (west_beat),
    .pop       (skid_pop),
    .not_empty (skid_not_empty),
    .head_data (skid_head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      west_credit <= 1'b0;
    end else begin
      // withdraw the beat in a hold, as the reset that follows would
      if (hold) begin
        output_valid <= 1'b0;
      end else if (load) begin
        output_valid <= skid_not_empty || west_valid;
      end
      west_credit <= drain;
    end
  end

  logic output_clk;

  mpa_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && (skid_not_empty || west_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat <= skid_not_empty ? skid_head : west_beat;
  end

  assign out_valid = output_valid;
  assign out_data = output_beat[DATA_BITS-1:0];
  assign out_desc = output_beat[BEAT_BITS-1:DATA_BITS];

endmodule
