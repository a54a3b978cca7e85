module lpcb_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         tl_cmd_valid,
  input  logic [157:0] tl_cmd_flit,
  input  logic         tl_dat_valid,
  input  logic [255:0] tl_dat_flit,

  input  logic [63:12] cfg_mem_base,
  input  logic [5:0]   cfg_mem_size,
  input  logic         cfg_mem_enable,
  input  logic [63:12] cfg_mmio_base,
  input  logic [5:0]   cfg_mmio_size,
  input  logic         cfg_mmio_enable,

  input  logic         cmd_link_credit,
  input  logic         dat_link_credit,
  output logic         cmd_arrive,
  output logic         dat_arrive,
  output logic         evt_cmd_overflow,
  output logic         evt_data_overflow,

  output logic         head_valid,
  output logic         head_write,
  output logic         head_full,
  output logic         head_null,
  output logic         head_read,
  output logic         head_read_part,
  output logic         head_mmio,
  output logic         head_mmio_write,
  output logic         head_fail,
  output logic         head_fail_write,
  output logic [1:0]   head_beats,
  output logic [15:0]  head_capptag,
  output logic [2:0]   head_pl,
  output logic [47:0]  head_addr,
  output logic [47:12] head_offset,
  output logic [63:0]  head_be,
  output logic         head_be_low,
  output logic         head_be_high,
  output logic [3:0]   head_fail_code,
  input  logic         head_pop,
  output logic         write_waiting,

  output logic         dat_head_valid,
  output logic [255:0] dat_head_data,
  input  logic         dat_pop
);

  localparam int ENTRY_WIDTH = 184;

  // window masks, clipped to the legal sizes
  logic [5:0]  mem_bits;
  logic [5:0]  mmio_bits;
  logic [63:0] mem_high_mask;
  logic [63:0] mmio_high_mask;

  assign mem_bits = cfg_mem_size < 6'd12 ? 6'd12 : (cfg_mem_size > 6'd48 ? 6'd48 : cfg_mem_size);
  assign mmio_bits = cfg_mmio_size < 6'd12 ? 6'd12 : (cfg_mmio_size > 6'd32 ? 6'd32 : cfg_mmio_size);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_high_mask <= {16'hffff, 48'd0};
      mmio_high_mask <= {32'hffff_ffff, 32'd0};
    end else begin
      mem_high_mask <= ~64'd0 << mem_bits;
      mmio_high_mask <= ~64'd0 << mmio_bits;
    end
  end

  // command decode, ahead of the input register
  // the flit is decoded on its way in, so the merge decision starts from a
  // register holding the decoded entry rather than from the raw flit. The
  // port budget leaves the decode most of a cycle.
  logic [157:0] in_flit;

  assign in_flit = tl_cmd_flit;

  logic [7:0]  opcode;
  logic [1:0]  dl;
  logic [2:0]  pl;
  logic [63:0] pa;
  logic        op_rd_mem;
  logic        op_pr_rd_mem;
  logic        op_write_mem;
  logic        op_write_mem_be;
  logic        op_pr_wr_mem;
  logic        op_known;
  logic        op_full;
  logic        op_write;
  logic        mmio_hit;
  logic        mem_hit;
  logic        length_ok;
  logic        aligned;
  logic [4:0]  part_mask;
  logic [31:0] part_bytes;
  logic [31:0] part_lanes;
  logic [63:0] line_be;
  logic [3:0]  fail_code;
  logic        fail;

  assign opcode = in_flit[7:0];
  assign dl = in_flit[25:24];
  assign pl = in_flit[28:26];
  assign pa = in_flit[157:94];

  assign op_rd_mem = opcode == 8'h20;
  assign op_pr_rd_mem = opcode == 8'h28;
  assign op_write_mem = opcode == 8'h81;
  assign op_write_mem_be = opcode == 8'h82;
  assign op_pr_wr_mem = opcode == 8'h86;
  assign op_known = op_rd_mem || op_pr_rd_mem || op_write_mem || op_write_mem_be || op_pr_wr_mem;
  assign op_full = op_rd_mem || op_write_mem || op_write_mem_be;
  assign op_write = op_write_mem || op_write_mem_be || op_pr_wr_mem;

  // the MMIO window wins where the two overlap
  assign mmio_hit = cfg_mmio_enable && ((pa[63:12] ^ cfg_mmio_base) & mmio_high_mask[63:12]) == 52'd0;
  assign mem_hit = cfg_mem_enable && ((pa[63:12] ^ cfg_mem_base) & mem_high_mask[63:12]) == 52'd0 && !mmio_hit;

  always_comb begin
    case (pl)
      3'd0: part_mask = 5'b00000;
      3'd1: part_mask = 5'b00001;
      3'd2: part_mask = 5'b00011;
      3'd3: part_mask = 5'b00111;
      3'd4: part_mask = 5'b01111;
      default: part_mask = 5'b11111;
    endcase
  end

  assign length_ok = op_full ? (dl == 2'd1 && !mmio_hit) : (pl <= (mmio_hit ? 3'd3 : 3'd5));
  assign aligned = op_full ? pa[5:0] == 6'd0 : (pa[4:0] & part_mask) == 5'd0;

  always_comb begin
    if (!op_known) begin
      fail_code = 4'hE;
    end else if (in_flit[93] || !(mmio_hit || mem_hit)) begin
      fail_code = 4'hB;
    end else if (!length_ok) begin
      fail_code = 4'h9;
    end else if (!aligned) begin
      fail_code = 4'hB;
    end else begin
      fail_code = 4'h0;
    end
  end

  assign fail = fail_code != 4'h0;

  // the address is sent with the window of the decode cycle, so a later
  // write to a window register cannot move a command already decoded
  logic [47:12] offset;

  assign offset = mmio_hit ? {16'd0, pa[31:12] & ~mmio_high_mask[31:12]} : pa[47:12] & ~mem_high_mask[47:12];

  // byte enables within the line
  always_comb begin
    case (pl)
      3'd0: part_bytes = 32'h0000_0001;
      3'd1: part_bytes = 32'h0000_0003;
      3'd2: part_bytes = 32'h0000_000f;
      3'd3: part_bytes = 32'h0000_00ff;
      3'd4: part_bytes = 32'h0000_ffff;
      default: part_bytes = 32'hffff_ffff;
    endcase
  end

  assign part_lanes = part_bytes << pa[4:0];

  always_comb begin
    if (op_write_mem) begin
      line_be = ~64'd0;
    end else if (op_write_mem_be) begin
      line_be = in_flit[92:29];
    end else if (pa[5]) begin
      line_be = {part_lanes, 32'd0};
    end else begin
      line_be = {32'd0, part_lanes};
    end
  end

  // decoded entry
  logic                   decoded_write;
  logic                   decoded_full;
  logic                   decoded_null;
  logic                   decoded_read;
  logic                   decoded_read_part;
  logic                   decoded_mmio;
  logic                   decoded_mmio_write;
  logic                   decoded_fail_write;
  logic [1:0]             decoded_beats;
  logic [ENTRY_WIDTH-1:0] decoded_entry;

  assign decoded_write = !fail && mem_hit && op_write && line_be != 64'd0;
  assign decoded_full = decoded_write && line_be == ~64'd0;
  assign decoded_null = !fail && mem_hit && op_write && line_be == 64'd0;
  assign decoded_read = !fail && mem_hit && (op_rd_mem || op_pr_rd_mem);
  assign decoded_read_part = op_pr_rd_mem;
  assign decoded_mmio = !fail && mmio_hit;
  assign decoded_mmio_write = op_pr_wr_mem;
  assign decoded_fail_write = op_write;
  assign decoded_beats = op_pr_wr_mem ? 2'd1 : ((op_write_mem || op_write_mem_be) ? 2'd2 : 2'd0);

  assign decoded_entry = {
    decoded_write, decoded_full, decoded_null, decoded_read, decoded_read_part, decoded_mmio, decoded_mmio_write,
    fail, decoded_fail_write, decoded_beats, in_flit[23:8], pl, pa[47:0], offset, line_be,
    |line_be[31:0], |line_be[63:32], fail_code
  };

  // command input register
  // the decoded entry is captured in every cycle, so no pin drives a
  // clock-gate enable.
  logic                   in_valid;
  logic [ENTRY_WIDTH-1:0] in_entry;
  logic                   in_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tl_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= decoded_entry;
  end

  assign in_write = in_entry[ENTRY_WIDTH-1];

  // a flit sent without a credit is dropped
  logic in_take;

  assign in_take = in_valid && cmd_link_credit;
  assign cmd_arrive = in_take;
  assign evt_cmd_overflow = in_valid && !cmd_link_credit;

  // command FIFO
  // the input register is written into the slot at the write pointer in
  // every cycle that it holds a command, and the pointer advances only when
  // the command was not taken straight from the input register. This keeps
  // the late pop decision out of the slot clock-gate enables. The empty flag
  // has a register of its own, because it selects the head at the start of
  // the merge decision.
  logic [ENTRY_WIDTH-1:0] cmd_slot [8];
  logic [7:0]             cmd_slot_write;
  logic [2:0]             cmd_wr_ptr;
  logic [2:0]             cmd_rd_ptr;
  logic [3:0]             cmd_count;
  logic                   cmd_empty;
  logic                   cmd_push;
  logic                   cmd_fifo_pop;
  logic [ENTRY_WIDTH-1:0] head_entry;

  assign cmd_push = in_take && !(cmd_empty && head_pop);
  assign cmd_fifo_pop = head_pop && !cmd_empty;

  for (genvar k = 0; k < 8; k++) begin : g_cmd_slot
    logic slot_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_take && cmd_wr_ptr == 3'(k)),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= in_entry;
    end

    assign cmd_slot[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_wr_ptr <= 3'd0;
      cmd_rd_ptr <= 3'd0;
      cmd_count <= 4'd0;
      cmd_empty <= 1'b1;
      cmd_slot_write <= 8'd0;
    end else begin
      if (cmd_push) begin
        cmd_wr_ptr <= cmd_wr_ptr + 3'd1;
      end
      if (cmd_fifo_pop) begin
        cmd_rd_ptr <= cmd_rd_ptr + 3'd1;
      end
      cmd_count <= cmd_count + {3'd0, cmd_push} - {3'd0, cmd_fifo_pop};
      cmd_empty <= cmd_count + {3'd0, cmd_push} - {3'd0, cmd_fifo_pop} == 4'd0;
      for (int k = 0; k < 8; k++) begin
        if (cmd_push && cmd_wr_ptr == 3'(k)) begin
          cmd_slot_write[k] <= in_write;
        end else if (cmd_fifo_pop && cmd_rd_ptr == 3'(k)) begin
          cmd_slot_write[k] <= 1'b0;
        end
      end
    end
  end

  assign head_entry = cmd_empty ? in_entry : cmd_slot[cmd_rd_ptr];
  assign head_valid = cmd_empty ? in_take : 1'b1;
  assign write_waiting = (in_take && in_write) || cmd_slot_write != 8'd0;

  assign {
    head_write, head_full, head_null, head_read, head_read_part, head_mmio, head_mmio_write,
    head_fail, head_fail_write, head_beats, head_capptag, head_pl, head_addr, head_offset, head_be,
    head_be_low, head_be_high, head_fail_code
  } = head_entry;

  // data input register and FIFO, written the same way
  logic         dat_in_valid;
  logic [255:0] dat_in_flit;
  logic         dat_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dat_in_valid <= 1'b0;
    end else begin
      dat_in_valid <= tl_dat_valid;
    end
  end

  always_ff @(posedge clk) begin
    dat_in_flit <= tl_dat_flit;
  end

  assign dat_take = dat_in_valid && dat_link_credit;
  assign dat_arrive = dat_take;
  assign evt_data_overflow = dat_in_valid && !dat_link_credit;

  logic [255:0] dat_slot [8];
  logic [2:0]   dat_wr_ptr;
  logic [2:0]   dat_rd_ptr;
  logic [3:0]   dat_count;
  logic         dat_empty;
  logic         dat_push;
  logic         dat_fifo_pop;

  assign dat_empty = dat_count == 4'd0;
  assign dat_push = dat_take && !(dat_empty && dat_pop);
  assign dat_fifo_pop = dat_pop && !dat_empty;

  for (genvar k = 0; k < 8; k++) begin : g_dat_slot
    logic slot_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (dat_take && dat_wr_ptr == 3'(k)),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    logic [255:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= dat_in_flit;
    end

    assign dat_slot[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dat_wr_ptr <= 3'd0;
      dat_rd_ptr <= 3'd0;
      dat_count <= 4'd0;
    end else begin
      if (dat_push) begin
        dat_wr_ptr <= dat_wr_ptr + 3'd1;
      end
      if (dat_fifo_pop) begin
        dat_rd_ptr <= dat_rd_ptr + 3'd1;
      end
      dat_count <= dat_count + {3'd0, dat_push} - {3'd0, dat_fifo_pop};
    end
  end

  assign dat_head_valid = dat_empty ? dat_take : 1'b1;
  assign dat_head_data = dat_empty ? dat_in_flit : dat_slot[dat_rd_ptr];

  // the link holds at most 8 credits of each kind, so neither FIFO can be full when a flit arrives
  cmd_fifo_room : assert property (@(posedge clk) disable iff (!reset_n)
    !(cmd_push && cmd_count == 4'd8));

  dat_fifo_room : assert property (@(posedge clk) disable iff (!reset_n)
    !(dat_push && dat_count == 4'd8));

  pop_without_command : assert property (@(posedge clk) disable iff (!reset_n)
    !(head_pop && !head_valid));

  pop_without_data : assert property (@(posedge clk) disable iff (!reset_n)
    !(dat_pop && !dat_head_valid));

endmodule
