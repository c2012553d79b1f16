// Context lookup and state memories

module mpa_context_lookup
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // descriptor queue
  input  logic                     desc_valid,
  input  logic [10:0]              desc_conn,
  input  logic [31:0]              desc_seq,
  input  logic [12:0]              desc_length,
  output logic                     desc_pop,

  // register requests
  input  logic                     request_valid,
  input  logic [1:0]               request_op,
  input  logic [7:0]               request_conn,
  input  logic [40:0]              request_data,
  output logic                     request_done,
  output logic [41:0]              request_result,

  // decided segments
  input  logic                     queue_full,
  input  token_t [TOKEN_DEPTH-1:0] tokens,
  input  logic [TOKEN_DEPTH-1:0]   in_flight,
  output logic                     write_token,
  output logic                     push,
  output token_t                   push_token,

  // write-back, before any other access
  input  logic                     commit_write,
  input  logic [7:0]               commit_row,
  input  context_row_t             commit_context,
  input  hole_row_t                commit_holes,
  input  pending_row_t             commit_pending,

  // marker words
  output logic                     fetch_request,
  output logic [5:0]               fetch_row,
  output logic [2:0]               fetch_step,
  input  logic                     fetch_done,
  input  logic [DATA_BITS-1:0]     fetch_data,

  output logic                     clear_done
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    READ,
    ROWS,
    EARLY,
    LATE,
    LATE_PUSH,
    MARKER,
    REGISTER_READ,
    REGISTER_ROWS,
    REGISTER_WRITE,
    REGISTER_DONE
  } phase_t;

  phase_t phase;

  // clear after reset
  logic [7:0] clear_row;

  // segment being decided
  segment_t segment;
  logic     forwarded;

  // Count rows as segments leave the queue. Every segment starts a row and the rows
  // are stored in arrival order, so the next segment's first row follows.
  logic [5:0] next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (desc_pop) begin
      next_row <= next_row + 6'((segment.length + 13'd63) >> 6);
    end
  end

  // state after the last decided in-order segment, not yet written back
  logic        projected_valid;
  logic [10:0] projected_conn;
  state_rows_t projected;

  // Check hazards on the latched segment, in the cycle after its read. A token still in
  // flight then is written back after the read, so the rows read are stale.
  logic forward;
  logic segment_hazard;
  logic register_hazard;

  assign forward = projected_valid && (projected_conn == segment.conn);

  always_comb begin
    segment_hazard = 1'b0;
    register_hazard = 1'b0;
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      if (in_flight[i] && tokens[i].conn == segment.conn) begin
        segment_hazard = 1'b1;
      end
      if (in_flight[i] && tokens[i].conn[10:3] == request_conn) begin
        register_hazard = 1'b1;
      end
    end
  end

  // requests this cycle
  logic segment_ready;
  logic forward_ready;
  logic issue_segment;
  logic issue_register;
  logic register_write;
  logic marker_read;
  logic marker_grant;

  assign issue_register = (phase == IDLE) && request_valid && !register_hazard && !commit_write;
  assign segment_ready = (phase == IDLE) && !request_valid && desc_valid && !queue_full;

  // A segment that is classified from the projected state reads no SRAM, so it need
  // not wait for a write-back.
  assign forward_ready = projected_valid && (projected_conn == desc_conn);
  assign issue_segment = segment_ready && (!commit_write || forward_ready);
  assign register_write = issue_register && (request_op == REG_OP_SETUP);
  assign marker_grant = marker_read && !commit_write && (phase == MARKER);

  // row written by a set-up
  context_row_t setup_context;

  always_comb begin
    setup_context = '0;
    setup_context.valid = 1'b1;
    setup_context.next_seq = request_data[31:0];
    setup_context.phase = request_data[40:32];
  end

  // memory ports
  logic         context_read;
  logic         context_write;
  logic [7:0]   context_address;
  context_row_t context_write_data;
  context_row_t context_read_data;
  logic         holes_read;
  logic         holes_write;
  logic [7:0]   holes_address;
  hole_row_t    holes_write_data;
  hole_row_t    holes_read_data;
  logic         pending_read;
  logic         pending_write;
  logic [7:0]   pending_address;
  pending_row_t pending_write_data;
  pending_row_t pending_read_data;

  // A tear-down reads the row and writes it back with only the valid bit cleared,
  // so that a later read still returns the connection's sequence and phase.
  context_row_t teardown_context;

  always_comb begin
    teardown_context = context_read_data;
    teardown_context.valid = 1'b0;
  end

  always_comb begin
    context_read = 1'b0;
    context_write = 1'b0;
    context_address = desc_conn[10:3];
    context_write_data = '0;
    holes_read = 1'b0;
    holes_write = 1'b0;
    holes_address = desc_conn[10:3];
    holes_write_data = '0;
    pending_read = 1'b0;
    pending_write = 1'b0;
    pending_address = desc_conn[10:3];
    pending_write_data = '0;
    if (phase == CLEAR) begin
      context_write = 1'b1;
      holes_write = 1'b1;
      pending_write = 1'b1;
      context_address = clear_row;
      holes_address = clear_row;
      pending_address = clear_row;
    end else if (commit_write) begin
      context_write = 1'b1;
      holes_write = 1'b1;
      pending_write = 1'b1;
      context_address = commit_row;
      holes_address = commit_row;
      pending_address = commit_row;
      context_write_data = commit_context;
      holes_write_data = commit_holes;
      pending_write_data = commit_pending;
    end else if (issue_register) begin
      context_address = request_conn;
      holes_address = request_conn;
      pending_address = request_conn;
      context_read = (request_op == REG_OP_READ) || (request_op == REG_OP_TEARDOWN);
      context_write = register_write;
      context_write_data = setup_context;
      holes_write = (request_op == REG_OP_SETUP);
      pending_write = (request_op == REG_OP_SETUP);
    end else if (segment_ready) begin
      context_read = 1'b1;
      holes_read = 1'b1;
      pending_read = 1'b1;
    end else if (marker_grant) begin
      holes_read = 1'b1;
      holes_address = segment.conn[10:3];
    end else if (phase == REGISTER_WRITE) begin
      context_write = 1'b1;
      context_address = request_conn;
      context_write_data = teardown_context;
    end
  end

  mpa_sram_256x64 u_context (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (context_read),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  mpa_sram_256x128 u_holes (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (holes_read),
    .write      (holes_write),
    .address    (holes_address),
    .write_data (holes_write_data),
    .read_data  (holes_read_data)
  );

  mpa_sram_256x128 u_pending (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (pending_read),
    .write      (pending_write),
    .address    (pending_address),
    .write_data (pending_write_data),
    .read_data  (pending_read_data)
  );

  // classification
  state_rows_t rows;
  verdict_t    early;
  verdict_t    late;

  always_comb begin
    if (forwarded) begin
      rows = projected;
    end else begin
      rows.context_row = context_read_data;
      rows.holes = holes_read_data;
      rows.pending = pending_read_data;
    end
  end

  mpa_hole_list_manager u_hole_list (
    .clk       (clk),
    .load_a    (phase == ROWS),
    .load_b    (phase == EARLY),
    .segment   (segment),
    .rows      (rows),
    .forwarded (forwarded),
    .early     (early),
    .late      (late)
  );

  // Register the out-of-order verdict's flags. Its token stays valid from the
  // classification registers, which hold until the next segment.
  logic       held_check;
  logic [8:0] held_offset;

  always_ff @(posedge clk) begin
    if (phase == LATE) begin
      held_check <= late.marker_check;
      held_offset <= late.marker_offset;
    end
  end

  // first marker of an out-of-order range
  logic marker_start;
  logic marker_done;
  logic marker_accept;

  assign marker_start = (phase == LATE_PUSH) && held_check;

  mpa_marker_locator u_marker (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (marker_start),
    .base_row       (segment.row),
    .offset         (held_offset),
    .next_seq       (late.token.next_seq),
    .first_byte     (17'(late.token.start_seq - late.token.next_seq)),
    .end_offset     ({1'b0, 17'(late.token.start_seq - late.token.next_seq)}
                     + {5'd0, late.token.words, 2'b00}),
    .fetch_request  (fetch_request),
    .fetch_row      (fetch_row),
    .fetch_step     (fetch_step),
    .fetch_done     (fetch_done),
    .fetch_data     (fetch_data),
    .hole_read      (marker_read),
    .hole_grant     (marker_grant),
    .hole_data      (holes_read_data),
    .verdict_valid  (marker_done),
    .verdict_accept (marker_accept)
  );

  // the decided token
  token_t final_token;
  logic   decide;

  always_comb begin
    final_token = (phase == EARLY) ? early.token : late.token;
    decide = 1'b0;
    if (phase == EARLY) begin
      decide = early.decided;
    end else if (phase == LATE_PUSH) begin
      decide = !held_check;
    end else if (phase == MARKER) begin
      decide = marker_done;
      if (!marker_accept) begin
        final_token.accept = 1'b0;
        final_token.drop_code = EVT_DROP_NOT_DELINEABLE;
      end
    end
  end

  assign write_token = (phase == EARLY) || (phase == LATE_PUSH) || (phase == MARKER);
  assign push = decide;
  assign push_token = final_token;
  assign desc_pop = decide;

  // register results
  always_comb begin
    request_result = '0;
    if (phase == REGISTER_DONE) begin
      request_result = {context_read_data.valid, context_read_data.phase, context_read_data.next_seq};
    end
  end

  assign request_done = (phase == REGISTER_DONE);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= CLEAR;
      clear_row <= '0;
      clear_done <= 1'b0;
      forwarded <= 1'b0;
      projected_valid <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      case (phase)
        CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'(CLEAR_ROWS - 1)) begin
            phase <= IDLE;
            clear_done <= 1'b1;
          end
        end
        IDLE: begin
          if (issue_register) begin
            phase <= (request_op == REG_OP_READ || request_op == REG_OP_TEARDOWN) ? REGISTER_READ : REGISTER_DONE;
            if (projected_conn[10:3] == request_conn) begin
              projected_valid <= 1'b0;
            end
          end else if (issue_segment) begin
            phase <= READ;
          end
        end
        READ: begin
          phase <= (forward || !segment_hazard) ? ROWS : IDLE;
          forwarded <= forward;
        end
        ROWS: begin
          phase <= EARLY;
        end
        EARLY: begin
          if (early.forward_conflict) begin
            projected_valid <= 1'b0;
            phase <= IDLE;
          end else if (!early.decided) begin
            phase <= LATE;
          end else begin
            phase <= IDLE;
          end
        end
        LATE: begin
          phase <= LATE_PUSH;
        end
        LATE_PUSH: begin
          phase <= held_check ? MARKER : IDLE;
        end
        MARKER: begin
          if (marker_done) begin
            phase <= IDLE;
          end
        end
        REGISTER_READ: begin
          phase <= REGISTER_ROWS;
        end
        REGISTER_ROWS: begin
          phase <= (request_op == REG_OP_TEARDOWN) ? REGISTER_WRITE : REGISTER_DONE;
        end
        REGISTER_WRITE: begin
          if (!commit_write) begin
            phase <= REGISTER_DONE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // Project the state for the next segment of the same connection. Any other
      // verdict waits for the write-back instead.
      if (phase == EARLY) begin
        projected_valid <= early.decided && early.token.accept && early.token.in_order && !early.token.merge;
      end else if (decide) begin
        projected_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      segment.conn <= desc_conn;
      segment.seq <= desc_seq;
      segment.length <= desc_length;
      segment.row <= next_row;
    end
    if (phase == EARLY) begin
      projected_conn <= segment.conn;
      projected.context_row <= push_token.context_row;
      projected.holes <= '{spare: '0, blocks: push_token.holes};
      projected.pending.entry0 <= push_token.entry0;
      projected.pending.entry1 <= push_token.entry1;
    end
  end

endmodule
