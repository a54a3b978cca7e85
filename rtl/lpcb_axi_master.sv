module lpcb_axi_master (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         dr_aw_valid,
  output logic         dr_aw_ready,
  input  logic [47:0]  dr_aw_addr,
  input  logic         dr_aw_len,
  input  logic         dr_w_valid,
  output logic         dr_w_ready,
  input  logic [255:0] dr_w_data,
  input  logic [31:0]  dr_w_strb,
  input  logic         dr_w_last,
  output logic         b_done,
  output logic [15:0]  b_count,

  input  logic         ar_valid,
  output logic         ar_ready,
  output logic         ar_idle,
  input  logic [5:0]   ar_tag,
  input  logic [47:5]  ar_addr,
  input  logic         ar_line,

  output logic         rd_done_valid,
  output logic [5:0]   rd_done_tag,
  output logic [1:0]   rd_done_beats,
  output logic         rd_done_error,
  output logic         rbuf_wr_valid,
  output logic [6:0]   rbuf_wr_row,
  output logic [255:0] rbuf_wr_data,

  output logic         evt_write_error,
  output logic [15:0]  evt_write_error_seq,
  output logic         evt_read_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // write address
  logic [48:0] aw_out;

  lpcb_skid_buffer #(
    .WIDTH(49)
  ) u_aw (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_enable(test_enable),
    .in_valid   (dr_aw_valid),
    .in_ready   (dr_aw_ready),
    .in_data    ({dr_aw_addr, dr_aw_len}),
    .out_valid  (axi_awvalid),
    .out_ready  (axi_awready),
    .out_data   (aw_out)
  );

  assign axi_awid = 6'd0;
  assign axi_awaddr = aw_out[48:1];
  assign axi_awlen = {7'd0, aw_out[0]};

  // write data
  logic [288:0] w_out;

  // wlast is a control output, so it leaves reset defined
  lpcb_skid_buffer #(
    .WIDTH(289),
    .RESET_BITS(1)
  ) u_w (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_enable(test_enable),
    .in_valid   (dr_w_valid),
    .in_ready   (dr_w_ready),
    .in_data    ({dr_w_data, dr_w_strb, dr_w_last}),
    .out_valid  (axi_wvalid),
    .out_ready  (axi_wready),
    .out_data   (w_out)
  );

  assign axi_wdata = w_out[288:33];
  assign axi_wstrb = w_out[32:1];
  assign axi_wlast = w_out[0];

  // read address, aligned to the line or to the 32-byte half
  logic [47:0] ar_aligned;
  logic [54:0] ar_out;

  assign ar_aligned = {ar_addr[47:6], ar_addr[5] && !ar_line, 5'd0};

  lpcb_skid_buffer #(
    .WIDTH(55)
  ) u_ar (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_enable(test_enable),
    .in_valid   (ar_valid),
    .in_ready   (ar_ready),
    .in_data    ({ar_tag, ar_aligned, ar_line}),
    .out_valid  (axi_arvalid),
    .out_ready  (axi_arready),
    .out_data   (ar_out)
  );

  assign ar_idle = !axi_arvalid && ar_ready;
  assign axi_arid = ar_out[54:49];
  assign axi_araddr = ar_out[48:1];
  assign axi_arlen = {7'd0, ar_out[0]};

  // response pin registers
  logic         b_valid_q;
  logic [5:0]   b_id_q;
  logic [1:0]   b_resp_q;
  logic         r_valid_q;
  logic [5:0]   r_id_q;
  logic [255:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      axi_rready <= 1'b1;
      b_valid_q <= axi_bvalid && axi_bready;
      r_valid_q <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= axi_bid;
    b_resp_q <= axi_bresp;
    r_id_q <= axi_rid;
    r_data_q <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
  end

  // write responses return in drain order, so the k-th one belongs to drain number k
  logic b_bad;

  assign b_bad = b_resp_q != 2'b00 || b_id_q != 6'd0;
  assign b_done = b_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_count <= 16'd0;
      evt_write_error <= 1'b0;
      evt_write_error_seq <= 16'd0;
    end else begin
      b_count <= b_count + {15'd0, b_valid_q};
      evt_write_error <= b_valid_q && b_bad;
      if (b_valid_q) begin
        evt_write_error_seq <= b_count + 16'd1;
      end
    end
  end

  // per-tag beat position and error, since bursts of different IDs interleave
  logic [63:0] beat_odd;
  logic [63:0] beat_error;
  logic        r_beat;
  logic        r_error;

  assign r_beat = beat_odd[r_id_q];
  assign r_error = beat_error[r_id_q] || r_resp_q != 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_odd <= 64'd0;
      beat_error <= 64'd0;
    end else if (r_valid_q) begin
      beat_odd[r_id_q] <= !r_last_q;
      beat_error[r_id_q] <= !r_last_q && r_error;
    end
  end

  // response buffer write and read completion
  logic r_data_clk;

  lpcb_clock_gate u_r_data_gate (
    .clk        (clk),
    .enable     (r_valid_q),
    .test_enable(test_enable),
    .gated_clk  (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    rbuf_wr_data <= r_data_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rbuf_wr_valid <= 1'b0;
      rd_done_valid <= 1'b0;
      evt_read_error <= 1'b0;
    end else begin
      rbuf_wr_valid <= r_valid_q;
      rd_done_valid <= r_valid_q && r_last_q;
      evt_read_error <= r_valid_q && r_last_q && r_error;
    end
  end

  always_ff @(posedge clk) begin
    rbuf_wr_row <= {r_id_q, r_beat};
    rd_done_tag <= r_id_q;
    rd_done_error <= r_error;
    rd_done_beats <= r_error ? 2'd0 : (r_beat ? 2'd2 : 2'd1);
  end

endmodule
