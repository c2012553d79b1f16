// Slice row formats and pipeline records

package mpa_slice_pkg;

  import mpa_pkg::*;

  // stream width
  localparam int WORDS = DATAPATH_BYTES / 4;
  localparam int COUNT_BITS = $clog2(WORDS + 1);
  localparam int RUN_BYTES = 4 * WORDS;

  // buffers
  localparam int HEAD_ROWS = 6;
  localparam int ROW_WORDS = 16;
  localparam int TOKEN_DEPTH = 4;
  localparam int TAG_BITS = 2;
  localparam int DESC_DEPTH = INGRESS_CREDITS;
  localparam int EVENT_DEPTH = 8;

  // clear after reset
  localparam int CLEAR_ROWS = CONNS_PER_SLICE;

  // pending entry 1 kinds
  localparam logic [1:0] ENTRY_NONE = 2'd0;
  localparam logic [1:0] ENTRY_TAIL = 2'd1;
  localparam logic [1:0] ENTRY_PARTIAL = 2'd2;

  localparam logic [31:0] CRC_START = 32'hFFFF_FFFF;

  // context row
  typedef struct packed {
    logic [9:0]  spare;
    logic [10:0] remaining;
    logic        mid;
    logic        valid;
    logic [8:0]  phase;
    logic [31:0] next_seq;
  } context_row_t;

  // received blocks, bounds as the low 17 bits of sequence numbers
  typedef struct packed {
    logic [16:0] end2;
    logic [16:0] start2;
    logic [16:0] end1;
    logic [16:0] start1;
    logic [1:0]  count;
  } blocks_t;

  // hole-list row
  typedef struct packed {
    logic [57:0] spare;
    blocks_t     blocks;
  } hole_row_t;

  // pending entry 0, the FPDU in progress at the next sequence
  typedef struct packed {
    logic [12:0] distance;
    logic [11:0] length;
    logic [31:0] crc;
  } entry0_t;

  // Pending entry 1. For a tail, flag marks it complete, crc then holds the check
  // residue and distance the fragment's bytes. For a partial, flag names block 2.
  typedef struct packed {
    logic [12:0] distance;
    logic [10:0] remaining;
    logic [11:0] length;
    logic [31:0] crc;
    logic        flag;
    logic [1:0]  kind;
  } entry1_t;

  typedef struct packed {
    entry1_t entry1;
    entry0_t entry0;
  } pending_row_t;

  // delineation state at a stream position
  typedef struct packed {
    logic [10:0] remaining;
    logic [12:0] distance;
    logic [11:0] length;
    logic [31:0] header_seq;
    logic [31:0] crc;
    logic        tail;
    logic [12:0] tail_start;
  } stream_state_t;

  // decided segment, from the lookup to the stream and the write-back
  typedef struct packed {
    logic         accept;
    logic [3:0]   drop_code;
    logic [10:0]  conn;
    logic [5:0]   base_row;
    logic [6:0]   rows;
    logic [9:0]   start_word;
    logic [10:0]  words;
    logic [31:0]  start_seq;
    logic [8:0]   phase;
    logic [16:0]  event_seq;
    logic         resume;
    logic         wait_commit;
    stream_state_t start;
    logic         in_order;
    logic         merge;
    logic         join_next;
    logic         own_entry1;
    logic         end_second;
    logic [31:0]  next_seq;
    blocks_t      holes;
    context_row_t context_row;
    entry0_t      entry0;
    entry1_t      entry1;
    logic         trimmed;
    logic [16:0]  trim_seq;
    logic [12:0]  merge_bytes;
    logic [10:0]  merge_words;
    logic         promote;
    logic         fold;
    logic         fold_complete;
    logic [31:0]  fold_residue;
    logic [12:0]  fold_bytes;
  } token_t;

  // words from the serialiser
  typedef struct packed {
    logic [WORDS-1:0][31:0]   words;
    logic [COUNT_BITS-1:0]    count;
    logic [31:0]              seq;
    logic [8:0]               phase;
    logic                     first;
    logic                     last;
    logic [TAG_BITS-1:0]      tag;
  } group_t;

  // words with marker positions and header candidates
  typedef struct packed {
    group_t                      group;
    logic                        accept;
    logic                        resume;
    logic [3:0]                  drop_code;
    stream_state_t               start;
    logic [10:0]                 start_stripped;
    logic [WORDS-1:0]            marker;
    logic [15:0]                 pointer;
    logic                        pointer_zero;
    logic [WORDS-1:0][1:0]       preceding;
    logic [WORDS-1:0][11:0]      length;
    logic [WORDS-1:0]            legal;
    logic [WORDS-1:0][10:0]      total;
    logic [COUNT_BITS-1:0]       plain;
  } marked_t;

  // words of the FPDU that a group ends or continues, and the start of the next
  typedef struct packed {
    logic [WORDS-1:0][31:0]      words;
    logic [COUNT_BITS-1:0]       count;
    logic [WORDS-1:0]            marker;
    logic [TAG_BITS-1:0]         tag;
    logic                        first;
    logic                        resume;
    logic                        last;
    logic                        drop;
    logic [3:0]                  drop_code;
    logic                        header;
    logic                        crc_skip;
    logic [COUNT_BITS-1:0]       crc_count;
    logic                        crc_present;
    logic [1:0]                  crc_index;
    logic [10:0]                 stripped_first;
    logic                        at_header;
    logic [11:0]                 length;
    logic [31:0]                 header_seq;
    logic                        tail;
    logic                        verdict_on_beat;
    logic                        error_marker;
    logic                        error_length;
    logic [16:0]                 error_seq;
    logic [31:0]                 crc_seq;
    logic                        second;
    logic [WORDS-1:0][31:0]      second_words;
    logic [COUNT_BITS-1:0]       second_count;
    logic [WORDS-1:0]            second_marker;
    stream_state_t               state;
  } delineated_t;

  // ULPDU bytes and CRC results of one group, in up to two runs
  typedef struct packed {
    logic [RUN_BYTES-1:0][7:0]   run;
    logic [4:0]                  run_count;
    logic [11:0]                 run_offset;
    logic                        run_last;
    logic [TAG_BITS-1:0]         tag;
    logic                        first;
    logic                        last;
    logic                        drop;
    logic [3:0]                  drop_code;
    logic                        fpdu_first;
    logic [31:0]                 header_seq;
    logic                        tail;
    logic                        crc_present;
    logic [31:0]                 crc_state;
    logic [31:0]                 crc_field;
    logic [12:0]                 tail_bytes;
    logic                        verdict_on_beat;
    logic                        error_marker;
    logic                        error_length;
    logic [16:0]                 error_seq;
    logic                        second;
    logic [RUN_BYTES-1:0][7:0]   second_run;
    logic [4:0]                  second_run_count;
    stream_state_t               state;
  } packed_input_t;

  // connection state as the lookup sees it
  typedef struct packed {
    context_row_t context_row;
    hole_row_t    holes;
    pending_row_t pending;
  } state_rows_t;

  // segment descriptor in the lookup
  typedef struct packed {
    logic [10:0] conn;
    logic [31:0] seq;
    logic [12:0] length;
    logic [5:0]  row;
  } segment_t;

  // classification of a segment, before any marker check
  typedef struct packed {
    logic         decided;
    logic         marker_check;
    logic [8:0]   marker_offset;
    logic         marker_inside;
    logic         forward_conflict;
    token_t       token;
  } verdict_t;

endpackage
