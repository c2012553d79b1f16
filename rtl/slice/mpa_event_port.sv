// Event queue and port

module mpa_event_port
  import mpa_pkg::*;
  import mpa_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push0,
  input  logic [EVENT_BITS-1:0] data0,
  input  logic                  push1,
  input  logic [EVENT_BITS-1:0] data1,
  output logic                  room,

  output logic                  evt_valid,
  output logic [EVENT_BITS-1:0] evt_data,
  input  logic                  evt_credit
);

  localparam int INDEX_BITS = $clog2(EVENT_DEPTH);

  logic [EVENT_DEPTH-1:0][EVENT_BITS-1:0] queue;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   stored;
  logic [2:0]            credits;
  logic                  send;
  logic [1:0]            pushes;

  assign send = (stored != '0) && (credits != 3'd0);
  assign pushes = {1'b0, push0} + {1'b0, push1};

  logic [INDEX_BITS:0] stored_next;

  assign stored_next = stored + (INDEX_BITS + 1)'(pushes) - (INDEX_BITS + 1)'(send);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      credits <= 3'(EVENT_CREDITS);
      evt_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      write_index <= write_index + INDEX_BITS'(pushes);
      if (send) begin
        read_index <= read_index + 1'b1;
      end
      stored <= stored_next;
      // Keep room for two groups in flight and a write-back's pair of events.
      room <= (stored_next <= (INDEX_BITS + 1)'(EVENT_DEPTH - 6));
      credits <= credits + {2'd0, evt_credit} - {2'd0, send};
      evt_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (push0) begin
      queue[write_index] <= data0;
    end
    if (push1) begin
      queue[write_index + INDEX_BITS'(push0)] <= data1;
    end
    if (send) begin
      evt_data <= queue[read_index];
    end
  end

endmodule
