module lpcb #(
  parameter int MERGE_LINES = 48
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hrst_n,

  input  logic         tl_cmd_valid,
  input  logic [167:0] tl_cmd_flit,
  output logic         tl_cmd_credit,
  input  logic         tl_dat_valid,
  input  logic [255:0] tl_dat_flit,
  output logic         tl_dat_credit,
  output logic         tl_rsp_valid,
  output logic [63:0]  tl_rsp_flit,
  input  logic         tl_rsp_credit,
  output logic         tl_rdat_valid,
  output logic [255:0] tl_rdat_flit,
  input  logic         tl_rdat_credit,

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
  input  logic         axi_rlast,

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
  input  logic [1:0]   axil_rresp,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic reset_n;
  logic hreset_n;

  lpcb_reset_sync u_reset_sync (
    .clk      (clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .reset_n  (reset_n)
  );

  lpcb_reset_sync u_hreset_sync (
    .clk      (hclk),
    .arst_n   (hrst_n),
    .test_mode(test_mode),
    .reset_n  (hreset_n)
  );

  // registers
  logic [63:12] cfg_mem_base;
  logic [5:0]   cfg_mem_size;
  logic         cfg_mem_enable;
  logic [63:12] cfg_mmio_base;
  logic [5:0]   cfg_mmio_size;
  logic         cfg_mmio_enable;
  logic [7:0]   cfg_merge_window;
  logic         cfg_flush;
  logic         evt_write_error;
  logic [15:0]  evt_write_error_seq;
  logic         evt_read_error;
  logic         evt_mmio_error;
  logic         evt_cmd_overflow;
  logic         evt_data_overflow;
  logic         evt_overlap;
  logic         evt_decode_fail;
  logic         evt_error_addr_valid;
  logic [47:0]  evt_error_addr;
  logic         req_toggle;
  logic         req_write;
  logic [6:2]   req_address;
  logic [31:0]  req_wdata;
  logic         hclk_ready;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic         clk_ready;
  logic         irq_level;

  lpcb_ahb u_ahb (
    .hclk         (hclk),
    .hreset_n     (hreset_n),
    .test_enable  (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_irq      (ahb_irq),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_address  (req_address),
    .req_wdata    (req_wdata),
    .hclk_ready   (hclk_ready),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .clk_ready    (clk_ready),
    .irq_level    (irq_level)
  );

  lpcb_csr u_csr (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .req_toggle          (req_toggle),
    .req_write           (req_write),
    .req_address         (req_address),
    .req_wdata           (req_wdata),
    .hclk_ready          (hclk_ready),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .clk_ready           (clk_ready),
    .irq_level           (irq_level),
    .cfg_mem_base        (cfg_mem_base),
    .cfg_mem_size        (cfg_mem_size),
    .cfg_mem_enable      (cfg_mem_enable),
    .cfg_mmio_base       (cfg_mmio_base),
    .cfg_mmio_size       (cfg_mmio_size),
    .cfg_mmio_enable     (cfg_mmio_enable),
    .cfg_merge_window    (cfg_merge_window),
    .cfg_flush           (cfg_flush),
    .evt_write_error     (evt_write_error),
    .evt_write_error_seq (evt_write_error_seq),
    .evt_read_error      (evt_read_error),
    .evt_mmio_error      (evt_mmio_error),
    .evt_cmd_overflow    (evt_cmd_overflow),
    .evt_data_overflow   (evt_data_overflow),
    .evt_overlap         (evt_overlap),
    .evt_decode_fail     (evt_decode_fail),
    .evt_error_addr_valid(evt_error_addr_valid),
    .evt_error_addr      (evt_error_addr)
  );

  // credits
  logic       cmd_pop;
  logic       dat_pop;
  logic       cmd_arrive;
  logic       dat_arrive;
  logic       cmd_link_credit;
  logic       dat_link_credit;
  logic [6:0] eg_rsp_credits;
  logic [7:0] eg_rdat_credits;
  logic       eg_rsp_take;
  logic       eg_rdat_take;

  lpcb_credit u_credit (
    .clk            (clk),
    .reset_n        (reset_n),
    .cmd_pop        (cmd_pop),
    .dat_pop        (dat_pop),
    .cmd_arrive     (cmd_arrive),
    .dat_arrive     (dat_arrive),
    .cmd_link_credit(cmd_link_credit),
    .dat_link_credit(dat_link_credit),
    .tl_cmd_credit  (tl_cmd_credit),
    .tl_dat_credit  (tl_dat_credit),
    .tl_rsp_credit  (tl_rsp_credit),
    .tl_rdat_credit (tl_rdat_credit),
    .eg_rsp_take    (eg_rsp_take),
    .eg_rdat_take   (eg_rdat_take),
    .eg_rsp_credits (eg_rsp_credits),
    .eg_rdat_credits(eg_rdat_credits)
  );

  // ingress
  logic         head_valid;
  logic         head_write;
  logic         head_full;
  logic         head_null;
  logic         head_read;
  logic         head_read_part;
  logic         head_mmio;
  logic         head_mmio_write;
  logic         head_fail;
  logic         head_fail_write;
  logic [1:0]   head_beats;
  logic [15:0]  head_capptag;
  logic [2:0]   head_pl;
  logic [47:0]  head_addr;
  logic [47:12] head_offset;
  logic [63:0]  head_be;
  logic         head_be_low;
  logic         head_be_high;
  logic [3:0]   head_fail_code;
  logic         write_waiting;
  logic         dat_head_valid;
  logic [255:0] dat_head_data;

  // flag, os and reserved bits of the command flit carry nothing the bridge uses
  /* verilator lint_off UNUSEDSIGNAL */
  logic [167:158] cmd_flit_unused;
  logic [15:0]    scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cmd_flit_unused = tl_cmd_flit[167:158];
  assign scan_in_unused = scan_in;

  lpcb_ingress u_ingress (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .tl_cmd_valid     (tl_cmd_valid),
    .tl_cmd_flit      (tl_cmd_flit[157:0]),
    .tl_dat_valid     (tl_dat_valid),
    .tl_dat_flit      (tl_dat_flit),
    .cfg_mem_base     (cfg_mem_base),
    .cfg_mem_size     (cfg_mem_size),
    .cfg_mem_enable   (cfg_mem_enable),
    .cfg_mmio_base    (cfg_mmio_base),
    .cfg_mmio_size    (cfg_mmio_size),
    .cfg_mmio_enable  (cfg_mmio_enable),
    .cmd_link_credit  (cmd_link_credit),
    .dat_link_credit  (dat_link_credit),
    .cmd_arrive       (cmd_arrive),
    .dat_arrive       (dat_arrive),
    .evt_cmd_overflow (evt_cmd_overflow),
    .evt_data_overflow(evt_data_overflow),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_full        (head_full),
    .head_null        (head_null),
    .head_read        (head_read),
    .head_read_part   (head_read_part),
    .head_mmio        (head_mmio),
    .head_mmio_write  (head_mmio_write),
    .head_fail        (head_fail),
    .head_fail_write  (head_fail_write),
    .head_beats       (head_beats),
    .head_capptag     (head_capptag),
    .head_pl          (head_pl),
    .head_addr        (head_addr),
    .head_offset      (head_offset),
    .head_be          (head_be),
    .head_be_low      (head_be_low),
    .head_be_high     (head_be_high),
    .head_fail_code   (head_fail_code),
    .head_pop         (cmd_pop),
    .write_waiting    (write_waiting),
    .dat_head_valid   (dat_head_valid),
    .dat_head_data    (dat_head_data),
    .dat_pop          (dat_pop)
  );

  // merge and line buffer
  logic         tag_available;
  logic [5:0]   tag_next;
  logic         tag_alloc;
  logic [15:0]  ctx_capptag;
  logic [2:0]   ctx_kind;
  logic [3:0]   ctx_fail_code;
  logic         cq_enq_valid;
  logic         cq_full;
  logic [47:0]  ctx_addr;
  logic [5:0]   cq_enq_tag;
  logic [1:0]   cq_enq_kind;
  logic [47:0]  cq_enq_addr;
  logic         cq_enq_wait;
  logic [15:0]  cq_enq_wait_seq;
  logic [63:0]  cq_enq_wdata;
  logic [7:0]   cq_enq_wstrb;
  logic         wr_rsp_valid;
  logic [5:0]   wr_rsp_tag;
  logic         fail_rsp_valid;
  logic [5:0]   fail_rsp_tag;
  logic         beat_wr_valid;
  logic [5:0]   beat_wr_line;
  logic         beat_wr_half;
  logic [31:0]  beat_wr_strb;
  logic         byte_valid_rd_en;
  logic [5:0]   byte_valid_rd_line;
  logic [63:0]  byte_valid_rd_data;
  logic         byte_valid_wr_en;
  logic [5:0]   byte_valid_wr_line;
  logic [63:0]  byte_valid_wr_data;
  logic [63:0]  byte_valid_wr_mask;
  logic         dr_rd_valid;
  logic [5:0]   dr_rd_line;
  logic         dr_rd_half;
  logic         dr_rd_last;
  logic         dr_rd_partial;
  logic         dr_rd_byte_valid;
  logic         dr_slot_free;
  logic         dr_aw_valid;
  logic         dr_aw_ready;
  logic [47:0]  dr_aw_addr;
  logic         dr_aw_len;
  logic         dr_w_valid;
  logic         dr_w_ready;
  logic [255:0] dr_w_data;
  logic [31:0]  dr_w_strb;
  logic         dr_w_last;
  logic         b_done;
  logic [15:0]  b_count;

  lpcb_merge #(
    .MERGE_LINES(MERGE_LINES)
  ) u_merge (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .head_valid      (head_valid),
    .head_write      (head_write),
    .head_full       (head_full),
    .head_null       (head_null),
    .head_read       (head_read),
    .head_read_part  (head_read_part),
    .head_mmio       (head_mmio),
    .head_mmio_write (head_mmio_write),
    .head_fail       (head_fail),
    .head_fail_write (head_fail_write),
    .head_beats      (head_beats),
    .head_capptag    (head_capptag),
    .head_pl         (head_pl),
    .head_addr       (head_addr),
    .head_offset     (head_offset),
    .head_be         (head_be),
    .head_be_low     (head_be_low),
    .head_be_high    (head_be_high),
    .head_fail_code  (head_fail_code),
    .head_pop        (cmd_pop),
    .write_waiting   (write_waiting),
    .dat_head_valid  (dat_head_valid),
    .dat_head_data   (dat_head_data),
    .dat_pop         (dat_pop),
    .cfg_merge_window(cfg_merge_window),
    .cfg_flush       (cfg_flush),
    .evt_overlap     (evt_overlap),
    .evt_decode_fail (evt_decode_fail),
    .tag_available   (tag_available),
    .tag_next        (tag_next),
    .tag_alloc       (tag_alloc),
    .ctx_capptag     (ctx_capptag),
    .ctx_kind        (ctx_kind),
    .ctx_fail_code   (ctx_fail_code),
    .cq_enq_valid    (cq_enq_valid),
    .cq_full         (cq_full),
    .cq_enq_tag      (cq_enq_tag),
    .ctx_addr        (ctx_addr),
    .cq_enq_kind     (cq_enq_kind),
    .cq_enq_addr     (cq_enq_addr),
    .cq_enq_wait     (cq_enq_wait),
    .cq_enq_wait_seq (cq_enq_wait_seq),
    .cq_enq_wdata    (cq_enq_wdata),
    .cq_enq_wstrb    (cq_enq_wstrb),
    .wr_rsp_valid    (wr_rsp_valid),
    .wr_rsp_tag      (wr_rsp_tag),
    .fail_rsp_valid  (fail_rsp_valid),
    .fail_rsp_tag    (fail_rsp_tag),
    .beat_wr_valid     (beat_wr_valid),
    .beat_wr_line      (beat_wr_line),
    .beat_wr_half      (beat_wr_half),
    .beat_wr_strb      (beat_wr_strb),
    .byte_valid_rd_en        (byte_valid_rd_en),
    .byte_valid_rd_line      (byte_valid_rd_line),
    .byte_valid_rd_data      (byte_valid_rd_data),
    .byte_valid_wr_en        (byte_valid_wr_en),
    .byte_valid_wr_line      (byte_valid_wr_line),
    .byte_valid_wr_data      (byte_valid_wr_data),
    .byte_valid_wr_mask      (byte_valid_wr_mask),
    .dr_rd_valid     (dr_rd_valid),
    .dr_rd_line      (dr_rd_line),
    .dr_rd_half      (dr_rd_half),
    .dr_rd_last      (dr_rd_last),
    .dr_rd_partial   (dr_rd_partial),
    .dr_rd_byte_valid        (dr_rd_byte_valid),
    .dr_slot_free    (dr_slot_free),
    .dr_aw_valid     (dr_aw_valid),
    .dr_aw_ready     (dr_aw_ready),
    .dr_aw_addr      (dr_aw_addr),
    .dr_aw_len       (dr_aw_len),
    .b_done          (b_done)
  );

  lpcb_line_buffer u_line_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .wr_valid     (beat_wr_valid),
    .wr_line      (beat_wr_line),
    .wr_half      (beat_wr_half),
    .wr_strb      (beat_wr_strb),
    .wr_data      (dat_head_data),
    .byte_valid_rd_en     (byte_valid_rd_en),
    .byte_valid_rd_line   (byte_valid_rd_line),
    .byte_valid_rd_data   (byte_valid_rd_data),
    .byte_valid_wr_en     (byte_valid_wr_en),
    .byte_valid_wr_line   (byte_valid_wr_line),
    .byte_valid_wr_data   (byte_valid_wr_data),
    .byte_valid_wr_mask   (byte_valid_wr_mask),
    .dr_rd_valid  (dr_rd_valid),
    .dr_rd_line   (dr_rd_line),
    .dr_rd_half   (dr_rd_half),
    .dr_rd_last   (dr_rd_last),
    .dr_rd_partial(dr_rd_partial),
    .dr_rd_byte_valid     (dr_rd_byte_valid),
    .dr_slot_free (dr_slot_free),
    .dr_w_valid   (dr_w_valid),
    .dr_w_ready   (dr_w_ready),
    .dr_w_data    (dr_w_data),
    .dr_w_strb    (dr_w_strb),
    .dr_w_last    (dr_w_last)
  );

  // tags and command queue
  logic         ctx_rd_en;
  logic [5:0]   ctx_rd_tag;
  logic [15:0]  ctx_rd_capptag;
  logic [2:0]   ctx_rd_kind;
  logic [3:0]   ctx_rd_fail_code;
  logic [47:0]  ctx_rd_addr;
  logic         tag_release;
  logic [5:0]   tag_release_tag;

  lpcb_tag_table u_tag_table (
    .clk             (clk),
    .reset_n         (reset_n),
    .tag_available   (tag_available),
    .tag_next        (tag_next),
    .tag_alloc       (tag_alloc),
    .ctx_capptag     (ctx_capptag),
    .ctx_kind        (ctx_kind),
    .ctx_fail_code   (ctx_fail_code),
    .ctx_addr        (ctx_addr),
    .ctx_rd_en       (ctx_rd_en),
    .ctx_rd_tag      (ctx_rd_tag),
    .ctx_rd_capptag  (ctx_rd_capptag),
    .ctx_rd_kind     (ctx_rd_kind),
    .ctx_rd_fail_code(ctx_rd_fail_code),
    .ctx_rd_addr     (ctx_rd_addr),
    .tag_release     (tag_release),
    .tag_release_tag (tag_release_tag)
  );

  logic         ar_valid;
  logic         ar_ready;
  logic         ar_idle;
  logic [5:0]   ar_tag;
  logic [47:5]  ar_addr;
  logic         ar_line;
  logic         mmio_idle;
  logic         mmio_req_valid;
  logic         mmio_req_write;
  logic [5:0]   mmio_req_tag;
  logic [31:0]  mmio_req_addr;
  logic [63:0]  mmio_req_wdata;
  logic [7:0]   mmio_req_wstrb;

  lpcb_cmd_queue u_cmd_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .cq_enq_valid   (cq_enq_valid),
    .cq_full        (cq_full),
    .cq_enq_tag     (cq_enq_tag),
    .cq_enq_kind    (cq_enq_kind),
    .cq_enq_addr    (cq_enq_addr),
    .cq_enq_wait    (cq_enq_wait),
    .cq_enq_wait_seq(cq_enq_wait_seq),
    .cq_enq_wdata   (cq_enq_wdata),
    .cq_enq_wstrb   (cq_enq_wstrb),
    .b_count        (b_count),
    .ar_valid       (ar_valid),
    .ar_ready       (ar_ready),
    .ar_idle        (ar_idle),
    .ar_tag         (ar_tag),
    .ar_addr        (ar_addr),
    .ar_line        (ar_line),
    .mmio_idle      (mmio_idle),
    .mmio_req_valid (mmio_req_valid),
    .mmio_req_write (mmio_req_write),
    .mmio_req_tag   (mmio_req_tag),
    .mmio_req_addr  (mmio_req_addr),
    .mmio_req_wdata (mmio_req_wdata),
    .mmio_req_wstrb (mmio_req_wstrb)
  );

  // AXI4 and AXI4-Lite masters
  logic         rd_done_valid;
  logic [5:0]   rd_done_tag;
  logic [1:0]   rd_done_beats;
  logic         rd_done_error;
  logic         rbuf_wr_valid;
  logic [6:0]   rbuf_wr_row;
  logic [255:0] rbuf_wr_data;

  lpcb_axi_master u_axi_master (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (scan_en),
    .dr_aw_valid        (dr_aw_valid),
    .dr_aw_ready        (dr_aw_ready),
    .dr_aw_addr         (dr_aw_addr),
    .dr_aw_len          (dr_aw_len),
    .dr_w_valid         (dr_w_valid),
    .dr_w_ready         (dr_w_ready),
    .dr_w_data          (dr_w_data),
    .dr_w_strb          (dr_w_strb),
    .dr_w_last          (dr_w_last),
    .b_done             (b_done),
    .b_count            (b_count),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_idle            (ar_idle),
    .ar_tag             (ar_tag),
    .ar_addr            (ar_addr),
    .ar_line            (ar_line),
    .rd_done_valid      (rd_done_valid),
    .rd_done_tag        (rd_done_tag),
    .rd_done_beats      (rd_done_beats),
    .rd_done_error      (rd_done_error),
    .rbuf_wr_valid      (rbuf_wr_valid),
    .rbuf_wr_row        (rbuf_wr_row),
    .rbuf_wr_data       (rbuf_wr_data),
    .evt_write_error    (evt_write_error),
    .evt_write_error_seq(evt_write_error_seq),
    .evt_read_error     (evt_read_error),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast)
  );

  logic         mmio_wr_valid;
  logic [5:0]   mmio_wr_tag;
  logic [1:0]   mmio_wr_lane;
  logic [63:0]  mmio_wr_data;
  logic         mmio_wr_grant;
  logic         mmio_done_valid;
  logic [5:0]   mmio_done_tag;
  logic [1:0]   mmio_done_beats;
  logic         mmio_done_error;

  lpcb_mmio u_mmio (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .mmio_idle      (mmio_idle),
    .mmio_req_valid (mmio_req_valid),
    .mmio_req_write (mmio_req_write),
    .mmio_req_tag   (mmio_req_tag),
    .mmio_req_addr  (mmio_req_addr),
    .mmio_req_wdata (mmio_req_wdata),
    .mmio_req_wstrb (mmio_req_wstrb),
    .mmio_wr_valid  (mmio_wr_valid),
    .mmio_wr_tag    (mmio_wr_tag),
    .mmio_wr_lane   (mmio_wr_lane),
    .mmio_wr_data   (mmio_wr_data),
    .mmio_wr_grant  (mmio_wr_grant),
    .mmio_done_valid(mmio_done_valid),
    .mmio_done_tag  (mmio_done_tag),
    .mmio_done_beats(mmio_done_beats),
    .mmio_done_error(mmio_done_error),
    .evt_mmio_error (evt_mmio_error),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  // responses
  logic         buf_rd_en;
  logic [6:0]   buf_rd_row;
  logic [255:0] buf_rd_data;

  lpcb_rsp_buffer u_rsp_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .r_wr_valid   (rbuf_wr_valid),
    .r_wr_row     (rbuf_wr_row),
    .r_wr_data    (rbuf_wr_data),
    .mmio_wr_valid(mmio_wr_valid),
    .mmio_wr_tag  (mmio_wr_tag),
    .mmio_wr_lane (mmio_wr_lane),
    .mmio_wr_data (mmio_wr_data),
    .mmio_wr_grant(mmio_wr_grant),
    .rd_en        (buf_rd_en),
    .rd_row       (buf_rd_row),
    .rd_data      (buf_rd_data)
  );

  lpcb_rsp_sched u_rsp_sched (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .rd_done_valid       (rd_done_valid),
    .rd_done_tag         (rd_done_tag),
    .rd_done_beats       (rd_done_beats),
    .rd_done_error       (rd_done_error),
    .mmio_done_valid     (mmio_done_valid),
    .mmio_done_tag       (mmio_done_tag),
    .mmio_done_beats     (mmio_done_beats),
    .mmio_done_error     (mmio_done_error),
    .wr_rsp_valid        (wr_rsp_valid),
    .wr_rsp_tag          (wr_rsp_tag),
    .fail_rsp_valid      (fail_rsp_valid),
    .fail_rsp_tag        (fail_rsp_tag),
    .ctx_rd_en           (ctx_rd_en),
    .ctx_rd_tag          (ctx_rd_tag),
    .ctx_rd_capptag      (ctx_rd_capptag),
    .ctx_rd_kind         (ctx_rd_kind),
    .ctx_rd_fail_code    (ctx_rd_fail_code),
    .ctx_rd_addr         (ctx_rd_addr),
    .buf_rd_en           (buf_rd_en),
    .buf_rd_row          (buf_rd_row),
    .buf_rd_data         (buf_rd_data),
    .eg_rsp_credits      (eg_rsp_credits),
    .eg_rdat_credits     (eg_rdat_credits),
    .eg_rsp_take         (eg_rsp_take),
    .eg_rdat_take        (eg_rdat_take),
    .tag_release         (tag_release),
    .tag_release_tag     (tag_release_tag),
    .tl_rsp_valid        (tl_rsp_valid),
    .tl_rsp_flit         (tl_rsp_flit),
    .tl_rdat_valid       (tl_rdat_valid),
    .tl_rdat_flit        (tl_rdat_flit),
    .evt_error_addr_valid(evt_error_addr_valid),
    .evt_error_addr      (evt_error_addr)
  );

endmodule
