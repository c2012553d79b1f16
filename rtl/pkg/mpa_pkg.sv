// MPA engine constants

package mpa_pkg;

  // slice datapath width, set from the trial synthesis
  localparam int DATAPATH_BYTES = 16;

  // levels and sizes
  localparam int SLICES = 8;
  localparam int CONNS_PER_SLICE = 256;
  localparam int CONN_BITS = 11;
  localparam int BEAT_BYTES = 64;
  localparam int DATA_BITS = 512;
  localparam int DESC_BITS = 64;
  localparam int EVENT_BITS = 32;
  localparam int WINDOW_BYTES = 65536;
  localparam int MAX_SEGMENT_BYTES = 4096;
  localparam int MIN_ULPDU = 14;
  localparam int MAX_ULPDU = 4088;

  // credits on the links between the spine and a slice
  localparam int INGRESS_CREDITS = 64;
  localparam int EGRESS_CREDITS = 3;
  localparam int EVENT_CREDITS = 4;

  // input descriptor fields
  localparam int IN_CONN_LSB = 0;
  localparam int IN_SEQ_LSB = 11;
  localparam int IN_COUNT_LSB = 43;
  localparam int IN_FIRST_BIT = 49;
  localparam int IN_LAST_BIT = 50;
  localparam int IN_SEGLEN_LSB = 51;

  // output descriptor fields
  localparam int OUT_CONN_LSB = 0;
  localparam int OUT_FPDU_SEQ_LSB = 11;
  localparam int OUT_OFFSET_LSB = 43;
  localparam int OUT_COUNT_LSB = 55;
  localparam int OUT_LAST_BIT = 61;
  localparam int OUT_STATUS_LSB = 62;

  // output beat status
  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_GOOD = 2'd1;
  localparam logic [1:0] STATUS_BAD = 2'd2;
  localparam logic [1:0] STATUS_EVENT = 2'd3;

  // event fields and codes
  localparam int EVT_CONN_LSB = 0;
  localparam int EVT_CODE_LSB = 11;
  localparam int EVT_INFO_LSB = 15;

  localparam logic [3:0] EVT_FPDU_GOOD = 4'd1;
  localparam logic [3:0] EVT_FPDU_BAD = 4'd2;
  localparam logic [3:0] EVT_DROP_DUPLICATE = 4'd3;
  localparam logic [3:0] EVT_DROP_WINDOW = 4'd4;
  localparam logic [3:0] EVT_DROP_THIRD_HOLE = 4'd5;
  localparam logic [3:0] EVT_DROP_NOT_DELINEABLE = 4'd6;
  localparam logic [3:0] EVT_DROP_PENDING_FULL = 4'd7;
  localparam logic [3:0] EVT_DROP_NOT_SETUP = 4'd8;
  localparam logic [3:0] EVT_DROP_MISALIGNED = 4'd9;
  localparam logic [3:0] EVT_TRIMMED = 4'd10;
  localparam logic [3:0] EVT_CONN_ERROR_MARKER = 4'd11;
  localparam logic [3:0] EVT_CONN_ERROR_LENGTH = 4'd12;

  // register path operations
  localparam logic [1:0] REG_OP_SETUP = 2'd1;
  localparam logic [1:0] REG_OP_TEARDOWN = 2'd2;
  localparam logic [1:0] REG_OP_READ = 2'd3;

  // CRC32c
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;

endpackage
