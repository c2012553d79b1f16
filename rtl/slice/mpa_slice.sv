// MPA receive slice

module mpa_slice
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [DATA_BITS-1:0]  in_data,
  input  logic [DESC_BITS-1:0]  in_desc,
  output logic                  in_credit,

  output logic                  out_valid,
  output logic [DATA_BITS-1:0]  out_data,
  output logic [DESC_BITS-1:0]  out_desc,
  input  logic                  out_credit,

  output logic                  evt_valid,
  output logic [EVENT_BITS-1:0] evt_data,
  input  logic                  evt_credit,

  input  logic                  reg_req_valid,
  input  logic [1:0]            reg_req_op,
  input  logic [7:0]            reg_req_conn,
  input  logic [40:0]           reg_req_wdata,
  output logic                  reg_rsp_valid,
  output logic [41:0]           reg_rsp_rdata,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // pipeline advance
  logic enable;
  logic serial_enable;
  logic held_ready;
  logic event_room;
  logic commit_busy;
  logic commit_hold;
  logic hold;

  assign enable = !held_ready && event_room && !commit_busy && !commit_hold;
  assign serial_enable = enable && !hold;

  // ingress buffer
  logic                 clear_done;
  logic                 desc_valid;
  logic [10:0]          desc_conn;
  logic [31:0]          desc_seq;
  logic [12:0]          desc_length;
  logic                 desc_pop;
  logic [6:0]           desc_count;
  logic [DATA_BITS-1:0] front_row;
  logic [DATA_BITS-1:0] next_row;
  logic [2:0]           head_count;
  logic                 row_pop;
  logic                 fetch_request;
  logic [5:0]           fetch_row;
  logic [2:0]           fetch_step;
  logic                 fetch_done;
  logic [DATA_BITS-1:0] fetch_data;

  mpa_ingress_buffer u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_desc       (in_desc),
    .in_credit     (in_credit),
    .clear_done    (clear_done),
    .desc_valid    (desc_valid),
    .desc_conn     (desc_conn),
    .desc_seq      (desc_seq),
    .desc_length   (desc_length),
    .desc_pop      (desc_pop),
    .desc_count    (desc_count),
    .front_row     (front_row),
    .next_row      (next_row),
    .head_count    (head_count),
    .row_pop       (row_pop),
    .fetch_request (fetch_request),
    .fetch_row     (fetch_row),
    .fetch_step    (fetch_step),
    .fetch_done    (fetch_done),
    .fetch_data    (fetch_data)
  );

  // register requests
  logic        request_valid;
  logic [1:0]  request_op;
  logic [7:0]  request_conn;
  logic [40:0] request_data;
  logic        request_done;
  logic [41:0] request_result;

  mpa_register_port u_register (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req_valid  (reg_req_valid),
    .reg_req_op     (reg_req_op),
    .reg_req_conn   (reg_req_conn),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_rdata  (reg_rsp_rdata),
    .desc_count     (desc_count),
    .desc_pop       (desc_pop),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_conn   (request_conn),
    .request_data   (request_data),
    .request_done   (request_done),
    .request_result (request_result)
  );

  // decided segments
  logic                     queue_full;
  logic                     write_token;
  logic                     push;
  token_t                   push_token;
  logic                     serial_valid;
  logic [TAG_BITS-1:0]      serial_tag;
  logic                     serial_done;
  logic                     token_pop;
  token_t [TOKEN_DEPTH-1:0] tokens;
  logic [TOKEN_DEPTH-1:0]   in_flight;

  mpa_token_queue u_tokens (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (write_token),
    .push         (push),
    .push_token   (push_token),
    .full         (queue_full),
    .serial_valid (serial_valid),
    .serial_tag   (serial_tag),
    .serial_done  (serial_done),
    .commit_pop   (token_pop),
    .tokens       (tokens),
    .in_flight    (in_flight)
  );

  // context lookup
  logic         commit_write;
  logic [7:0]   commit_row;
  context_row_t commit_context;
  hole_row_t    commit_holes;
  pending_row_t commit_pending;

  mpa_context_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_conn      (desc_conn),
    .desc_seq       (desc_seq),
    .desc_length    (desc_length),
    .desc_pop       (desc_pop),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_conn   (request_conn),
    .request_data   (request_data),
    .request_done   (request_done),
    .request_result (request_result),
    .queue_full     (queue_full),
    .tokens         (tokens),
    .in_flight      (in_flight),
    .write_token    (write_token),
    .push           (push),
    .push_token     (push_token),
    .commit_write   (commit_write),
    .commit_row     (commit_row),
    .commit_context (commit_context),
    .commit_holes   (commit_holes),
    .commit_pending (commit_pending),
    .fetch_request  (fetch_request),
    .fetch_row      (fetch_row),
    .fetch_step     (fetch_step),
    .fetch_done     (fetch_done),
    .fetch_data     (fetch_data),
    .clear_done     (clear_done)
  );

  // serialiser
  logic   group_valid;
  group_t group;

  mpa_serialiser u_serialiser (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (serial_enable),
    .token_valid (serial_valid),
    .token       (tokens[serial_tag]),
    .token_tag   (serial_tag),
    .token_done  (serial_done),
    .front_row   (front_row),
    .next_row    (next_row),
    .head_count  (head_count),
    .row_pop     (row_pop),
    .group_valid (group_valid),
    .group       (group)
  );

  // marker strip
  logic    marked_valid;
  marked_t marked;

  mpa_marker_strip u_marker_strip (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (serial_enable),
    .tokens       (tokens),
    .group_valid  (group_valid),
    .group        (group),
    .marked_valid (marked_valid),
    .marked       (marked)
  );

  // FPDU delineator
  logic        delineated_valid;
  delineated_t delineated;

  mpa_fpdu_delineator u_delineator (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .marked_valid (marked_valid),
    .marked       (marked),
    .hold         (hold),
    .out_valid    (delineated_valid),
    .out          (delineated)
  );

  // CRC32c engine
  logic          packed_valid;
  packed_input_t packer_input;

  mpa_crc_engine u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (delineated_valid),
    .in        (delineated),
    .out_valid (packed_valid),
    .out       (packer_input)
  );

  // packer
  logic                  packer_event0_valid;
  logic [EVENT_BITS-1:0] packer_event0_data;
  logic                  packer_event1_valid;
  logic [EVENT_BITS-1:0] packer_event1_data;
  logic                  request;
  logic [TAG_BITS-1:0]   request_tag;
  stream_state_t         request_state;
  logic                  request_drop;
  logic                  request_error;
  logic                  tail_done;
  logic [31:0]           tail_residue;
  logic [12:0]           tail_bytes;

  mpa_packer u_packer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (enable),
    .tokens              (tokens),
    .in_valid            (packed_valid),
    .in                  (packer_input),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_desc            (out_desc),
    .out_credit          (out_credit),
    .held_ready          (held_ready),
    .commit_hold         (commit_hold),
    .event0_valid        (packer_event0_valid),
    .event0_data         (packer_event0_data),
    .event1_valid        (packer_event1_valid),
    .event1_data         (packer_event1_data),
    .commit_valid        (request),
    .commit_tag          (request_tag),
    .commit_state        (request_state),
    .commit_drop         (request_drop),
    .commit_error        (request_error),
    .commit_tail_done    (tail_done),
    .commit_tail_residue (tail_residue),
    .commit_tail_bytes   (tail_bytes)
  );

  // state write-back
  logic                  commit_event0_valid;
  logic [EVENT_BITS-1:0] commit_event0_data;
  logic                  commit_event1_valid;
  logic [EVENT_BITS-1:0] commit_event1_data;

  mpa_state_writeback u_writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .tokens        (tokens),
    .request       (request),
    .request_tag   (request_tag),
    .request_state (request_state),
    .request_drop  (request_drop),
    .request_error (request_error),
    .tail_done     (tail_done),
    .tail_residue  (tail_residue),
    .tail_bytes    (tail_bytes),
    .busy          (commit_busy),
    .token_pop     (token_pop),
    .write         (commit_write),
    .write_row     (commit_row),
    .write_context (commit_context),
    .write_holes   (commit_holes),
    .write_pending (commit_pending),
    .event0_valid  (commit_event0_valid),
    .event0_data   (commit_event0_data),
    .event1_valid  (commit_event1_valid),
    .event1_data   (commit_event1_data)
  );

  // events
  mpa_event_port u_events (
    .clk        (clk),
    .rst_n      (rst_n),
    .push0      (packer_event0_valid || commit_event0_valid),
    .data0      (commit_event0_valid ? commit_event0_data : packer_event0_data),
    .push1      (packer_event1_valid || commit_event1_valid),
    .data1      (commit_event1_valid ? commit_event1_data : packer_event1_data),
    .room       (event_room),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_credit (evt_credit)
  );

endmodule
