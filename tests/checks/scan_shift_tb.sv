`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam real HALF = 5.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // hclk trails clk by a quarter period, so the two domains never share an edge
  always #HALF clk = !clk;
  initial begin
    #(HALF / 2);
    forever #HALF hclk = !hclk;
  end

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lpcb dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (1'b1),
    .hrst_n         (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tl_cmd_valid   (1'b0),
    .tl_cmd_flit    (168'd0),
    .tl_dat_valid   (1'b0),
    .tl_dat_flit    (256'd0),
    .tl_rsp_credit  (1'b0),
    .tl_rdat_credit (1'b0),
    .axi_awready    (1'b0),
    .axi_wready     (1'b0),
    .axi_bvalid     (1'b0),
    .axi_bid        (6'd0),
    .axi_bresp      (2'd0),
    .axi_arready    (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rid        (6'd0),
    .axi_rdata      (256'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .axil_awready   (1'b0),
    .axil_wready    (1'b0),
    .axil_bvalid    (1'b0),
    .axil_bresp     (2'd0),
    .axil_arready   (1'b0),
    .axil_rvalid    (1'b0),
    .axil_rdata     (64'd0),
    .axil_rresp     (2'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1)
  );

  // expected lengths come from the stitching log
  int expected [CHAINS];
  int longest = 0;
  int cycles;
  int length;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length)) begin
        $display("SCAN FAIL no expected length for chain %0d", k);
        $finish;
      end
      expected[k] = length;
      if (expected[k] > longest)
        longest = expected[k];
    end
    cycles = longest + MARGIN;
    if (cycles > 4096) begin
      $display("SCAN FAIL chain of %0d flops is longer than the record", longest);
      $finish;
    end
  end

  // one 16-bit LFSR per chain, each from its own seed
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][4096];
  logic seen [CHAINS][4096];
  int sent_count [CHAINS];
  int seen_count [CHAINS];

  initial
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hace1 ^ (16'h1021 * (k + 1));
      sent_count[k] = 0;
      seen_count[k] = 0;
    end

  // sample the chain output, then drive the next bit, at the falling edge
  task automatic step(input int k);
    seen[k][seen_count[k]] = scan_out[k];
    seen_count[k]++;
    sent[k][sent_count[k]] = lfsr[k][0];
    scan_in[k] = lfsr[k][0];
    sent_count[k]++;
    lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
  endtask

  always @(negedge clk)
    if (cycles > 0 && sent_count[0] < cycles)
      for (int k = 0; k < CHAINS - 1; k++)
        step(k);

  always @(negedge hclk)
    if (cycles > 0 && sent_count[CHAINS - 1] < cycles)
      step(CHAINS - 1);

  // the bit sent before edge c is seen before edge c + n on a chain of n flops,
  // and a delay counts only when at least half the margin of samples agree
  bit inverted;

  function automatic int delay_of(input int k);
    bit same;
    bit opposite;
    for (int delay = 1; delay + MARGIN / 2 <= seen_count[k]; delay++) begin
      same = 1'b1;
      opposite = 1'b1;
      for (int c = 0; c + delay < seen_count[k] && (same || opposite); c++) begin
        if (seen[k][c + delay] !== sent[k][c])
          same = 1'b0;
        if (seen[k][c + delay] !== !sent[k][c])
          opposite = 1'b0;
      end
      if (same || opposite) begin
        inverted = opposite;
        return delay;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  int misses = 0;
  int measured;

  initial begin
    wait (cycles > 0);
    wait (sent_count[0] == cycles && sent_count[CHAINS - 1] == cycles);
    #(4 * HALF);
    $display("SCAN %0d cycles shifted on every chain", cycles);
    for (int k = 0; k < CHAINS; k++) begin
      measured = delay_of(k);
      if (measured != expected[k])
        misses++;
      if (measured < 0)
        $display("SCAN chain %2d  MISS  no delay up to %0d cycles matches  expected %4d",
                 k, cycles - MARGIN / 2, expected[k]);
      else
        $display("SCAN chain %2d  %s  measured %4d  expected %4d  %s  inversions %s length parity",
                 k, measured == expected[k] ? "pass" : "MISS", measured, expected[k], inverted ? "inverted" : "true",
                 (inverted == expected[k] % 2) ? "match" : "differ from");
    end
    if (misses == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", misses);
    $finish;
  end

  initial begin
    #1000000;
    $display("SCAN FAIL time-out");
    $finish;
  end

endmodule
