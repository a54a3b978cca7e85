module lpcb_tag_table (
  input  logic        clk,
  input  logic        reset_n,

  output logic        tag_available,
  output logic [5:0]  tag_next,
  input  logic        tag_alloc,
  input  logic [15:0] ctx_capptag,
  input  logic [2:0]  ctx_kind,
  input  logic [3:0]  ctx_fail_code,
  input  logic [47:0] ctx_addr,

  input  logic        ctx_rd_en,
  input  logic [5:0]  ctx_rd_tag,
  output logic [15:0] ctx_rd_capptag,
  output logic [2:0]  ctx_rd_kind,
  output logic [3:0]  ctx_rd_fail_code,
  output logic [47:0] ctx_rd_addr,

  input  logic        tag_release,
  input  logic [5:0]  tag_release_tag
);

  // free pool, not counting the tag already offered on tag_next
  logic [63:0] free;
  logic [63:0] lowest;
  logic [5:0]  candidate;
  logic        load;

  assign lowest = free & (~free + 64'd1);
  assign load = tag_alloc || !tag_available;

  always_comb begin
    candidate = 6'd0;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 64; i++) begin
        if (i[b]) begin
          candidate[b] = candidate[b] | lowest[i];
        end
      end
    end
  end

  // tag_alloc comes late from the ingress decision, so it only selects between held and precomputed values
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= ~64'd1;
      tag_available <= 1'b1;
      tag_next <= 6'd0;
    end else begin
      if (load) begin
        tag_available <= free != 64'd0;
        tag_next <= candidate;
      end
      free <= (free & ~(lowest & {64{load}})) | ({63'd0, tag_release} << tag_release_tag);
    end
  end

  // context is written one cycle after allocation
  logic        write_valid;
  logic [5:0]  write_tag;
  logic [15:0] write_capptag;
  logic [2:0]  write_kind;
  logic [3:0]  write_fail_code;
  logic [47:0] write_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= tag_alloc;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= tag_next;
    write_capptag <= ctx_capptag;
    write_kind <= ctx_kind;
    write_fail_code <= ctx_fail_code;
    write_addr <= ctx_addr;
  end

  // response fields in one macro, the command address in the other
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] response_word;
  logic [63:0] address_word;
  /* verilator lint_on UNUSEDSIGNAL */

  lpcb_ram_64x64 u_response_ram (
    .clk    (clk),
    .rd_en  (ctx_rd_en),
    .rd_addr(ctx_rd_tag),
    .rd_data(response_word),
    .wr_en  (write_valid),
    .wr_addr(write_tag),
    .wr_data({41'd0, write_fail_code, write_kind, write_capptag}),
    .wr_mask({41'd0, {23{1'b1}}})
  );

  lpcb_ram_64x64 u_address_ram (
    .clk    (clk),
    .rd_en  (ctx_rd_en),
    .rd_addr(ctx_rd_tag),
    .rd_data(address_word),
    .wr_en  (write_valid),
    .wr_addr(write_tag),
    .wr_data({16'd0, write_addr}),
    .wr_mask({16'd0, {48{1'b1}}})
  );

  assign ctx_rd_capptag = response_word[15:0];
  assign ctx_rd_kind = response_word[18:16];
  assign ctx_rd_fail_code = response_word[22:19];
  assign ctx_rd_addr = address_word[47:0];

  // a ready tag is read at least two cycles after its allocation, so no bypass is needed
  read_during_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(ctx_rd_en && write_valid && ctx_rd_tag == write_tag));

  release_of_free_tag : assert property (@(posedge clk) disable iff (!reset_n)
    !(tag_release && (free[tag_release_tag] || (tag_available && tag_next == tag_release_tag))));

  alloc_without_tag : assert property (@(posedge clk) disable iff (!reset_n)
    !(tag_alloc && !tag_available));

endmodule
