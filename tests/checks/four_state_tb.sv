`timescale 1ps/1ps

module four_state_tb;

  localparam int CLK_HALF = 588;
  localparam int HCLK_HALF = 1250;

  // the shortest resets that the Interface document allows, in ps
  localparam int RST_LENGTH = 16 * 2 * CLK_HALF;
  localparam int HRST_LENGTH = 4 * 2 * HCLK_HALF;

  // the pins fall before the first clock edge, because Icarus takes the else
  // branch of a reset test on an unknown pin and would clear registers that
  // have no reset
  localparam int RESET_FALL = 100;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic hrst_n = 1'bx;

  always #CLK_HALF clk = !clk;
  always #HCLK_HALF hclk = !hclk;

  // idle inputs
  logic         tl_cmd_valid = 1'b0;
  logic [167:0] tl_cmd_flit = '0;
  logic         tl_dat_valid = 1'b0;
  logic [255:0] tl_dat_flit = '0;
  logic         tl_rsp_credit = 1'b0;
  logic         tl_rdat_credit = 1'b0;
  logic         axi_awready = 1'b1;
  logic         axi_wready = 1'b1;
  logic         axi_bvalid = 1'b0;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arready = 1'b1;
  logic         axi_rvalid = 1'b0;
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axil_awready = 1'b1;
  logic         axil_wready = 1'b1;
  logic         axil_bvalid = 1'b0;
  logic [1:0]   axil_bresp = '0;
  logic         axil_arready = 1'b1;
  logic         axil_rvalid = 1'b0;
  logic [63:0]  axil_rdata = '0;
  logic [1:0]   axil_rresp = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // outputs
  logic         tl_cmd_credit;
  logic         tl_dat_credit;
  logic         tl_rsp_valid;
  logic [63:0]  tl_rsp_flit;
  logic         tl_rdat_valid;
  logic [255:0] tl_rdat_flit;
  logic         axi_awvalid;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic         axil_awvalid;
  logic [31:0]  axil_awaddr;
  logic         axil_wvalid;
  logic [63:0]  axil_wdata;
  logic [7:0]   axil_wstrb;
  logic         axil_bready;
  logic         axil_arvalid;
  logic [31:0]  axil_araddr;
  logic         axil_rready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  lpcb dut (.*);

  int control_misses = 0;
  int data_misses = 0;
  int samples = 0;

  // credits handed out after reset show that the run got past the release
  int command_credits = 0;
  int data_credits = 0;

  string idle_name [32];
  time idle_first [32];
  int idle_count = 0;

  string miss_name [32];
  time miss_first [32];
  int miss_count [32];
  int miss_signals = 0;

  task automatic control(input string name, input logic [255:0] value);
    int i;
    samples++;
    if ((^value) !== 1'bx)
      return;
    control_misses++;
    for (i = 0; i < miss_signals; i++)
      if (miss_name[i] == name)
        break;
    if (i == miss_signals) begin
      miss_name[i] = name;
      miss_first[i] = $time;
      miss_count[i] = 0;
      miss_signals++;
      $display("FOUR-STATE MISS control output %s unknown at %0t ps", name, $time);
    end
    miss_count[i]++;
  endtask

  // payload may be unknown only while its qualifier is low
  task automatic payload(input string name, input logic [255:0] value, input logic qualifier);
    samples++;
    if ((^value) !== 1'bx)
      return;
    if (qualifier === 1'b1) begin
      data_misses++;
      if (data_misses <= 20)
        $display("FOUR-STATE MISS data output %s = %h while qualified at %0t ps", name, value, $time);
    end else begin
      for (int i = 0; i < idle_count; i++)
        if (idle_name[i] == name)
          return;
      idle_name[idle_count] = name;
      idle_first[idle_count] = $time;
      idle_count++;
    end
  endtask

  // a reset has acted two edges after its pin fell
  logic clk_armed = 1'b0;
  logic hclk_armed = 1'b0;

  initial begin
    #RESET_FALL;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        clk_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        hclk_armed = 1'b1;
      end
      begin
        #HRST_LENGTH hrst_n = 1'b1;
      end
      begin
        #RST_LENGTH rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);

    // each reset alone, at its minimum length
    #100 rst_n = 1'b0;
    #RST_LENGTH rst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);
    #100 hrst_n = 1'b0;
    #HRST_LENGTH hrst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);

    $display("FOUR-STATE NOTE %0d command and %0d data credits returned", command_credits, data_credits);
    for (int i = 0; i < idle_count; i++)
      $display("FOUR-STATE NOTE %s unknown while not qualified, first at %0t ps", idle_name[i], idle_first[i]);
    for (int i = 0; i < miss_signals; i++)
      $display("FOUR-STATE MISS %s unknown in %0d samples from %0t ps", miss_name[i], miss_count[i], miss_first[i]);
    $display("FOUR-STATE %0d samples, %0d control misses, %0d data misses", samples, control_misses, data_misses);
    if (control_misses == 0 && data_misses == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  // read data phase, to qualify hrdata
  logic ahb_read_phase = 1'b0;
  always @(posedge hclk)
    if (ahb_hready)
      ahb_read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;

  always @(negedge clk)
    if (clk_armed) begin
      command_credits += tl_cmd_credit === 1'b1;
      data_credits += tl_dat_credit === 1'b1;
      control("tl_cmd_credit", tl_cmd_credit);
      control("tl_dat_credit", tl_dat_credit);
      control("tl_rsp_valid", tl_rsp_valid);
      control("tl_rdat_valid", tl_rdat_valid);
      control("axi_awvalid", axi_awvalid);
      control("axi_wvalid", axi_wvalid);
      control("axi_wlast", axi_wlast);
      control("axi_bready", axi_bready);
      control("axi_arvalid", axi_arvalid);
      control("axi_rready", axi_rready);
      control("axil_awvalid", axil_awvalid);
      control("axil_wvalid", axil_wvalid);
      control("axil_bready", axil_bready);
      control("axil_arvalid", axil_arvalid);
      control("axil_rready", axil_rready);
      control("scan_out", scan_out);
      payload("tl_rsp_flit", tl_rsp_flit, tl_rsp_valid);
      payload("tl_rdat_flit", tl_rdat_flit, tl_rdat_valid);
      payload("axi_awid", axi_awid, axi_awvalid);
      payload("axi_awaddr", axi_awaddr, axi_awvalid);
      payload("axi_awlen", axi_awlen, axi_awvalid);
      payload("axi_wdata", axi_wdata, axi_wvalid);
      payload("axi_wstrb", axi_wstrb, axi_wvalid);
      payload("axi_arid", axi_arid, axi_arvalid);
      payload("axi_araddr", axi_araddr, axi_arvalid);
      payload("axi_arlen", axi_arlen, axi_arvalid);
      payload("axil_awaddr", axil_awaddr, axil_awvalid);
      payload("axil_wdata", axil_wdata, axil_wvalid);
      payload("axil_wstrb", axil_wstrb, axil_wvalid);
      payload("axil_araddr", axil_araddr, axil_arvalid);
    end

  always @(negedge hclk)
    if (hclk_armed) begin
      control("ahb_hreadyout", ahb_hreadyout);
      control("ahb_hresp", ahb_hresp);
      control("ahb_irq", ahb_irq);
      payload("ahb_hrdata", ahb_hrdata, ahb_read_phase && ahb_hreadyout);
    end

  // a hung simulation is a failure, not a pass
  initial begin
    #5000000;
    $display("FOUR-STATE FAIL time-out");
    $finish;
  end

endmodule
