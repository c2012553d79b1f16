// Ingress buffer

module mpa_ingress_buffer
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // slice ingress port
  input  logic                 in_valid,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [DESC_BITS-1:0] in_desc,
  output logic                 in_credit,

  // credits start once the state SRAMs are clear
  input  logic                 clear_done,

  // descriptor queue
  output logic                 desc_valid,
  output logic [10:0]          desc_conn,
  output logic [31:0]          desc_seq,
  output logic [12:0]          desc_length,
  input  logic                 desc_pop,
  output logic [6:0]           desc_count,

  // head rows for the serialiser
  output logic [DATA_BITS-1:0] front_row,
  output logic [DATA_BITS-1:0] next_row,
  output logic [2:0]           head_count,
  input  logic                 row_pop,

  // single-row fetch for the marker locator
  input  logic                 fetch_request,
  input  logic [5:0]           fetch_row,
  input  logic [2:0]           fetch_step,
  output logic                 fetch_done,
  output logic [DATA_BITS-1:0] fetch_data
);

  localparam int DESC_ENTRY_BITS = 11 + 32 + 13;

  // input register
  logic                 beat_valid;
  logic [DATA_BITS-1:0] beat_data;
  logic [DESC_BITS-1:0] beat_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_desc <= in_desc;
  end

  // row pointers
  logic [5:0] write_row;
  logic [5:0] front_index;
  logic [6:0] unread_rows;
  logic [2:0] head_rows;
  logic [1:0] inflight;
  logic       pop;

  assign pop = row_pop && (head_rows != 3'd0);

  // port use
  logic       fetch_pending;
  logic       fetch_ready;
  logic       fetch_issue;
  logic       prefetch_issue;
  logic       bypass;
  logic [6:0] stored_only;
  logic [5:0] fetch_offset;
  logic [6:0] fetch_distance;
  logic [5:0] fetch_address;
  logic [5:0] read_address;
  logic       prefetch_return;
  logic       prefetch_stage;
  logic       fetch_stage;
  logic       fetch_return;

  assign stored_only = unread_rows - {4'd0, head_rows} - {5'd0, inflight};

  // Count the marker's distance from the front in 7 bits. The segment's first row is
  // stored, but the marker's row may lie up to 7 rows further and not be written yet.
  assign fetch_offset = fetch_row - front_index;
  assign fetch_distance = {1'b0, fetch_offset} + {4'd0, fetch_step};
  assign fetch_address = fetch_row + 6'(fetch_step);
  assign fetch_ready = fetch_distance < unread_rows;
  assign fetch_issue = fetch_pending && fetch_ready && !beat_valid;
  assign prefetch_issue = !beat_valid && !fetch_issue && (stored_only != 7'd0)
                          && ({1'b0, head_rows} + {2'b0, inflight} < 4'(HEAD_ROWS));
  assign bypass = beat_valid && (inflight == 2'd0) && (unread_rows == {4'd0, head_rows})
                  && (head_rows < 3'(HEAD_ROWS));
  assign read_address = fetch_issue ? fetch_address : front_index + 6'(head_rows) + 6'(inflight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      front_index <= '0;
      unread_rows <= '0;
      head_rows <= '0;
      inflight <= '0;
      prefetch_stage <= 1'b0;
      prefetch_return <= 1'b0;
      fetch_stage <= 1'b0;
      fetch_return <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      prefetch_stage <= prefetch_issue;
      prefetch_return <= prefetch_stage;
      fetch_stage <= fetch_issue;
      fetch_return <= fetch_stage;

      // count stored rows
      if (beat_valid) begin
        write_row <= write_row + 6'd1;
      end
      if (pop) begin
        front_index <= front_index + 6'd1;
      end
      unread_rows <= unread_rows + {6'd0, beat_valid} - {6'd0, pop};

      // count head rows
      head_rows <= head_rows - {2'b0, pop} + {2'b0, bypass || prefetch_return};
      inflight <= inflight + {1'b0, prefetch_issue} - {1'b0, prefetch_return};

      // hold a fetch until its row is written
      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end else if (fetch_issue) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // row SRAM pair
  logic [DATA_BITS-1:0] stored_data;

  mpa_sram_64x256 u_row_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (fetch_issue || prefetch_issue),
    .write      (beat_valid),
    .address    (beat_valid ? write_row : read_address),
    .write_data (beat_data[255:0]),
    .read_data  (stored_data[255:0])
  );

  mpa_sram_64x256 u_row_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (fetch_issue || prefetch_issue),
    .write      (beat_valid),
    .address    (beat_valid ? write_row : read_address),
    .write_data (beat_data[511:256]),
    .read_data  (stored_data[511:256])
  );

  assign fetch_done = fetch_return;
  assign fetch_data = stored_data;

  // Keep the head rows in place and move pointers, so a pop loads no data flops.
  logic [HEAD_ROWS-1:0][DATA_BITS-1:0] head;
  logic [2:0] head_front;
  logic [2:0] head_second;
  logic [2:0] head_write;

  function automatic logic [2:0] head_step(input logic [2:0] slot, input logic [2:0] steps);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, steps};
    return (sum >= 4'(HEAD_ROWS)) ? 3'(sum - 4'(HEAD_ROWS)) : 3'(sum);
  endfunction

  assign head_second = head_step(head_front, 3'd1);
  assign head_write = head_step(head_front, head_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_front <= '0;
    end else if (pop) begin
      head_front <= head_second;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HEAD_ROWS; slot++) begin
      if ((bypass || prefetch_return) && head_write == 3'(slot)) begin
        head[slot] <= bypass ? beat_data : stored_data;
      end
    end
  end

  assign front_row = head[head_front];
  assign next_row = head[head_second];
  assign head_count = head_rows;

  // descriptor queue
  logic [DESC_DEPTH-1:0][DESC_ENTRY_BITS-1:0] desc_queue;
  logic [5:0] desc_write;
  logic [5:0] desc_read;
  logic [6:0] desc_stored;
  logic       desc_push;
  logic       desc_direct;
  logic [DESC_ENTRY_BITS-1:0] desc_entry;
  logic [DESC_ENTRY_BITS-1:0] desc_head;

  assign desc_push = beat_valid && beat_desc[IN_FIRST_BIT];
  assign desc_entry = {beat_desc[IN_CONN_LSB +: 11], beat_desc[IN_SEQ_LSB +: 32],
                       beat_desc[IN_SEGLEN_LSB +: 13]};
  assign desc_direct = (desc_stored == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read <= '0;
      desc_stored <= '0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 6'd1;
      end
      if (desc_pop) begin
        desc_read <= desc_read + 6'd1;
      end
      desc_stored <= desc_stored + {6'd0, desc_push} - {6'd0, desc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_queue[desc_write] <= desc_entry;
    end
  end

  // Let the first descriptor of an idle slice pass straight from the input register.
  assign desc_head = desc_direct ? desc_entry : desc_queue[desc_read];
  assign desc_valid = !desc_direct || desc_push;
  assign desc_conn = desc_head[55:45];
  assign desc_seq = desc_head[44:13];
  assign desc_length = desc_head[12:0];
  assign desc_count = desc_stored + {6'd0, desc_push};

  // credit return, a cycle after the row is freed
  logic [6:0] credits_owed;
  logic       freed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= '0;
      in_credit <= 1'b0;
      freed <= 1'b0;
    end else begin
      freed <= pop;
      credits_owed <= credits_owed + (clear_done ? 7'(INGRESS_CREDITS) : 7'd0)
                      + {6'd0, freed} - {6'd0, credits_owed != 7'd0};
      in_credit <= (credits_owed != 7'd0);
    end
  end

endmodule
