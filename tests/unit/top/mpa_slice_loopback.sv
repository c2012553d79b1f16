// Loopback partition for the top's unit test

module mpa_slice
  import mpa_pkg::*;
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

  // a short clear keeps the test quick
  localparam int CLEAR_CYCLES = 64;
  localparam int RESPONSE_CYCLES = 40;
  localparam int BUFFER_ROWS = 64;

  typedef logic [DESC_BITS+DATA_BITS-1:0] beat_t;

  beat_t                 rows [$];
  logic [EVENT_BITS-1:0] events [$];
  int                    clear_count;
  int                    credits_to_send;
  int                    egress_credits;
  int                    event_credits;
  int                    response_count;
  logic                  in_valid_q;
  beat_t                 in_beat_q;
  logic                  out_credit_q;
  logic                  evt_credit_q;
  logic                  reg_req_valid_q;
  logic [1:0]            request_op;
  logic [7:0]            request_conn;
  logic [40:0]           request_wdata;
  logic [41:0]           context_row [256];
  logic                  freed;

  assign scan_out = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows.delete();
      events.delete();
      clear_count <= 0;
      credits_to_send <= BUFFER_ROWS;
      egress_credits <= EGRESS_CREDITS;
      event_credits <= EVENT_CREDITS;
      response_count <= 0;
      in_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      evt_credit_q <= 1'b0;
      reg_req_valid_q <= 1'b0;
      in_credit <= 1'b0;
      out_valid <= 1'b0;
      evt_valid <= 1'b0;
      reg_rsp_valid <= 1'b0;
      for (int row = 0; row < 256; row++) begin
        context_row[row] <= '0;
      end
    end else begin
      // register every port
      in_valid_q <= in_valid;
      in_beat_q <= {in_desc, in_data};
      out_credit_q <= out_credit;
      evt_credit_q <= evt_credit;
      reg_req_valid_q <= reg_req_valid;
      if (reg_req_valid) begin
        request_op <= reg_req_op;
        request_conn <= reg_req_conn;
        request_wdata <= reg_req_wdata;
      end

      if (in_valid_q) begin
        rows.push_back(in_beat_q);
        if (in_beat_q[DATA_BITS + IN_LAST_BIT]) begin
          events.push_back({in_beat_q[DATA_BITS + IN_SEQ_LSB +: 17], EVT_FPDU_GOOD,
                            in_beat_q[DATA_BITS + IN_CONN_LSB +: 11]});
        end
      end

      // loop each beat back and free its row
      freed = 1'b0;
      out_valid <= 1'b0;
      if (rows.size() > 0 && (egress_credits + (out_credit_q ? 1 : 0)) > 0) begin
        out_valid <= 1'b1;
        {out_desc, out_data} <= rows.pop_front();
        egress_credits <= egress_credits - 1 + (out_credit_q ? 1 : 0);
        freed = 1'b1;
      end else if (out_credit_q) begin
        egress_credits <= egress_credits + 1;
      end

      // clear, then hand out the buffer rows one a cycle
      in_credit <= 1'b0;
      if (clear_count < CLEAR_CYCLES) begin
        clear_count <= clear_count + 1;
        credits_to_send <= credits_to_send + (freed ? 1 : 0);
      end else if (credits_to_send > 0) begin
        in_credit <= 1'b1;
        credits_to_send <= credits_to_send - 1 + (freed ? 1 : 0);
      end else begin
        credits_to_send <= credits_to_send + (freed ? 1 : 0);
      end

      evt_valid <= 1'b0;
      if (events.size() > 0 && (event_credits + (evt_credit_q ? 1 : 0)) > 0) begin
        evt_valid <= 1'b1;
        evt_data <= events.pop_front();
        event_credits <= event_credits - 1 + (evt_credit_q ? 1 : 0);
      end else if (evt_credit_q) begin
        event_credits <= event_credits + 1;
      end

      // answer register requests after a while
      reg_rsp_valid <= 1'b0;
      if (reg_req_valid_q) begin
        response_count <= RESPONSE_CYCLES;
      end else if (response_count > 1) begin
        response_count <= response_count - 1;
      end else if (response_count == 1) begin
        response_count <= 0;
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= '0;
        case (request_op)
          REG_OP_SETUP: context_row[request_conn] <= {1'b1, request_wdata};
          REG_OP_TEARDOWN: context_row[request_conn][41] <= 1'b0;
          default: reg_rsp_rdata <= context_row[request_conn];
        endcase
      end
    end
  end

endmodule
