module lpcb_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;
  logic             push;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // out_ready is a pin input that arrives late in the cycle, so it drives
  // only the advance select of the output register and the skid valid
  assign advance = !out_valid || out_ready;
  assign push = in_valid && !skid_valid;
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= !advance && (skid_valid || push);
    end
  end

  // data registers
  // the gate also opens in reset, so that the low RESET_BITS of the output
  // register see their synchronous reset
  assign out_load = advance && (skid_valid || in_valid) || !reset_n;
  assign skid_load = !skid_valid && in_valid;

  lpcb_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(test_enable),
    .gated_clk  (out_clk)
  );

  lpcb_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  logic [WIDTH-1:0] out_next;

  assign out_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge out_clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (bit_index < RESET_BITS && !reset_n)
        out_data[bit_index] <= 1'b0;
      else
        out_data[bit_index] <= out_next[bit_index];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
