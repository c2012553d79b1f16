// AHB-Lite register slave

module mpa_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // synchronised state of the other domains
  input  logic        core_ready,
  input  logic        core_armed,
  input  logic        ref_ready,
  input  logic        ref_armed,
  input  logic        lock_qualified,
  input  logic        pll_busy,

  // core register crossing
  output logic        core_start,
  output logic        core_abort,
  output logic [35:0] core_payload,
  input  logic        core_idle,
  input  logic        core_done,
  input  logic [32:0] core_response,

  // PLL register crossing
  output logic        ref_start,
  output logic        ref_abort,
  output logic [11:0] ref_payload,
  input  logic        ref_idle,
  input  logic        ref_done,
  input  logic [31:0] ref_response
);

  localparam logic [31:0] ID_VALUE = 32'h4D504101;

  // register words
  localparam logic [2:0] WORD_STATUS = 3'd1;
  localparam logic [2:0] WORD_PLL_CTRL = 3'd2;
  localparam logic [2:0] WORD_PLL_STATUS = 3'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT_CORE,
    STATE_WAIT_REF,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic        transfer;
  logic        address_write;
  logic [2:0]  address_word;
  logic        address_legal;
  logic [1:0]  settle_count;
  logic        settled;
  logic        core_word;
  logic        ref_word;

  // a transfer's address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1]
                    && (state == STATE_IDLE || state == STATE_ERROR_SECOND);

  // The synchronisers from the other domains restart with this domain's reset:
  // decide nothing until they have filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = (settle_count == 2'd3);

  assign core_word = address_word[2];
  assign ref_word = (address_word == WORD_PLL_CTRL) || (address_word == WORD_PLL_STATUS);

  assign core_payload = {address_write, address_word, ahb_hwdata};
  assign ref_payload = {address_write, address_word[0], ahb_hwdata[9:0]};

  assign core_start = (state == STATE_DECODE) && settled && address_legal && core_word
                      && core_ready && core_armed && core_idle;
  assign ref_start = (state == STATE_DECODE) && settled && address_legal && ref_word
                     && ref_ready && ref_armed && ref_idle;

  // end a wait with an error when the other domain is reset
  assign core_abort = (state == STATE_WAIT_CORE) && !(core_ready && core_armed);
  assign ref_abort = (state == STATE_WAIT_REF) && !(ref_ready && ref_armed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      address_write <= 1'b0;
      address_word <= '0;
      address_legal <= 1'b0;
      // no transfer is taken while the slave is in reset
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            state <= STATE_DECODE;
            ahb_hreadyout <= 1'b0;
            address_write <= ahb_hwrite;
            address_word <= ahb_haddr[4:2];
            // word accesses to the eight words only
            address_legal <= (ahb_hsize == 3'd2) && (ahb_haddr[11:5] == '0) && (ahb_haddr[1:0] == 2'b00);
          end else begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        STATE_DECODE: begin
          if (!address_legal) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!settled) begin
            state <= STATE_DECODE;
          end else if (core_word) begin
            if (!core_ready) begin
              state <= STATE_ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else if (core_start) begin
              state <= STATE_WAIT_CORE;
            end
          end else if (ref_word) begin
            if (!ref_ready) begin
              state <= STATE_ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else if (ref_start) begin
              state <= STATE_WAIT_REF;
            end
          end else begin
            // ID and STATUS answer here; writes to them are ignored
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            if (address_write) begin
              ahb_hrdata <= '0;
            end else if (address_word == WORD_STATUS) begin
              ahb_hrdata <= {29'd0, pll_busy, lock_qualified, core_ready};
            end else begin
              ahb_hrdata <= ID_VALUE;
            end
          end
        end

        STATE_WAIT_CORE: begin
          if (core_abort) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (core_done) begin
            ahb_hrdata <= core_response[31:0];
            if (core_response[32]) begin
              state <= STATE_ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= STATE_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        STATE_WAIT_REF: begin
          if (ref_abort) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (ref_done) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= ref_response;
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

endmodule
