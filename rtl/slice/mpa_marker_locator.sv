// Marker locator and validator

module mpa_marker_locator
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // first marker of an out-of-order range that starts the segment
  input  logic                 start,
  input  logic [5:0]           base_row,
  input  logic [8:0]           offset,
  input  logic [31:0]          next_seq,
  input  logic [16:0]          first_byte,
  input  logic [17:0]          end_offset,

  // marker word from the ingress buffer
  output logic                 fetch_request,
  output logic [5:0]           fetch_row,
  output logic [2:0]           fetch_step,
  input  logic                 fetch_done,
  input  logic [DATA_BITS-1:0] fetch_data,

  // hole-list read, taken at the next edge when granted
  output logic                 hole_read,
  input  logic                 hole_grant,
  input  hole_row_t            hole_data,

  output logic                 verdict_valid,
  output logic                 verdict_accept
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    READ,
    ROW,
    DECIDE
  } phase_t;

  phase_t      phase;
  logic [15:0] pointer;
  logic [8:0]  marker_offset;
  logic [16:0] next;
  logic [16:0] first;
  logic [17:0] last;

  // back-pointer of the marker word, big-endian in bytes 2 and 3
  logic [15:0] marker_pointer;

  assign marker_pointer = fetch_data[{marker_offset[5:2], 5'b10000} +: 16];

  assign fetch_request = (phase == IDLE) && start;
  assign fetch_row = base_row;
  assign fetch_step = offset[8:6];
  assign hole_read = (phase == READ);

  // range end from the fresh hole list
  logic [16:0] start1;
  logic [16:0] start2;
  logic [17:0] range_end;
  logic        covered;

  assign start1 = hole_data.blocks.start1 - next;
  assign start2 = hole_data.blocks.start2 - next;

  always_comb begin
    range_end = last;
    if (hole_data.blocks.count != 2'd0 && first < start1 && {1'b0, start1} < range_end) begin
      range_end = {1'b0, start1};
    end else if (hole_data.blocks.count == 2'd2 && first < start2 && {1'b0, start2} < range_end) begin
      range_end = {1'b0, start2};
    end
  end

  assign covered = ({1'b0, first} + 18'(marker_offset)) < range_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      verdict_valid <= 1'b0;
      verdict_accept <= 1'b0;
    end else begin
      verdict_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_done) begin
            phase <= READ;
          end
        end
        READ: begin
          if (hole_grant) begin
            phase <= ROW;
          end
        end
        ROW: begin
          phase <= DECIDE;
        end
        default: begin
          phase <= IDLE;
          verdict_valid <= 1'b1;
          verdict_accept <= covered && (pointer == 16'(marker_offset));
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      marker_offset <= offset;
      next <= next_seq[16:0];
      first <= first_byte;
      last <= end_offset;
    end
    if (phase == FETCH && fetch_done) begin
      pointer <= {marker_pointer[7:0], marker_pointer[15:8]};
    end
  end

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

  // The hole list's address is taken at edge k (read granted in the cycle before it),
  // its row is registered at edge k + 1 and the verdict at edge k + 2. Sampled at the
  // edges, the grant and the verdict stand three edges apart.
  hole_list_two_edges : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      verdict_valid == $past(hole_read && hole_grant, 3))
    else $error("marker verdict not at edge k + 2 after the hole-list read at edge k");

endmodule
