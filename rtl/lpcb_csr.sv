module lpcb_csr (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  // requests from lpcb_ahb
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [6:2]   req_address,
  input  logic [31:0]  req_wdata,
  input  logic         hclk_ready,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic         clk_ready,
  output logic         irq_level,

  // configuration
  output logic [63:12] cfg_mem_base,
  output logic [5:0]   cfg_mem_size,
  output logic         cfg_mem_enable,
  output logic [63:12] cfg_mmio_base,
  output logic [5:0]   cfg_mmio_size,
  output logic         cfg_mmio_enable,
  output logic [7:0]   cfg_merge_window,
  output logic         cfg_flush,

  // events
  input  logic         evt_write_error,
  input  logic [15:0]  evt_write_error_seq,
  input  logic         evt_read_error,
  input  logic         evt_mmio_error,
  input  logic         evt_cmd_overflow,
  input  logic         evt_data_overflow,
  input  logic         evt_overlap,
  input  logic         evt_decode_fail,
  input  logic         evt_error_addr_valid,
  input  logic [47:0]  evt_error_addr
);

  localparam logic [31:0] BRIDGE_ID = 32'h4C50_4342;

  localparam logic [6:2] WORD_BRIDGE_ID = 5'd0;
  localparam logic [6:2] WORD_CONTROL = 5'd1;
  localparam logic [6:2] WORD_STATUS = 5'd2;
  localparam logic [6:2] WORD_IRQ_ENABLE = 5'd3;
  localparam logic [6:2] WORD_ERROR_SEQ = 5'd4;
  localparam logic [6:2] WORD_OVERLAP_COUNT = 5'd5;
  localparam logic [6:2] WORD_FAIL_COUNT = 5'd6;
  localparam logic [6:2] WORD_MEM_BASE_LO = 5'd8;
  localparam logic [6:2] WORD_MEM_BASE_HI = 5'd9;
  localparam logic [6:2] WORD_MEM_SIZE = 5'd10;
  localparam logic [6:2] WORD_MMIO_BASE_LO = 5'd12;
  localparam logic [6:2] WORD_MMIO_BASE_HI = 5'd13;
  localparam logic [6:2] WORD_MMIO_SIZE = 5'd14;
  localparam logic [6:2] WORD_ERROR_ADDR_LO = 5'd16;
  localparam logic [6:2] WORD_ERROR_ADDR_HI = 5'd17;

  logic        req_sync;
  logic [1:0]  req_delay;
  logic        req_seen;
  logic        hclk_ready_sync;
  logic        access;
  logic        write_access;
  logic [31:0] read_data;

  logic [4:0]  status;
  logic [4:0]  status_events;
  logic [4:0]  status_clear;
  logic [4:0]  status_next;
  logic [4:0]  irq_enable;
  logic [15:0] error_seq;
  logic [47:0] error_addr;
  logic        error_addr_armed;
  logic [31:0] overlap_count;
  logic [31:0] fail_count;
  logic [31:12] mem_base_lo;
  logic [31:0]  mem_base_hi;
  logic [31:12] mmio_base_lo;
  logic [31:0]  mmio_base_hi;
  logic [5:0]   mem_size_clipped;
  logic [5:0]  mmio_size_clipped;

  logic        window_load;
  logic        status_load;
  logic        irq_enable_load;
  logic        error_seq_load;
  logic        error_addr_load;
  logic        overlap_load;
  logic        fail_load;
  logic        mem_base_lo_load;
  logic        mem_base_hi_load;
  logic        mem_size_load;
  logic        mmio_base_lo_load;
  logic        mmio_base_hi_load;
  logic        mmio_size_load;
  logic        rdata_load;

  logic        window_clk;
  logic        status_clk;
  logic        irq_enable_clk;
  logic        error_seq_clk;
  logic        error_addr_clk;
  logic        overlap_clk;
  logic        fail_clk;
  logic        mem_base_lo_clk;
  logic        mem_base_hi_clk;
  logic        mem_size_clk;
  logic        mmio_base_lo_clk;
  logic        mmio_base_hi_clk;
  logic        mmio_size_clk;
  logic        rdata_clk;

  // status of the other domain
  always_ff @(posedge clk)
    if (!reset_n)
      clk_ready <= 1'b0;
    else
      clk_ready <= 1'b1;

  lpcb_sync u_hclk_ready_sync (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (hclk_ready),
    .q      (hclk_ready_sync)
  );

  // the request runs two cycles behind hclk_ready, so that a toggle cleared by
  // an hclk reset arrives only after hclk_ready_sync has fallen and is ignored
  lpcb_sync u_req_sync (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (req_toggle),
    .q      (req_sync)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      req_delay <= 2'b00;
    else
      req_delay <= {req_delay[0], req_sync};

  // handshake
  assign access = hclk_ready_sync && req_delay[1] != req_seen;
  assign write_access = access && req_write;

  always_ff @(posedge clk)
    if (!reset_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!hclk_ready_sync) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (access) begin
      req_seen <= req_delay[1];
      ack_toggle <= !ack_toggle;
    end

  // every gate below also opens in reset, or the synchronous reset would never
  // reach its registers

  // control
  assign window_load = write_access && req_address == WORD_CONTROL || !reset_n;

  lpcb_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_load),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk)
    if (!reset_n)
      cfg_merge_window <= 8'h40;
    else
      cfg_merge_window <= req_wdata[15:8];

  always_ff @(posedge clk)
    if (!reset_n)
      cfg_flush <= 1'b0;
    else
      cfg_flush <= write_access && req_address == WORD_CONTROL && req_wdata[0];

  // status, write one to clear, an event in the same cycle wins
  assign status_events = {evt_data_overflow, evt_cmd_overflow, evt_mmio_error, evt_read_error, evt_write_error};
  assign status_clear = write_access && req_address == WORD_STATUS ? req_wdata[4:0] : 5'd0;
  assign status_next = (status & ~status_clear) | status_events;
  assign status_load = |status_events || |status_clear || !reset_n;

  lpcb_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_load),
    .test_enable(test_enable),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk)
    if (!reset_n)
      status <= 5'd0;
    else
      status <= status_next;

  assign irq_enable_load = write_access && req_address == WORD_IRQ_ENABLE || !reset_n;

  lpcb_clock_gate u_irq_enable_gate (
    .clk        (clk),
    .enable     (irq_enable_load),
    .test_enable(test_enable),
    .gated_clk  (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk)
    if (!reset_n)
      irq_enable <= 5'd0;
    else
      irq_enable <= req_wdata[4:0];

  always_ff @(posedge clk)
    if (!reset_n)
      irq_level <= 1'b0;
    else
      irq_level <= |(status & irq_enable);

  // first bad write since write_error was last clear
  assign error_seq_load = evt_write_error && (!status[0] || status_clear[0]) || !reset_n;

  lpcb_clock_gate u_error_seq_gate (
    .clk        (clk),
    .enable     (error_seq_load),
    .test_enable(test_enable),
    .gated_clk  (error_seq_clk)
  );

  always_ff @(posedge error_seq_clk)
    if (!reset_n)
      error_seq <= 16'd0;
    else
      error_seq <= evt_write_error_seq;

  // error address
  // read_error and mmio_error are set when the error arrives, ahead of the
  // response that carries the address, so clearing both bits arms the load
  // rather than gating it
  assign error_addr_load = evt_error_addr_valid && error_addr_armed || !reset_n;

  always_ff @(posedge clk)
    if (!reset_n)
      error_addr_armed <= 1'b1;
    else
      error_addr_armed <= status_next[2:1] == 2'd0 || error_addr_armed && !evt_error_addr_valid;

  lpcb_clock_gate u_error_addr_gate (
    .clk        (clk),
    .enable     (error_addr_load),
    .test_enable(test_enable),
    .gated_clk  (error_addr_clk)
  );

  always_ff @(posedge error_addr_clk)
    if (!reset_n)
      error_addr <= 48'd0;
    else
      error_addr <= evt_error_addr;

  // saturating counters
  assign overlap_load = evt_overlap && overlap_count != 32'hFFFF_FFFF || !reset_n;

  lpcb_clock_gate u_overlap_gate (
    .clk        (clk),
    .enable     (overlap_load),
    .test_enable(test_enable),
    .gated_clk  (overlap_clk)
  );

  always_ff @(posedge overlap_clk)
    if (!reset_n)
      overlap_count <= 32'd0;
    else
      overlap_count <= overlap_count + 32'd1;

  assign fail_load = evt_decode_fail && fail_count != 32'hFFFF_FFFF || !reset_n;

  lpcb_clock_gate u_fail_gate (
    .clk        (clk),
    .enable     (fail_load),
    .test_enable(test_enable),
    .gated_clk  (fail_clk)
  );

  always_ff @(posedge fail_clk)
    if (!reset_n)
      fail_count <= 32'd0;
    else
      fail_count <= fail_count + 32'd1;

  // memory window
  assign mem_base_lo_load = write_access && req_address == WORD_MEM_BASE_LO || !reset_n;

  lpcb_clock_gate u_mem_base_lo_gate (
    .clk        (clk),
    .enable     (mem_base_lo_load),
    .test_enable(test_enable),
    .gated_clk  (mem_base_lo_clk)
  );

  always_ff @(posedge mem_base_lo_clk)
    if (!reset_n)
      mem_base_lo <= 20'd0;
    else
      mem_base_lo <= req_wdata[31:12];

  assign mem_base_hi_load = write_access && req_address == WORD_MEM_BASE_HI || !reset_n;

  lpcb_clock_gate u_mem_base_hi_gate (
    .clk        (clk),
    .enable     (mem_base_hi_load),
    .test_enable(test_enable),
    .gated_clk  (mem_base_hi_clk)
  );

  always_ff @(posedge mem_base_hi_clk)
    if (!reset_n)
      mem_base_hi <= 32'd0;
    else
      mem_base_hi <= req_wdata;

  assign cfg_mem_base = {mem_base_hi, mem_base_lo};

  assign mem_size_clipped = req_wdata[5:0] < 6'd12 ? 6'd12 : req_wdata[5:0] > 6'd48 ? 6'd48 : req_wdata[5:0];
  assign mem_size_load = write_access && req_address == WORD_MEM_SIZE || !reset_n;

  lpcb_clock_gate u_mem_size_gate (
    .clk        (clk),
    .enable     (mem_size_load),
    .test_enable(test_enable),
    .gated_clk  (mem_size_clk)
  );

  always_ff @(posedge mem_size_clk)
    if (!reset_n) begin
      cfg_mem_size <= 6'd48;
      cfg_mem_enable <= 1'b1;
    end else begin
      cfg_mem_size <= mem_size_clipped;
      cfg_mem_enable <= req_wdata[31];
    end

  // mmio window
  assign mmio_base_lo_load = write_access && req_address == WORD_MMIO_BASE_LO || !reset_n;

  lpcb_clock_gate u_mmio_base_lo_gate (
    .clk        (clk),
    .enable     (mmio_base_lo_load),
    .test_enable(test_enable),
    .gated_clk  (mmio_base_lo_clk)
  );

  always_ff @(posedge mmio_base_lo_clk)
    if (!reset_n)
      mmio_base_lo <= 20'd0;
    else
      mmio_base_lo <= req_wdata[31:12];

  assign mmio_base_hi_load = write_access && req_address == WORD_MMIO_BASE_HI || !reset_n;

  lpcb_clock_gate u_mmio_base_hi_gate (
    .clk        (clk),
    .enable     (mmio_base_hi_load),
    .test_enable(test_enable),
    .gated_clk  (mmio_base_hi_clk)
  );

  always_ff @(posedge mmio_base_hi_clk)
    if (!reset_n)
      mmio_base_hi <= 32'h0001_0000;
    else
      mmio_base_hi <= req_wdata;

  assign cfg_mmio_base = {mmio_base_hi, mmio_base_lo};

  assign mmio_size_clipped = req_wdata[5:0] < 6'd12 ? 6'd12 : req_wdata[5:0] > 6'd32 ? 6'd32 : req_wdata[5:0];
  assign mmio_size_load = write_access && req_address == WORD_MMIO_SIZE || !reset_n;

  lpcb_clock_gate u_mmio_size_gate (
    .clk        (clk),
    .enable     (mmio_size_load),
    .test_enable(test_enable),
    .gated_clk  (mmio_size_clk)
  );

  always_ff @(posedge mmio_size_clk)
    if (!reset_n) begin
      cfg_mmio_size <= 6'd32;
      cfg_mmio_enable <= 1'b1;
    end else begin
      cfg_mmio_size <= mmio_size_clipped;
      cfg_mmio_enable <= req_wdata[31];
    end

  // read data, held for the hclk domain until the next access
  always_comb
    case (req_address)
      WORD_BRIDGE_ID: read_data = BRIDGE_ID;
      WORD_CONTROL: read_data = {16'd0, cfg_merge_window, 8'd0};
      WORD_STATUS: read_data = {27'd0, status};
      WORD_IRQ_ENABLE: read_data = {27'd0, irq_enable};
      WORD_ERROR_SEQ: read_data = {16'd0, error_seq};
      WORD_OVERLAP_COUNT: read_data = overlap_count;
      WORD_FAIL_COUNT: read_data = fail_count;
      WORD_MEM_BASE_LO: read_data = {mem_base_lo, 12'd0};
      WORD_MEM_BASE_HI: read_data = mem_base_hi;
      WORD_MEM_SIZE: read_data = {cfg_mem_enable, 25'd0, cfg_mem_size};
      WORD_MMIO_BASE_LO: read_data = {mmio_base_lo, 12'd0};
      WORD_MMIO_BASE_HI: read_data = mmio_base_hi;
      WORD_MMIO_SIZE: read_data = {cfg_mmio_enable, 25'd0, cfg_mmio_size};
      WORD_ERROR_ADDR_LO: read_data = error_addr[31:0];
      WORD_ERROR_ADDR_HI: read_data = {16'd0, error_addr[47:32]};
      default: read_data = 32'd0;
    endcase

  assign rdata_load = access && !req_write;

  lpcb_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    ack_rdata <= read_data;

endmodule
