// Ingress port

module mpa_ingress_port
  import mpa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           hold,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [DATA_BITS-1:0]           in_data,
  input  logic [DESC_BITS-1:0]           in_desc,

  output logic [SLICES-1:0]              bus_valid,
  output logic [DESC_BITS+DATA_BITS-1:0] bus_beat,

  input  logic [SLICES-1:0]              credit_return,
  output logic                           slices_ready
);

  localparam int BEAT_BITS = DESC_BITS + DATA_BITS;
  localparam int SLICE_BITS = $clog2(SLICES);

  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 ready_q;

  logic                 discarding;
  logic                 in_drop;
  logic                 head_drop;
  logic                 skid_drop;

  logic [6:0]           credit_count [SLICES];
  logic [SLICES-1:0]    credit_available;
  logic [SLICES-1:0]    first_credit_seen;

  logic                  push;
  logic                  send;
  logic                  advance;
  logic                  skid_valid_next;
  logic [SLICE_BITS-1:0] head_slice;
  logic [SLICES-1:0]     head_target;

  assign head_target = SLICES'(1) << head_slice;

  assign push = in_valid && ready_q;

  // Take and drop every beat from a core reset up to the next first beat,
  // because the slices count their buffer rows from first beats' lengths.
  // Each beat carries its mark from the input, off the ready path.
  assign in_drop = discarding && !in_desc[IN_FIRST_BIT];

  // send the head when its slice holds a credit, drop a marked head at once
  assign send = head_valid && !head_drop && credit_available[head_slice];
  assign advance = head_valid && (head_drop || credit_available[head_slice]);

  // head and skid registers
  always_comb begin
    skid_valid_next = skid_valid;
    if (head_valid && !advance && push) begin
      skid_valid_next = 1'b1;
    end else if (advance) begin
      skid_valid_next = skid_valid && push;
    end
  end

  // Keep the head's slice number in flops with a reset, so that the credit
  // select is never unknown after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      head_valid <= 1'b0;
      head_slice <= '0;
      head_drop <= 1'b0;
      skid_valid <= 1'b0;
      skid_drop <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      // stop discarding at a first beat
      if (push) begin
        discarding <= in_drop;
      end

      if (advance || !head_valid) begin
        head_valid <= skid_valid || push;
        head_slice <= skid_valid ? skid_beat[DATA_BITS + IN_CONN_LSB +: SLICE_BITS]
                                 : in_desc[IN_CONN_LSB +: SLICE_BITS];
        head_drop <= skid_valid ? skid_drop : in_drop;
      end
      skid_valid <= skid_valid_next;
      if (push && head_valid && !advance) begin
        skid_drop <= in_drop;
      end

      // accept nothing until every slice has finished its clear, nor in a hold
      ready_q <= !skid_valid_next && (&first_credit_seen) && !hold;
    end
  end

  // gate the wide registers
  logic head_clk;
  logic skid_clk;

  mpa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((advance || !head_valid) && (skid_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mpa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && head_valid && !advance),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : {in_desc, in_data};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= {in_desc, in_data};
  end

  assign in_ready = ready_q;

  // per-slice credit counters
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    logic taken;
    logic [6:0] count_next;

    assign taken = send && head_target[slice];

    always_comb begin
      count_next = credit_count[slice];
      if (credit_return[slice] && !taken) begin
        count_next = credit_count[slice] + 1'b1;
      end else if (taken && !credit_return[slice]) begin
        count_next = credit_count[slice] - 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count[slice] <= '0;
        credit_available[slice] <= 1'b0;
        first_credit_seen[slice] <= 1'b0;
      end else begin
        credit_count[slice] <= count_next;
        credit_available[slice] <= (count_next != '0);
        if (credit_return[slice]) begin
          first_credit_seen[slice] <= 1'b1;
        end
      end
    end
  end

  // a slice returns credits only once its clear is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &first_credit_seen;
    end
  end

  assign bus_valid = send ? head_target : '0;
  assign bus_beat = head_beat;

endmodule
