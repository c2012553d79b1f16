// Register block

module mpa_reg_block
  import mpa_pkg::*;
(
  input  logic              fabric_clk,
  input  logic              fabric_reset_n,
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              core_crossing_reset_n,
  input  logic              ref_clk,
  input  logic              ref_rst_n,
  input  logic              ref_reset_n,
  input  logic              ref_crossing_reset_n,

  // AHB-Lite
  input  logic              ahb_hsel,
  input  logic [31:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  // core state
  input  logic              core_ready,

  // PLL controller, reference domain
  output logic              pll_access_valid,
  output logic              pll_access_write,
  output logic              pll_access_word,
  output logic [9:0]        pll_access_wdata,
  input  logic              pll_access_ready,
  input  logic              pll_access_done,
  input  logic [15:0]       pll_access_rdata,
  input  logic              lock_qualified,
  input  logic              pll_busy,

  // slices
  output logic [SLICES-1:0] reg_req_valid,
  output logic [1:0]        reg_req_op [SLICES/2],
  output logic [7:0]        reg_req_conn [SLICES/2],
  output logic [40:0]       reg_req_wdata [SLICES/2],
  input  logic [SLICES-1:0] reg_rsp_valid,
  input  logic [41:0]       reg_rsp_rdata [SLICES]
);

  // Fabric-domain view of the other domains. A PLL access ends with an error
  // only while the reference reset port is low, and waits while the reference
  // side of its crossing comes out of reset.
  logic core_ready_synced;
  logic core_armed_synced;
  logic ref_ready_synced;
  logic ref_armed_synced;
  logic lock_qualified_synced;
  logic pll_busy_synced;

  // core crossing
  logic        core_start;
  logic        core_abort;
  logic [35:0] core_start_payload;
  logic        core_idle;
  logic        core_done;
  logic [32:0] core_done_payload;
  logic        core_request;
  logic [35:0] core_request_payload;
  logic        core_acknowledge;
  logic [32:0] core_acknowledge_payload;
  logic        core_armed;
  logic        core_issue;
  logic [35:0] core_issue_payload;
  logic        core_access_ready;
  logic        core_access_done;
  logic        core_access_error;
  logic [31:0] core_access_rdata;

  // reference crossing
  logic        ref_start;
  logic        ref_abort;
  logic [11:0] ref_start_payload;
  logic        ref_idle;
  logic        ref_done;
  logic [15:0] ref_done_payload;
  logic        ref_request;
  logic [11:0] ref_request_payload;
  logic        ref_acknowledge;
  logic [15:0] ref_acknowledge_payload;
  logic        ref_armed;
  logic [11:0] ref_issue_payload;

  mpa_sync_2ff #(
    .WIDTH       (6),
    .RESET_VALUE (6'd0)
  ) u_status_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_reset_n),
    .d     ({core_ready, core_armed, ref_rst_n, ref_armed, lock_qualified, pll_busy}),
    .q     ({core_ready_synced, core_armed_synced, ref_ready_synced, ref_armed_synced,
             lock_qualified_synced, pll_busy_synced})
  );

  mpa_ahb_slave u_ahb (
    .clk            (fabric_clk),
    .rst_n          (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_ready     (core_ready_synced),
    .core_armed     (core_armed_synced),
    .ref_ready      (ref_ready_synced),
    .ref_armed      (ref_armed_synced),
    .lock_qualified (lock_qualified_synced),
    .pll_busy       (pll_busy_synced),
    .core_start     (core_start),
    .core_abort     (core_abort),
    .core_payload   (core_start_payload),
    .core_idle      (core_idle),
    .core_done      (core_done),
    .core_response  (core_done_payload),
    .ref_start      (ref_start),
    .ref_abort      (ref_abort),
    .ref_payload    (ref_start_payload),
    .ref_idle       (ref_idle),
    .ref_done       (ref_done),
    .ref_response   ({16'd0, ref_done_payload})
  );

  // fabric to core
  mpa_cross_source #(
    .REQUEST_BITS  (36),
    .RESPONSE_BITS (33)
  ) u_core_source (
    .clk                 (fabric_clk),
    .rst_n               (fabric_reset_n),
    .start               (core_start),
    .start_payload       (core_start_payload),
    .abort               (core_abort),
    .idle                (core_idle),
    .done                (core_done),
    .done_payload        (core_done_payload),
    .request             (core_request),
    .request_payload     (core_request_payload),
    .acknowledge         (core_acknowledge),
    .acknowledge_payload (core_acknowledge_payload)
  );

  mpa_cross_dest #(
    .REQUEST_BITS  (36),
    .RESPONSE_BITS (33)
  ) u_core_dest (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .sync_rst_n          (core_crossing_reset_n),
    .request             (core_request),
    .request_payload     (core_request_payload),
    .acknowledge         (core_acknowledge),
    .acknowledge_payload (core_acknowledge_payload),
    .armed               (core_armed),
    .responder_ready     (core_access_ready),
    .issue               (core_issue),
    .issue_payload       (core_issue_payload),
    .response            (core_access_done),
    .response_payload    ({core_access_error, core_access_rdata})
  );

  mpa_core_regs u_core_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .access_valid  (core_issue),
    .access_write  (core_issue_payload[35]),
    .access_word   (core_issue_payload[34:32]),
    .access_wdata  (core_issue_payload[31:0]),
    .access_ready  (core_access_ready),
    .access_done   (core_access_done),
    .access_error  (core_access_error),
    .access_rdata  (core_access_rdata),
    .reg_req_valid (reg_req_valid),
    .reg_req_op    (reg_req_op),
    .reg_req_conn  (reg_req_conn),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata)
  );

  // fabric to reference
  mpa_cross_source #(
    .REQUEST_BITS  (12),
    .RESPONSE_BITS (16)
  ) u_ref_source (
    .clk                 (fabric_clk),
    .rst_n               (fabric_reset_n),
    .start               (ref_start),
    .start_payload       (ref_start_payload),
    .abort               (ref_abort),
    .idle                (ref_idle),
    .done                (ref_done),
    .done_payload        (ref_done_payload),
    .request             (ref_request),
    .request_payload     (ref_request_payload),
    .acknowledge         (ref_acknowledge),
    .acknowledge_payload (ref_acknowledge_payload)
  );

  mpa_cross_dest #(
    .REQUEST_BITS  (12),
    .RESPONSE_BITS (16)
  ) u_ref_dest (
    .clk                 (ref_clk),
    .rst_n               (ref_reset_n),
    .sync_rst_n          (ref_crossing_reset_n),
    .request             (ref_request),
    .request_payload     (ref_request_payload),
    .acknowledge         (ref_acknowledge),
    .acknowledge_payload (ref_acknowledge_payload),
    .armed               (ref_armed),
    .responder_ready     (pll_access_ready),
    .issue               (pll_access_valid),
    .issue_payload       (ref_issue_payload),
    .response            (pll_access_done),
    .response_payload    (pll_access_rdata)
  );

  assign pll_access_write = ref_issue_payload[11];
  assign pll_access_word = ref_issue_payload[10];
  assign pll_access_wdata = ref_issue_payload[9:0];

endmodule
