module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // a read of the row being written returns unknown data, as the macro does not
  // define it; wen_in and waddr_in are sampled on rclk, so this holds only while
  // both clocks are one net
  always_ff @(posedge rclk)
    if (ren_in)
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];

endmodule
