module lpcb_ahb (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        test_enable,

  // ahb-lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // register file in the clk domain
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:2]  req_address,
  output logic [31:0] req_wdata,
  output logic        hclk_ready,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        clk_ready,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT,
    STATE_ERROR,
    STATE_ERROR_END,
    STATE_EARLY,
    STATE_LATE
  } state_t;

  state_t      state;
  logic        transfer;
  logic        accept;
  logic        address_error;
  logic        transfer_error;
  logic        clk_ready_sync;
  logic        status_known;
  logic        ack_sync;
  logic [1:0]  ack_delay;
  logic        ack_seen;
  logic        ack_arrived;
  logic        read_done;
  logic        address_load;
  logic        wdata_load;
  logic        rdata_load;
  logic        address_clk;
  logic        wdata_clk;
  logic        rdata_clk;

  // address phase
  assign accept = state == STATE_IDLE || state == STATE_ERROR_END;
  assign transfer = accept && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_error = ahb_hsize != 3'd2
                      || ahb_haddr[1:0] != 2'd0
                      || ahb_haddr[11:7] != 5'd0
                      || ahb_haddr[6] && ahb_haddr[5:3] != 3'd0
                      || ahb_haddr[6:2] == 5'd7
                      || ahb_haddr[6:2] == 5'd11
                      || ahb_haddr[6:2] == 5'd15;

  // held request, never reset so that a request already on its way to the
  // clk domain keeps its address and data through an hclk reset, and so that a
  // transfer that arrives while the synchronized reset is still low is kept
  assign address_load = transfer;

  lpcb_clock_gate u_address_gate (
    .clk        (hclk),
    .enable     (address_load),
    .test_enable(test_enable),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    req_address <= ahb_haddr[6:2];
    req_write <= ahb_hwrite;
    transfer_error <= address_error;
  end

  assign wdata_load = state == STATE_DECODE && req_write && status_known;

  lpcb_clock_gate u_wdata_gate (
    .clk        (hclk),
    .enable     (wdata_load),
    .test_enable(test_enable),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    req_wdata <= ahb_hwdata;

  // status of the other domain
  always_ff @(posedge hclk)
    if (!hreset_n)
      hclk_ready <= 1'b0;
    else
      hclk_ready <= 1'b1;

  lpcb_sync u_clk_ready_sync (
    .clk    (hclk),
    .reset_n(hreset_n),
    .d      (clk_ready),
    .q      (clk_ready_sync)
  );

  // clk_ready_sync is not known until its synchronizer has refilled after an
  // hclk reset, so a transfer waits for it rather than take the reset value as
  // a clk reset
  always_ff @(posedge hclk)
    if (!hreset_n)
      status_known <= 1'b0;
    else
      status_known <= hclk_ready;

  // the acknowledge runs two cycles behind clk_ready, so that a toggle cleared
  // by a clk reset arrives only after clk_ready_sync has fallen and is ignored
  lpcb_sync u_ack_sync (
    .clk    (hclk),
    .reset_n(hreset_n),
    .d      (ack_toggle),
    .q      (ack_sync)
  );

  always_ff @(posedge hclk)
    if (!hreset_n)
      ack_delay <= 2'b00;
    else
      ack_delay <= {ack_delay[0], ack_sync};

  assign ack_arrived = state == STATE_WAIT && clk_ready_sync && ack_delay[1] != ack_seen;

  // data phase
  always_ff @(posedge hclk)
    if (!hreset_n) begin
      ahb_hresp <= 1'b0;
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;

      // the master drives IDLE while hrst_n is low, so a transfer seen here
      // came after the pin rose and waits with hreadyout low for the release,
      // which takes at most two more edges when the pin rises inside the
      // synchronizer's setup window; a hold still in reset after that belongs
      // to a new pin reset and is dropped
      if (transfer) begin
        state <= STATE_EARLY;
        ahb_hreadyout <= 1'b0;
      end else if (state == STATE_EARLY) begin
        state <= STATE_LATE;
        ahb_hreadyout <= 1'b0;
      end else begin
        state <= STATE_IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      if (!clk_ready_sync) begin
        req_toggle <= 1'b0;
        ack_seen <= 1'b0;
      end

      case (state)
        STATE_DECODE, STATE_EARLY, STATE_LATE:
          if (transfer_error || status_known && !clk_ready_sync) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (status_known) begin
            state <= STATE_WAIT;
            req_toggle <= !req_toggle;
          end else begin
            state <= STATE_DECODE;
          end

        STATE_WAIT:
          if (!clk_ready_sync) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (ack_arrived) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ack_seen <= ack_delay[1];
          end

        STATE_ERROR: begin
          state <= STATE_ERROR_END;
          ahb_hreadyout <= 1'b1;
        end

        // idle, or the last cycle of an error
        default: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            state <= STATE_DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end

  // read data
  assign read_done = ack_arrived && !req_write;
  // the gate opens in reset, or the synchronous reset would never reach the register
  assign rdata_load = read_done || !hreset_n;

  lpcb_clock_gate u_rdata_gate (
    .clk        (hclk),
    .enable     (rdata_load),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    if (!hreset_n)
      ahb_hrdata <= 32'd0;
    else
      ahb_hrdata <= ack_rdata;

  // interrupt
  lpcb_sync u_irq_sync (
    .clk    (hclk),
    .reset_n(hreset_n),
    .d      (irq_level),
    .q      (ahb_irq)
  );

endmodule
