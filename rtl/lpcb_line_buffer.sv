module lpcb_line_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         wr_valid,
  input  logic [5:0]   wr_line,
  input  logic         wr_half,
  input  logic [31:0]  wr_strb,
  input  logic [255:0] wr_data,

  input  logic         byte_valid_rd_en,
  input  logic [5:0]   byte_valid_rd_line,
  output logic [63:0]  byte_valid_rd_data,
  input  logic         byte_valid_wr_en,
  input  logic [5:0]   byte_valid_wr_line,
  input  logic [63:0]  byte_valid_wr_data,
  input  logic [63:0]  byte_valid_wr_mask,

  input  logic         dr_rd_valid,
  input  logic [5:0]   dr_rd_line,
  input  logic         dr_rd_half,
  input  logic         dr_rd_last,
  input  logic         dr_rd_partial,
  input  logic         dr_rd_byte_valid,
  output logic         dr_slot_free,

  output logic         dr_w_valid,
  input  logic         dr_w_ready,
  output logic [255:0] dr_w_data,
  output logic [31:0]  dr_w_strb,
  output logic         dr_w_last
);

  // beat staging
  logic         stage_valid;
  logic [5:0]   stage_line;
  logic         stage_half;
  logic [31:0]  stage_strb;
  logic [255:0] stage_data;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= wr_valid;
    end
  end

  lpcb_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (wr_valid),
    .test_enable(test_enable),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_line <= wr_line;
    stage_half <= wr_half;
    stage_strb <= wr_strb;
    stage_data <= wr_data;
  end

  // line data, bytes 8k to 8k+7 of every line in macro k
  logic [255:0] half_data [2];

  for (genvar k = 0; k < 8; k++) begin : g_data
    logic [63:0] bit_mask;

    for (genvar b = 0; b < 8; b++) begin : g_mask
      assign bit_mask[8*b +: 8] = {8{stage_strb[8*(k%4) + b]}};
    end

    lpcb_ram_64x64 u_ram (
      .clk    (clk),
      .rd_en  (dr_rd_valid && dr_rd_half == 1'(k / 4)),
      .rd_addr(dr_rd_line),
      .rd_data(half_data[k/4][64*(k%4) +: 64]),
      .wr_en  (stage_valid && stage_half == 1'(k / 4) && stage_strb[8*(k%4) +: 8] != 8'd0),
      .wr_addr(stage_line),
      .wr_data(stage_data[64*(k%4) +: 64]),
      .wr_mask(bit_mask)
    );
  end

  // byte valid
  // a read of the row that is written in the same cycle is dropped, and the
  // merge unit forwards the row it is writing in its place.
  logic byte_valid_rd_clash;

  assign byte_valid_rd_clash = byte_valid_wr_en && byte_valid_wr_line == byte_valid_rd_line;

  lpcb_ram_64x64 u_valid_ram (
    .clk    (clk),
    .rd_en  (byte_valid_rd_en && !byte_valid_rd_clash),
    .rd_addr(byte_valid_rd_line),
    .rd_data(byte_valid_rd_data),
    .wr_en  (byte_valid_wr_en),
    .wr_addr(byte_valid_wr_line),
    .wr_data(byte_valid_wr_data),
    .wr_mask(byte_valid_wr_mask)
  );

  // drain beat, held in the macro outputs until taken
  logic        out_half;
  logic        out_partial;
  logic        strb_fresh;
  logic [63:0] strb_held;
  logic [63:0] strb_row;
  logic        strb_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dr_w_valid <= 1'b0;
      strb_fresh <= 1'b0;
    end else begin
      dr_w_valid <= dr_rd_valid || (dr_w_valid && !dr_w_ready);
      strb_fresh <= dr_rd_byte_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dr_rd_valid) begin
      out_half <= dr_rd_half;
      out_partial <= dr_rd_partial;
      dr_w_last <= dr_rd_last;
    end
  end

  // the byte-valid output is kept for the second beat, because a write may read the port again meanwhile
  lpcb_clock_gate u_strb_gate (
    .clk        (clk),
    .enable     (strb_fresh),
    .test_enable(test_enable),
    .gated_clk  (strb_clk)
  );

  always_ff @(posedge strb_clk) begin
    strb_held <= byte_valid_rd_data;
  end

  assign strb_row = strb_fresh ? byte_valid_rd_data : strb_held;
  assign dr_slot_free = !dr_w_valid || dr_w_ready;
  assign dr_w_data = half_data[out_half];
  assign dr_w_strb = !out_partial ? 32'hffff_ffff : (out_half ? strb_row[63:32] : strb_row[31:0]);

  // a line is drained only once every write to it has landed
  drain_reads_written_row : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_valid && stage_valid && stage_half == dr_rd_half && stage_line == dr_rd_line));

  drain_read_without_room : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_valid && !dr_slot_free));

  drain_valid_read_clash : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_byte_valid && byte_valid_rd_clash));

endmodule
