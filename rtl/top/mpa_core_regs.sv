// Core-domain registers and slice register path

module mpa_core_regs
  import mpa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // accesses from the crossing
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [2:0]        access_word,
  input  logic [31:0]       access_wdata,
  output logic              access_ready,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  // slices
  output logic [SLICES-1:0] reg_req_valid,
  output logic [1:0]        reg_req_op [SLICES/2],
  output logic [7:0]        reg_req_conn [SLICES/2],
  output logic [40:0]       reg_req_wdata [SLICES/2],
  input  logic [SLICES-1:0] reg_rsp_valid,
  input  logic [41:0]       reg_rsp_rdata [SLICES]
);

  localparam int COLUMNS = SLICES / 2;

  // word offsets within the core registers
  localparam logic [2:0] WORD_CONN_SEQ = 3'd4;
  localparam logic [2:0] WORD_CONN_CMD = 3'd5;
  localparam logic [2:0] WORD_CONN_DATA = 3'd6;
  localparam logic [2:0] WORD_CONN_INFO = 3'd7;

  logic [31:0] conn_seq;
  logic [31:0] conn_data;
  logic [8:0]  conn_info_phase;
  logic        conn_info_valid;

  logic        running;
  logic        command_busy;
  logic        command_read;

  logic [SLICES-1:0] request_valid_q;
  logic [1:0]        request_op_q;
  logic [7:0]        request_conn_q;
  logic [40:0]       request_wdata_q;

  logic [SLICES-1:0] response_valid_q;
  logic [41:0]       response_rdata_q [SLICES];
  logic              merged_valid;
  logic [41:0]       merged_rdata;

  logic [1:0]        command_op;
  logic              command_start;

  assign command_op = access_wdata[29:28];
  assign command_start = access_valid && access_write && (access_word == WORD_CONN_CMD)
                         && (command_op != 2'd0);
  // take accesses once out of reset and between commands
  assign access_ready = running && !command_busy;

  // register accesses; a command ends when its slice answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      conn_seq <= '0;
      conn_data <= '0;
      conn_info_phase <= '0;
      conn_info_valid <= 1'b0;
      command_busy <= 1'b0;
      command_read <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end else begin
      running <= 1'b1;
      access_done <= 1'b0;
      access_error <= 1'b0;

      if (access_valid && !command_start) begin
        access_done <= 1'b1;
        access_rdata <= '0;
        if (access_write) begin
          if (access_word == WORD_CONN_SEQ) begin
            conn_seq <= access_wdata;
          end
          // a command without an operation is refused
          if (access_word == WORD_CONN_CMD) begin
            access_error <= 1'b1;
          end
        end else begin
          case (access_word)
            WORD_CONN_SEQ: access_rdata <= conn_seq;
            WORD_CONN_DATA: access_rdata <= conn_data;
            WORD_CONN_INFO: access_rdata <= {15'd0, conn_info_valid, 7'd0, conn_info_phase};
            default: access_rdata <= '0;
          endcase
        end
      end

      if (command_start) begin
        command_busy <= 1'b1;
        command_read <= (command_op == REG_OP_READ);
      end

      if (command_busy && merged_valid) begin
        command_busy <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= '0;
        if (command_read) begin
          conn_data <= merged_rdata[31:0];
          conn_info_phase <= merged_rdata[40:32];
          conn_info_valid <= merged_rdata[41];
        end
      end
    end
  end

  // request stage at the register block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= '0;
    end else begin
      request_valid_q <= command_start ? (SLICES'(1) << access_wdata[2:0]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      request_op_q <= command_op;
      request_conn_q <= access_wdata[10:3];
      request_wdata_q <= {access_wdata[24:16], conn_seq};
    end
  end

  // request stage at each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_req_valid[column] <= 1'b0;
        reg_req_valid[column + COLUMNS] <= 1'b0;
      end else begin
        reg_req_valid[column] <= request_valid_q[column];
        reg_req_valid[column + COLUMNS] <= request_valid_q[column + COLUMNS];
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid_q[column] || request_valid_q[column + COLUMNS]) begin
        reg_req_op[column] <= request_op_q;
        reg_req_conn[column] <= request_conn_q;
        reg_req_wdata[column] <= request_wdata_q;
      end
    end
  end

  // responses: register each slice, then merge; one request is outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= '0;
      merged_valid <= 1'b0;
    end else begin
      response_valid_q <= reg_rsp_valid;
      merged_valid <= (response_valid_q != '0);
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_response
    always_ff @(posedge clk) begin
      if (reg_rsp_valid[slice]) begin
        response_rdata_q[slice] <= reg_rsp_rdata[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (response_valid_q[slice]) begin
        merged_rdata <= response_rdata_q[slice];
      end
    end
  end

endmodule
