module lpcb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end

  // scan shift needs the reset under tester control
  assign reset_n = test_mode ? arst_n : sync;

endmodule
