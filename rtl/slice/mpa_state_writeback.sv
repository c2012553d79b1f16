// Connection state write-back

module mpa_state_writeback
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
  import mpa_crc32c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  token_t [TOKEN_DEPTH-1:0] tokens,

  // range end from the packer
  input  logic                     request,
  input  logic [TAG_BITS-1:0]      request_tag,
  input  stream_state_t            request_state,
  input  logic                     request_drop,
  input  logic                     request_error,
  input  logic                     tail_done,
  input  logic [31:0]              tail_residue,
  input  logic [12:0]              tail_bytes,

  output logic                     busy,
  output logic                     token_pop,

  // row writes, taken before any lookup access
  output logic                     write,
  output logic [7:0]               write_row,
  output context_row_t             write_context,
  output hole_row_t                write_holes,
  output pending_row_t             write_pending,

  // events after a fold or a failed join
  output logic                     event0_valid,
  output logic [EVENT_BITS-1:0]    event0_data,
  output logic                     event1_valid,
  output logic [EVENT_BITS-1:0]    event1_data
);

  typedef enum logic [1:0] {
    IDLE,
    FOLD,
    FINISH
  } phase_t;

  phase_t phase;

  // The packer keeps its request while the stream is stalled, through a fold too.
  logic   join_bad;
  token_t token;
  logic   accepted;

  assign token = tokens[request_tag];

  // A segment that the delineator turned into a drop writes nothing.
  assign accepted = token.accept && !request_drop;

  // A range that meets the next block must end on an FPDU boundary.
  logic boundary_bad;

  assign boundary_bad = accepted && !request_error && (request_state.remaining != 11'd0)
                        && (token.join_next || (token.merge && !token.fold));

  // Fold, unless the tail holds only the CRC field. Its residue then adds to the head
  // with no multiply, which the fold unit does not take.
  logic        fold_request;
  logic        fold_direct;
  logic        fold_start;
  logic        fold_busy;
  logic        fold_done;
  logic        fold_finish;
  logic [31:0] fold_result;

  assign fold_request = (phase == IDLE) && request && accepted && !request_error && token.fold;
  assign fold_direct = (token.fold_bytes == 13'd0);
  assign fold_start = fold_request && !fold_direct;
  assign fold_finish = (phase == FOLD && fold_done) || (fold_request && fold_direct);

  mpa_crc32c_fold u_fold (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (fold_start),
    .head_state   (request_state.crc),
    .tail_state   (token.fold_residue),
    .tail_bytes   (token.fold_bytes),
    .busy         (fold_busy),
    .done         (fold_done),
    .result_state (fold_result)
  );

  logic [31:0] folded;

  always_ff @(posedge clk) begin
    if (fold_done) begin
      folded <= fold_result;
    end else if (fold_request) begin
      folded <= request_state.crc ^ token.fold_residue;
    end
  end

  // sequence
  logic finish_now;

  assign finish_now = (phase == IDLE && request && !(accepted && !request_error
                       && (token.fold || boundary_bad))) || (phase == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      join_bad <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (request && accepted && !request_error && (token.fold || boundary_bad)) begin
            phase <= (token.fold && !fold_direct) ? FOLD : FINISH;
            join_bad <= boundary_bad;
          end
        end
        FOLD: begin
          if (fold_done) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          join_bad <= 1'b0;
        end
      endcase
    end
  end

  // The packer holds the stream in the request's cycle, this covers the rest.
  assign busy = (phase != IDLE) || fold_busy;

  // rows
  logic         failed;
  context_row_t context_row;
  entry0_t      entry0;
  entry1_t      entry1;

  assign failed = request_error || (phase == FINISH && join_bad);

  always_comb begin
    context_row = token.context_row;
    entry0 = token.entry0;
    entry1 = token.entry1;
    if (token.in_order) begin
      if (!token.merge) begin
        context_row.mid = (request_state.remaining != 11'd0);
        context_row.remaining = request_state.remaining;
        entry0.crc = request_state.crc;
        entry0.length = request_state.length;
        entry0.distance = request_state.distance;
      end else if (token.fold && !token.fold_complete) begin
        context_row.mid = 1'b1;
        context_row.remaining = request_state.remaining - token.merge_words;
        entry0.crc = folded;
        entry0.length = request_state.length;
        entry0.distance = request_state.distance + token.merge_bytes;
      end else if (!token.promote) begin
        context_row.mid = 1'b0;
        context_row.remaining = 11'd0;
      end
    end else if (request_state.remaining != 11'd0) begin
      entry1.kind = request_state.tail ? ENTRY_TAIL : ENTRY_PARTIAL;
      entry1.flag = request_state.tail ? 1'b0 : token.end_second;
      entry1.crc = request_state.crc;
      entry1.length = request_state.length;
      entry1.remaining = request_state.remaining;
      entry1.distance = request_state.distance;
    end else if (tail_done) begin
      entry1.kind = ENTRY_TAIL;
      entry1.flag = 1'b1;
      entry1.crc = tail_residue;
      entry1.length = '0;
      entry1.remaining = '0;
      entry1.distance = tail_bytes;
    end
    if (failed) begin
      context_row.valid = 1'b0;
    end
  end

  // Register the rows next to the memories' pins. The token stays in flight until then,
  // so the lookup reads no row that is about to change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      token_pop <= 1'b0;
    end else begin
      write <= accepted && finish_now;
      token_pop <= finish_now;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_now) begin
      write_row <= token.conn[10:3];
      write_context <= context_row;
      write_holes <= '{spare: '0, blocks: token.holes};
      write_pending <= {entry1, entry0};
    end
  end

  // events after the fold, and a failed join, registered as the write-back finishes
  logic [10:0] conn;

  assign conn = token.conn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event0_valid <= 1'b0;
      event1_valid <= 1'b0;
    end else begin
      event0_valid <= 1'b0;
      event1_valid <= 1'b0;
      if (fold_finish) begin
        event0_valid <= token.fold_complete;
        event1_valid <= token.trimmed;
      end else if (phase == IDLE && request && accepted && !request_error && boundary_bad) begin
        event0_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_done) begin
      event0_data <= {request_state.header_seq[16:0], (fold_result == 32'd0) ? EVT_FPDU_GOOD : EVT_FPDU_BAD, conn};
    end else if (fold_request) begin
      event0_data <= {request_state.header_seq[16:0],
                      ((request_state.crc ^ token.fold_residue) == 32'd0) ? EVT_FPDU_GOOD : EVT_FPDU_BAD, conn};
    end else if (phase == IDLE) begin
      event0_data <= {request_state.header_seq[16:0], EVT_CONN_ERROR_LENGTH, conn};
    end
    event1_data <= {token.trim_seq, EVT_TRIMMED, conn};
  end

endmodule
