// MPA engine top level

module mpa_top
  import mpa_pkg::*;
(
  // ingress from the TCP receive engine
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [DESC_BITS-1:0]   in_desc,

  // egress to the DDP placement engine
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [DATA_BITS-1:0]   out_data,
  output logic [DESC_BITS-1:0]   out_desc,

  // events to the receive queue manager
  output logic                   evt_valid,
  input  logic                   evt_ready,
  output logic [EVENT_BITS-1:0]  evt_data,

  // AHB-Lite registers
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // clocks and resets
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   core_rst_n,
  input  logic                   ref_clk,
  input  logic                   ref_rst_n,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [67:0]            scan_in,
  output logic [67:0]            scan_out
);

  localparam int BEAT_BITS = DESC_BITS + DATA_BITS;
  localparam int COLUMNS = SLICES / 2;

  // clocks and resets
  logic       core_clk;
  logic       pll_lock;
  logic [7:0] pll_div;
  logic       pll_bypass;
  logic       pll_pwrdn;
  logic       core_hold;
  logic       core_enable;
  logic       applied_bypass;
  logic       lock_qualified;
  logic       pll_busy;
  logic       core_request_n;
  logic       core_reset_n;
  logic [COLUMNS-1:0] column_reset_n;
  logic       fabric_reset_n;
  logic       ref_reset_n;
  logic       port_hold;
  logic       core_crossing_reset_n;
  logic       ref_crossing_reset_n;

  // ingress bus, one segment per station boundary
  logic [SLICES-1:0]    ingress_valid [COLUMNS+1];
  logic [BEAT_BITS-1:0] ingress_beat [COLUMNS+1];
  logic [SLICES-1:0]    ingress_credit [COLUMNS+1];
  logic                 slices_ready;

  // egress bus
  logic                 egress_valid [COLUMNS+1];
  logic [BEAT_BITS-1:0] egress_beat [COLUMNS+1];
  logic                 egress_credit [COLUMNS+1];

  // slice ports
  logic [SLICES-1:0]     slice_in_valid;
  logic [DATA_BITS-1:0]  column_in_data [COLUMNS];
  logic [DESC_BITS-1:0]  column_in_desc [COLUMNS];
  logic [SLICES-1:0]     slice_in_credit;
  logic [SLICES-1:0]     slice_out_valid;
  logic [DATA_BITS-1:0]  slice_out_data [SLICES];
  logic [DESC_BITS-1:0]  slice_out_desc [SLICES];
  logic [SLICES-1:0]     slice_out_credit;
  logic [SLICES-1:0]     slice_evt_valid;
  logic [EVENT_BITS-1:0] slice_evt_data [SLICES];
  logic [SLICES-1:0]     slice_evt_credit;
  logic [SLICES-1:0]     reg_req_valid;
  logic [1:0]            reg_req_op [COLUMNS];
  logic [7:0]            reg_req_conn [COLUMNS];
  logic [40:0]           reg_req_wdata [COLUMNS];
  logic [SLICES-1:0]     reg_rsp_valid;
  logic [41:0]           reg_rsp_rdata [SLICES];

  // PLL controller interface
  logic        pll_access_valid;
  logic        pll_access_write;
  logic        pll_access_word;
  logic [9:0]  pll_access_wdata;
  logic        pll_access_ready;
  logic        pll_access_done;
  logic [15:0] pll_access_rdata;

  // core clock
  core_pll u_pll (
    .ref_in  (ref_clk),
    .clk_out (core_clk),
    .lock    (pll_lock),
    .div     (pll_div),
    .bypass  (pll_bypass),
    .pwrdn   (pll_pwrdn)
  );

  mpa_pll_ctrl u_pll_ctrl (
    .clk            (ref_clk),
    .rst_n          (ref_reset_n),
    .test_mode      (test_mode),
    .access_valid   (pll_access_valid),
    .access_write   (pll_access_write),
    .access_word    (pll_access_word),
    .access_wdata   (pll_access_wdata),
    .access_ready   (pll_access_ready),
    .access_done    (pll_access_done),
    .access_rdata   (pll_access_rdata),
    .pll_lock       (pll_lock),
    .pll_div        (pll_div),
    .pll_bypass     (pll_bypass),
    .pll_pwrdn      (pll_pwrdn),
    .lock_qualified (lock_qualified),
    .busy           (pll_busy),
    .core_hold      (core_hold),
    .core_enable    (core_enable),
    .applied_bypass (applied_bypass)
  );

  mpa_reset_gen u_reset_gen (
    .core_clk              (core_clk),
    .fabric_clk            (fabric_clk),
    .ref_clk               (ref_clk),
    .test_mode             (test_mode),
    .core_rst_n            (core_rst_n),
    .fabric_rst_n          (fabric_rst_n),
    .ref_rst_n             (ref_rst_n),
    .pll_lock              (pll_lock),
    .applied_bypass        (applied_bypass),
    .core_enable           (core_enable),
    .core_hold             (core_hold),
    .core_request_n        (core_request_n),
    .core_reset_n          (core_reset_n),
    .fabric_reset_n        (fabric_reset_n),
    .ref_reset_n           (ref_reset_n),
    .port_hold             (port_hold),
    .core_crossing_reset_n (core_crossing_reset_n),
    .ref_crossing_reset_n  (ref_crossing_reset_n)
  );

  // ingress port at the west edge
  // Release the core reset one edge later in each column, so that the long
  // spine wires from the central synchroniser get a whole cycle.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_reset
    mpa_reset_stage u_stage (
      .clk       (core_clk),
      .rst_in_n  (core_request_n),
      .release_n (core_reset_n),
      .test_mode (test_mode),
      .rst_out_n (column_reset_n[column])
    );
  end

  mpa_ingress_port u_ingress_port (
    .clk           (core_clk),
    .rst_n         (column_reset_n[0]),
    .scan_en       (scan_en),
    .hold          (port_hold),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_desc       (in_desc),
    .bus_valid     (ingress_valid[0]),
    .bus_beat      (ingress_beat[0]),
    .credit_return (ingress_credit[0]),
    .slices_ready  (slices_ready)
  );

  assign ingress_credit[COLUMNS] = '0;
  assign egress_valid[0] = 1'b0;
  assign egress_beat[0] = '0;

  // stations under each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    mpa_ingress_station #(
      .COLUMN (column)
    ) u_ingress_station (
      .clk             (core_clk),
      .rst_n           (column_reset_n[column]),
      .scan_en         (scan_en),
      .west_valid      (ingress_valid[column]),
      .west_beat       (ingress_beat[column]),
      .east_valid      (ingress_valid[column+1]),
      .east_beat       (ingress_beat[column+1]),
      .north_in_valid  (slice_in_valid[column]),
      .south_in_valid  (slice_in_valid[column+COLUMNS]),
      .column_in_data  (column_in_data[column]),
      .column_in_desc  (column_in_desc[column]),
      .north_in_credit (slice_in_credit[column]),
      .south_in_credit (slice_in_credit[column+COLUMNS]),
      .east_credit     (ingress_credit[column+1]),
      .west_credit     (ingress_credit[column])
    );

    mpa_egress_station #(
      .COLUMN (column)
    ) u_egress_station (
      .clk              (core_clk),
      .rst_n            (column_reset_n[column]),
      .scan_en          (scan_en),
      .west_valid       (egress_valid[column]),
      .west_beat        (egress_beat[column]),
      .west_credit      (egress_credit[column]),
      .north_out_valid  (slice_out_valid[column]),
      .north_out_data   (slice_out_data[column]),
      .north_out_desc   (slice_out_desc[column]),
      .north_out_credit (slice_out_credit[column]),
      .south_out_valid  (slice_out_valid[column+COLUMNS]),
      .south_out_data   (slice_out_data[column+COLUMNS]),
      .south_out_desc   (slice_out_desc[column+COLUMNS]),
      .south_out_credit (slice_out_credit[column+COLUMNS]),
      .east_valid       (egress_valid[column+1]),
      .east_beat        (egress_beat[column+1]),
      .east_credit      (egress_credit[column+1])
    );
  end

  // egress port at the east edge
  mpa_egress_port u_egress_port (
    .clk         (core_clk),
    .rst_n       (column_reset_n[COLUMNS-1]),
    .scan_en     (scan_en),
    .hold        (port_hold),
    .west_valid  (egress_valid[COLUMNS]),
    .west_beat   (egress_beat[COLUMNS]),
    .west_credit (egress_credit[COLUMNS]),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_desc    (out_desc)
  );

  mpa_event_merge u_event_merge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .hold             (port_hold),
    .slice_evt_valid  (slice_evt_valid),
    .slice_evt_data   (slice_evt_data),
    .slice_evt_credit (slice_evt_credit),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_data         (evt_data)
  );

  mpa_reg_block u_reg_block (
    .fabric_clk            (fabric_clk),
    .fabric_reset_n        (fabric_reset_n),
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .core_crossing_reset_n (core_crossing_reset_n),
    .ref_clk               (ref_clk),
    .ref_rst_n             (ref_rst_n),
    .ref_reset_n           (ref_reset_n),
    .ref_crossing_reset_n  (ref_crossing_reset_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .core_ready            (slices_ready),
    .pll_access_valid      (pll_access_valid),
    .pll_access_write      (pll_access_write),
    .pll_access_word       (pll_access_word),
    .pll_access_wdata      (pll_access_wdata),
    .pll_access_ready      (pll_access_ready),
    .pll_access_done       (pll_access_done),
    .pll_access_rdata      (pll_access_rdata),
    .lock_qualified        (lock_qualified),
    .pll_busy              (pll_busy),
    .reg_req_valid         (reg_req_valid),
    .reg_req_op            (reg_req_op),
    .reg_req_conn          (reg_req_conn),
    .reg_req_wdata         (reg_req_wdata),
    .reg_rsp_valid         (reg_rsp_valid),
    .reg_rsp_rdata         (reg_rsp_rdata)
  );

  // the top's own chains are stitched later
  assign scan_out[3:0] = '0;

  // partitions, north row then south row
  mpa_slice u_slice0 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[0]),
    .in_valid      (slice_in_valid[0]),
    .in_data       (column_in_data[0]),
    .in_desc       (column_in_desc[0]),
    .in_credit     (slice_in_credit[0]),
    .out_valid     (slice_out_valid[0]),
    .out_data      (slice_out_data[0]),
    .out_desc      (slice_out_desc[0]),
    .out_credit    (slice_out_credit[0]),
    .evt_valid     (slice_evt_valid[0]),
    .evt_data      (slice_evt_data[0]),
    .evt_credit    (slice_evt_credit[0]),
    .reg_req_valid (reg_req_valid[0]),
    .reg_req_op    (reg_req_op[0]),
    .reg_req_conn  (reg_req_conn[0]),
    .reg_req_wdata (reg_req_wdata[0]),
    .reg_rsp_valid (reg_rsp_valid[0]),
    .reg_rsp_rdata (reg_rsp_rdata[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:4]),
    .scan_out      (scan_out[11:4])
  );

  mpa_slice u_slice1 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[1]),
    .in_valid      (slice_in_valid[1]),
    .in_data       (column_in_data[1]),
    .in_desc       (column_in_desc[1]),
    .in_credit     (slice_in_credit[1]),
    .out_valid     (slice_out_valid[1]),
    .out_data      (slice_out_data[1]),
    .out_desc      (slice_out_desc[1]),
    .out_credit    (slice_out_credit[1]),
    .evt_valid     (slice_evt_valid[1]),
    .evt_data      (slice_evt_data[1]),
    .evt_credit    (slice_evt_credit[1]),
    .reg_req_valid (reg_req_valid[1]),
    .reg_req_op    (reg_req_op[1]),
    .reg_req_conn  (reg_req_conn[1]),
    .reg_req_wdata (reg_req_wdata[1]),
    .reg_rsp_valid (reg_rsp_valid[1]),
    .reg_rsp_rdata (reg_rsp_rdata[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:12]),
    .scan_out      (scan_out[19:12])
  );

  mpa_slice u_slice2 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[2]),
    .in_valid      (slice_in_valid[2]),
    .in_data       (column_in_data[2]),
    .in_desc       (column_in_desc[2]),
    .in_credit     (slice_in_credit[2]),
    .out_valid     (slice_out_valid[2]),
    .out_data      (slice_out_data[2]),
    .out_desc      (slice_out_desc[2]),
    .out_credit    (slice_out_credit[2]),
    .evt_valid     (slice_evt_valid[2]),
    .evt_data      (slice_evt_data[2]),
    .evt_credit    (slice_evt_credit[2]),
    .reg_req_valid (reg_req_valid[2]),
    .reg_req_op    (reg_req_op[2]),
    .reg_req_conn  (reg_req_conn[2]),
    .reg_req_wdata (reg_req_wdata[2]),
    .reg_rsp_valid (reg_rsp_valid[2]),
    .reg_rsp_rdata (reg_rsp_rdata[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:20]),
    .scan_out      (scan_out[27:20])
  );

  mpa_slice u_slice3 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[3]),
    .in_valid      (slice_in_valid[3]),
    .in_data       (column_in_data[3]),
    .in_desc       (column_in_desc[3]),
    .in_credit     (slice_in_credit[3]),
    .out_valid     (slice_out_valid[3]),
    .out_data      (slice_out_data[3]),
    .out_desc      (slice_out_desc[3]),
    .out_credit    (slice_out_credit[3]),
    .evt_valid     (slice_evt_valid[3]),
    .evt_data      (slice_evt_data[3]),
    .evt_credit    (slice_evt_credit[3]),
    .reg_req_valid (reg_req_valid[3]),
    .reg_req_op    (reg_req_op[3]),
    .reg_req_conn  (reg_req_conn[3]),
    .reg_req_wdata (reg_req_wdata[3]),
    .reg_rsp_valid (reg_rsp_valid[3]),
    .reg_rsp_rdata (reg_rsp_rdata[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:28]),
    .scan_out      (scan_out[35:28])
  );

  mpa_slice u_slice4 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[0]),
    .in_valid      (slice_in_valid[4]),
    .in_data       (column_in_data[0]),
    .in_desc       (column_in_desc[0]),
    .in_credit     (slice_in_credit[4]),
    .out_valid     (slice_out_valid[4]),
    .out_data      (slice_out_data[4]),
    .out_desc      (slice_out_desc[4]),
    .out_credit    (slice_out_credit[4]),
    .evt_valid     (slice_evt_valid[4]),
    .evt_data      (slice_evt_data[4]),
    .evt_credit    (slice_evt_credit[4]),
    .reg_req_valid (reg_req_valid[4]),
    .reg_req_op    (reg_req_op[0]),
    .reg_req_conn  (reg_req_conn[0]),
    .reg_req_wdata (reg_req_wdata[0]),
    .reg_rsp_valid (reg_rsp_valid[4]),
    .reg_rsp_rdata (reg_rsp_rdata[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[43:36]),
    .scan_out      (scan_out[43:36])
  );

  mpa_slice u_slice5 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[1]),
    .in_valid      (slice_in_valid[5]),
    .in_data       (column_in_data[1]),
    .in_desc       (column_in_desc[1]),
    .in_credit     (slice_in_credit[5]),
    .out_valid     (slice_out_valid[5]),
    .out_data      (slice_out_data[5]),
    .out_desc      (slice_out_desc[5]),
    .out_credit    (slice_out_credit[5]),
    .evt_valid     (slice_evt_valid[5]),
    .evt_data      (slice_evt_data[5]),
    .evt_credit    (slice_evt_credit[5]),
    .reg_req_valid (reg_req_valid[5]),
    .reg_req_op    (reg_req_op[1]),
    .reg_req_conn  (reg_req_conn[1]),
    .reg_req_wdata (reg_req_wdata[1]),
    .reg_rsp_valid (reg_rsp_valid[5]),
    .reg_rsp_rdata (reg_rsp_rdata[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[51:44]),
    .scan_out      (scan_out[51:44])
  );

  mpa_slice u_slice6 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[2]),
    .in_valid      (slice_in_valid[6]),
    .in_data       (column_in_data[2]),
    .in_desc       (column_in_desc[2]),
    .in_credit     (slice_in_credit[6]),
    .out_valid     (slice_out_valid[6]),
    .out_data      (slice_out_data[6]),
    .out_desc      (slice_out_desc[6]),
    .out_credit    (slice_out_credit[6]),
    .evt_valid     (slice_evt_valid[6]),
    .evt_data      (slice_evt_data[6]),
    .evt_credit    (slice_evt_credit[6]),
    .reg_req_valid (reg_req_valid[6]),
    .reg_req_op    (reg_req_op[2]),
    .reg_req_conn  (reg_req_conn[2]),
    .reg_req_wdata (reg_req_wdata[2]),
    .reg_rsp_valid (reg_rsp_valid[6]),
    .reg_rsp_rdata (reg_rsp_rdata[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[59:52]),
    .scan_out      (scan_out[59:52])
  );

  mpa_slice u_slice7 (
    .clk           (core_clk),
    .rst_n         (column_reset_n[3]),
    .in_valid      (slice_in_valid[7]),
    .in_data       (column_in_data[3]),
    .in_desc       (column_in_desc[3]),
    .in_credit     (slice_in_credit[7]),
    .out_valid     (slice_out_valid[7]),
    .out_data      (slice_out_data[7]),
    .out_desc      (slice_out_desc[7]),
    .out_credit    (slice_out_credit[7]),
    .evt_valid     (slice_evt_valid[7]),
    .evt_data      (slice_evt_data[7]),
    .evt_credit    (slice_evt_credit[7]),
    .reg_req_valid (reg_req_valid[7]),
    .reg_req_op    (reg_req_op[3]),
    .reg_req_conn  (reg_req_conn[3]),
    .reg_req_wdata (reg_req_wdata[3]),
    .reg_rsp_valid (reg_rsp_valid[7]),
    .reg_rsp_rdata (reg_rsp_rdata[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[67:60]),
    .scan_out      (scan_out[67:60])
  );

endmodule
