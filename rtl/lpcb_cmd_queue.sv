module lpcb_cmd_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         cq_enq_valid,
  output logic         cq_full,
  input  logic [5:0]   cq_enq_tag,
  input  logic [1:0]   cq_enq_kind,
  input  logic [47:0]  cq_enq_addr,
  input  logic         cq_enq_wait,
  input  logic [15:0]  cq_enq_wait_seq,
  input  logic [63:0]  cq_enq_wdata,
  input  logic [7:0]   cq_enq_wstrb,

  input  logic [15:0]  b_count,

  output logic         ar_valid,
  input  logic         ar_ready,
  input  logic         ar_idle,
  output logic [5:0]   ar_tag,
  output logic [47:5]  ar_addr,
  output logic         ar_line,

  input  logic         mmio_idle,
  output logic         mmio_req_valid,
  output logic         mmio_req_write,
  output logic [5:0]   mmio_req_tag,
  output logic [31:0]  mmio_req_addr,
  output logic [63:0]  mmio_req_wdata,
  output logic [7:0]   mmio_req_wstrb
);

  localparam logic [1:0] KIND_READ_LINE = 2'd0;
  localparam logic [1:0] KIND_READ_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_MMIO_READ = 2'd2;
  localparam logic [1:0] KIND_MMIO_WRITE = 2'd3;

  // an MMIO write needs 72 bits for data and strobes, so it keeps address bits 31:3
  // and takes bits 2:0 from its lowest strobe
  //   all:        [5:0] tag, [7:6] kind, [8] wait, [24:9] wait sequence, [53:25] address 31:3
  //   memory read: [69:54] address 47:32
  //   MMIO read:   [56:54] address 2:0
  //   MMIO write:  [61:54] strobes, [125:62] data
  logic [127:0] enq_entry;

  always_comb begin
    enq_entry = 128'd0;
    enq_entry[5:0] = cq_enq_tag;
    enq_entry[7:6] = cq_enq_kind;
    enq_entry[8] = cq_enq_wait;
    enq_entry[24:9] = cq_enq_wait_seq;
    enq_entry[53:25] = cq_enq_addr[31:3];
    case (cq_enq_kind)
      KIND_MMIO_WRITE: begin
        enq_entry[61:54] = cq_enq_wstrb;
        enq_entry[125:62] = cq_enq_wdata;
      end
      KIND_MMIO_READ: begin
        enq_entry[56:54] = cq_enq_addr[2:0];
      end
      default: begin
        enq_entry[69:54] = cq_enq_addr[47:32];
      end
    endcase
  end

  // macros behind two head registers, bypassed while the macros are empty
  logic [5:0]   ram_wr_ptr;
  logic [5:0]   ram_rd_ptr;
  logic [6:0]   ram_count;
  logic         ram_read_pending;
  logic [1:0]   head_count;
  logic [6:0]   total_count;
  logic [127:0] head_entry;
  logic [127:0] next_entry;
  logic [127:0] ram_rd_data;
  logic         bypass;
  logic         ram_write;
  logic         ram_read;
  logic         pop;
  logic         push;
  logic [127:0] push_entry;

  assign bypass = ram_count == 7'd0 && !ram_read_pending && head_count != 2'd2;
  assign ram_write = cq_enq_valid && !bypass;
  assign push = (cq_enq_valid && bypass) || ram_read_pending;
  assign push_entry = ram_read_pending ? ram_rd_data : enq_entry;

  // read ahead only while the head registers will have room for the data
  logic head_room_now;
  logic head_room_on_pop;

  assign head_room_now = {1'b0, head_count} + {2'd0, ram_read_pending} <= 3'd1;
  assign head_room_on_pop = {1'b0, head_count} + {2'd0, ram_read_pending} == 3'd2;
  assign ram_read = ram_count != 7'd0 && (head_room_now || (head_room_on_pop && pop));

  lpcb_ram_64x64 u_ram_low (
    .clk    (clk),
    .rd_en  (ram_read),
    .rd_addr(ram_rd_ptr),
    .rd_data(ram_rd_data[63:0]),
    .wr_en  (ram_write),
    .wr_addr(ram_wr_ptr),
    .wr_data(enq_entry[63:0]),
    .wr_mask({64{1'b1}})
  );

  lpcb_ram_64x64 u_ram_high (
    .clk    (clk),
    .rd_en  (ram_read),
    .rd_addr(ram_rd_ptr),
    .rd_data(ram_rd_data[127:64]),
    .wr_en  (ram_write),
    .wr_addr(ram_wr_ptr),
    .wr_data(enq_entry[127:64]),
    .wr_mask({64{1'b1}})
  );

  // full leaves room for the enqueue in flight and for one decided in this cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_wr_ptr <= 6'd0;
      ram_rd_ptr <= 6'd0;
      ram_count <= 7'd0;
      ram_read_pending <= 1'b0;
      total_count <= 7'd0;
      cq_full <= 1'b0;
    end else begin
      ram_wr_ptr <= ram_wr_ptr + {5'd0, ram_write};
      ram_rd_ptr <= ram_rd_ptr + {5'd0, ram_read};
      ram_count <= ram_count + {6'd0, ram_write} - {6'd0, ram_read};
      ram_read_pending <= ram_read;
      total_count <= total_count + {6'd0, cq_enq_valid} - {6'd0, pop};
      cq_full <= total_count + {6'd0, cq_enq_valid} >= 7'd63;
    end
  end

  // head registers
  logic head_valid;
  logic next_valid;
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign head_valid = head_count != 2'd0;
  assign next_valid = head_count == 2'd2;
  assign head_load = (!head_valid && push) || (pop && (next_valid || push));
  assign next_load = push && (head_count - {1'b0, pop}) == 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_count <= 2'd0;
    end else begin
      head_count <= head_count + {1'b0, push} - {1'b0, pop};
    end
  end

  lpcb_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  lpcb_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_load),
    .test_enable(test_enable),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= (pop && next_valid) ? next_entry : push_entry;
  end

  always_ff @(posedge next_clk) begin
    next_entry <= push_entry;
  end

  // entries behind a held head are never compared, so the queue keeps the
  // latest number that any entry waits for; once b_count reaches it, every
  // entry then queued is satisfied and cleared_count counts them out
  logic [15:0] latest_seq;
  logic [15:0] latest_distance;
  logic        latest_reached;
  logic        all_reached;
  logic        enq_later;
  logic [6:0]  cleared_count;

  assign latest_distance = b_count - latest_seq;
  assign all_reached = latest_reached || latest_distance < 16'h8000;
  assign enq_later = cq_enq_wait_seq - latest_seq < 16'h8000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latest_seq <= 16'd0;
      latest_reached <= 1'b1;
      cleared_count <= 7'd0;
    end else begin
      if (cq_enq_valid && cq_enq_wait && (all_reached || enq_later)) begin
        latest_seq <= cq_enq_wait_seq;
      end
      latest_reached <= all_reached && !(cq_enq_valid && cq_enq_wait);
      if (all_reached) begin
        cleared_count <= total_count - {6'd0, pop};
      end else if (pop && cleared_count != 7'd0) begin
        cleared_count <= cleared_count - 7'd1;
      end
    end
  end

  // satisfied is sticky so that the 16-bit compare cannot wrap back to false
  // while the head waits for the AR channel or the MMIO master
  logic [5:0]  head_tag;
  logic [1:0]  head_kind;
  logic        head_wait;
  logic [15:0] head_seq;
  logic [15:0] seq_distance;
  logic        seq_reached;
  logic        satisfied;
  logic        head_ready;
  logic        head_is_read;

  assign head_tag = head_entry[5:0];
  assign head_kind = head_entry[7:6];
  assign head_wait = head_entry[8];
  assign head_seq = head_entry[24:9];
  assign seq_distance = b_count - head_seq;
  assign seq_reached = seq_distance < 16'h8000;
  assign head_ready = head_valid && (!head_wait || satisfied || seq_reached || cleared_count != 7'd0);
  assign head_is_read = head_kind == KIND_READ_LINE || head_kind == KIND_READ_PARTIAL;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      satisfied <= 1'b0;
    end else begin
      satisfied <= head_valid && !pop && (satisfied || seq_reached);
    end
  end

  // MMIO also waits for an empty AR channel, so that its request follows the
  // AR handshake of every earlier read
  assign ar_valid = head_ready && head_is_read;
  assign mmio_req_valid = head_ready && !head_is_read && mmio_idle && ar_idle;
  assign pop = (ar_valid && ar_ready) || mmio_req_valid;

  assign ar_tag = head_tag;
  assign ar_addr = {head_entry[69:54], head_entry[53:27]};
  assign ar_line = head_kind == KIND_READ_LINE;

  // the lowest strobe gives an MMIO write's address bits 2:0
  logic [2:0] strobe_offset;

  always_comb begin
    strobe_offset = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (head_entry[54 + i]) begin
        strobe_offset = 3'(i);
      end
    end
  end

  assign mmio_req_write = head_kind == KIND_MMIO_WRITE;
  assign mmio_req_tag = head_tag;
  assign mmio_req_addr = {head_entry[53:25], mmio_req_write ? strobe_offset : head_entry[56:54]};
  assign mmio_req_wdata = head_entry[125:62];
  assign mmio_req_wstrb = mmio_req_write ? head_entry[61:54] : 8'd0;

  enqueue_when_full : assert property (@(posedge clk) disable iff (!reset_n)
    !(cq_enq_valid && total_count >= 7'd64));

  read_during_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(ram_read && ram_write && ram_rd_ptr == ram_wr_ptr));

endmodule
