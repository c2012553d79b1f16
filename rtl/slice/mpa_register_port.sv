// Register request port

module mpa_register_port
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req_valid,
  input  logic [1:0]  reg_req_op,
  input  logic [7:0]  reg_req_conn,
  input  logic [40:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [41:0] reg_rsp_rdata,

  // segments that reached the slice first go first
  input  logic [6:0]  desc_count,
  input  logic        desc_pop,

  output logic        request_valid,
  output logic [1:0]  request_op,
  output logic [7:0]  request_conn,
  output logic [40:0] request_data,
  input  logic        request_done,
  input  logic [41:0] request_result
);

  logic        arrived;
  logic [6:0]  ahead;
  logic        pending;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req_valid) begin
      request_op <= reg_req_op;
      request_conn <= reg_req_conn;
      request_data <= reg_req_wdata;
    end
  end

  // count the segments ahead of the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ahead <= '0;
    end else begin
      if (arrived) begin
        pending <= 1'b1;
        ahead <= desc_count - {6'd0, desc_pop};
      end else begin
        if (request_done) begin
          pending <= 1'b0;
        end
        if (desc_pop && ahead != 7'd0) begin
          ahead <= ahead - 7'd1;
        end
      end
    end
  end

  assign request_valid = pending && (ahead == 7'd0);

  // response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      reg_rsp_valid <= request_done;
      if (request_done) begin
        reg_rsp_rdata <= request_result;
      end
    end
  end

endmodule
