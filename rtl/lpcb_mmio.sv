module lpcb_mmio (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  output logic         mmio_idle,
  input  logic         mmio_req_valid,
  input  logic         mmio_req_write,
  input  logic [5:0]   mmio_req_tag,
  input  logic [31:0]  mmio_req_addr,
  input  logic [63:0]  mmio_req_wdata,
  input  logic [7:0]   mmio_req_wstrb,

  output logic         mmio_wr_valid,
  output logic [5:0]   mmio_wr_tag,
  output logic [1:0]   mmio_wr_lane,
  output logic [63:0]  mmio_wr_data,
  input  logic         mmio_wr_grant,

  output logic         mmio_done_valid,
  output logic [5:0]   mmio_done_tag,
  output logic [1:0]   mmio_done_beats,
  output logic         mmio_done_error,
  output logic         evt_mmio_error,

  output logic         axil_awvalid,
  input  logic         axil_awready,
  output logic [31:0]  axil_awaddr,
  output logic         axil_wvalid,
  input  logic         axil_wready,
  output logic [63:0]  axil_wdata,
  output logic [7:0]   axil_wstrb,
  input  logic         axil_bvalid,
  output logic         axil_bready,
  input  logic [1:0]   axil_bresp,
  output logic         axil_arvalid,
  input  logic         axil_arready,
  output logic [31:0]  axil_araddr,
  input  logic         axil_rvalid,
  output logic         axil_rready,
  input  logic [63:0]  axil_rdata,
  input  logic [1:0]   axil_rresp
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WRITE = 2'd1;
  localparam logic [1:0] STATE_READ = 2'd2;
  localparam logic [1:0] STATE_STORE = 2'd3;

  logic [1:0]  state;
  logic        start;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        r_valid_q;
  logic [63:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        b_error;
  logic        r_error;

  assign mmio_idle = state == STATE_IDLE;
  assign start = mmio_idle && mmio_req_valid;
  assign b_error = b_resp_q != 2'b00;
  assign r_error = r_resp_q != 2'b00;

  // response pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      axil_bready <= 1'b1;
      axil_rready <= 1'b1;
      b_valid_q <= axil_bvalid && axil_bready;
      r_valid_q <= axil_rvalid && axil_rready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_q <= axil_bresp;
    r_data_q <= axil_rdata;
    r_resp_q <= axil_rresp;
  end

  // request registers, held for the whole access
  logic request_clk;

  lpcb_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    axil_awaddr <= mmio_req_addr;
    axil_wdata <= mmio_req_wdata;
    axil_wstrb <= mmio_req_wstrb;
    mmio_wr_tag <= mmio_req_tag;
    mmio_wr_lane <= mmio_req_addr[4:3];
  end

  assign axil_araddr = axil_awaddr;
  assign mmio_done_tag = mmio_wr_tag;

  // read data waits here until the response buffer write port is free
  logic store_clk;

  lpcb_clock_gate u_store_gate (
    .clk        (clk),
    .enable     (state == STATE_READ && r_valid_q),
    .test_enable(test_enable),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge store_clk) begin
    mmio_wr_data <= r_data_q;
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      mmio_wr_valid <= 1'b0;
      mmio_done_valid <= 1'b0;
      mmio_done_beats <= 2'd0;
      mmio_done_error <= 1'b0;
      evt_mmio_error <= 1'b0;
    end else begin
      mmio_done_valid <= 1'b0;
      evt_mmio_error <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (mmio_req_valid) begin
            state <= mmio_req_write ? STATE_WRITE : STATE_READ;
            axil_awvalid <= mmio_req_write;
            axil_wvalid <= mmio_req_write;
            axil_arvalid <= !mmio_req_write;
          end
        end
        STATE_WRITE: begin
          if (axil_awready) begin
            axil_awvalid <= 1'b0;
          end
          if (axil_wready) begin
            axil_wvalid <= 1'b0;
          end
          if (b_valid_q) begin
            state <= STATE_IDLE;
            mmio_done_valid <= 1'b1;
            mmio_done_beats <= 2'd0;
            mmio_done_error <= b_error;
            evt_mmio_error <= b_error;
          end
        end
        STATE_READ: begin
          if (axil_arready) begin
            axil_arvalid <= 1'b0;
          end
          if (r_valid_q) begin
            if (r_error) begin
              state <= STATE_IDLE;
              mmio_done_valid <= 1'b1;
              mmio_done_beats <= 2'd0;
              mmio_done_error <= 1'b1;
              evt_mmio_error <= 1'b1;
            end else begin
              state <= STATE_STORE;
              mmio_wr_valid <= 1'b1;
            end
          end
        end
        default: begin
          if (mmio_wr_grant) begin
            state <= STATE_IDLE;
            mmio_wr_valid <= 1'b0;
            mmio_done_valid <= 1'b1;
            mmio_done_beats <= 2'd1;
            mmio_done_error <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
