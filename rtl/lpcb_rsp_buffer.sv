module lpcb_rsp_buffer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         r_wr_valid,
  input  logic [6:0]   r_wr_row,
  input  logic [255:0] r_wr_data,

  input  logic         mmio_wr_valid,
  input  logic [5:0]   mmio_wr_tag,
  input  logic [1:0]   mmio_wr_lane,
  input  logic [63:0]  mmio_wr_data,
  output logic         mmio_wr_grant,

  input  logic         rd_en,
  input  logic [6:0]   rd_row,
  output logic [255:0] rd_data
);

  logic       wr_en;
  logic [6:0] wr_row;

  // read data has the write port first, so an MMIO beat waits for a free cycle
  assign mmio_wr_grant = mmio_wr_valid && !r_wr_valid;
  assign wr_en = r_wr_valid || mmio_wr_valid;
  assign wr_row = r_wr_valid ? r_wr_row : {mmio_wr_tag, 1'b0};

  // macro k holds bytes 8k to 8k+7 of the beat
  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic [63:0] wr_data;

    always_comb begin
      if (r_wr_valid) begin
        wr_data = r_wr_data[64*k +: 64];
      end else if (mmio_wr_lane == 2'(k)) begin
        wr_data = mmio_wr_data;
      end else begin
        wr_data = 64'd0;
      end
    end

    lpcb_ram_128x64 u_ram (
      .clk    (clk),
      .rd_en  (rd_en),
      .rd_addr(rd_row),
      .rd_data(rd_data[64*k +: 64]),
      .wr_en  (wr_en),
      .wr_addr(wr_row),
      .wr_data(wr_data),
      .wr_mask({64{1'b1}})
    );
  end

  // a row is never read while it is written, because a tag becomes ready only after its last write
  read_during_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(rd_en && wr_en && rd_row == wr_row));

endmodule
