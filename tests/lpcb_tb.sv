`timescale 1ns/1ps

module lpcb_tb;
  import lpcb_ref_pkg::*;

  // ports
  logic         clk = 0;
  logic         hclk = 0;
  logic         rst_n = 0;
  logic         hrst_n = 0;

  logic         tl_cmd_valid = 0;
  logic [167:0] tl_cmd_flit = '0;
  logic         tl_cmd_credit;
  logic         tl_dat_valid = 0;
  logic [255:0] tl_dat_flit = '0;
  logic         tl_dat_credit;
  logic         tl_rsp_valid;
  logic [63:0]  tl_rsp_flit;
  logic         tl_rsp_credit = 0;
  logic         tl_rdat_valid;
  logic [255:0] tl_rdat_flit;
  logic         tl_rdat_credit = 0;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [63:0]  axil_wdata;
  logic [7:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [63:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  lpcb dut (.*);
  lpcb_axi_memory memory (.*);
  lpcb_axil_device device (.*);

  // clocks
  real period_ns = 1.176;
  localparam real HCLK_PERIOD_NS = 2.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;
  longint hcycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  lpcb_ref model;
  string test_name = "";
  int unsigned seed = 1;

  function automatic bit chance(int percent);
    /* verilator no_inline_task */
    return percent >= 100 || $urandom_range(99) < percent;
  endfunction

  // transaction layer link

  typedef struct {
    command_t     command;
    logic [255:0] beat0;
    logic [255:0] beat1;
    bit           forced;
    int           delay;
  } host_command_t;

  typedef struct {
    logic [255:0] data;
    bit           forced;
    bit           hold;
  } host_beat_t;

  host_command_t command_queue[$];
  host_beat_t    beat_queue[$];
  int     command_credits = 0;
  int     data_credits = 0;
  int     command_wait = 0;
  bit     command_pause = 0;
  bit     data_pause = 0;
  bit     data_release = 0;
  bit     link_out_of_reset = 0;
  bit     ingress_credit_seen = 0;
  longint release_cycle = 0;
  longint first_credit_cycle = 0;
  longint last_command_cycle = 0;
  int unsigned commands_sent = 0;

  // egress credits the link keeps the bridge supplied with
  int     response_target = 64;
  int     read_data_target = 128;
  int     egress_percent = 100;
  int     egress_start_delay = 0;
  bit     egress_hold = 0;
  int     response_held = 0;
  int     read_data_held = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_cmd_valid <= 0;
      tl_dat_valid <= 0;
      tl_rsp_credit <= 0;
      tl_rdat_credit <= 0;
      command_credits = 0;
      data_credits = 0;
      command_wait = 0;
      ingress_credit_seen = 0;
      link_out_of_reset = 0;
      response_held = 0;
      read_data_held = 0;
      command_queue.delete();
      beat_queue.delete();
    end else begin
      if (!link_out_of_reset) begin
        link_out_of_reset = 1;
        release_cycle = cycle;
      end

      // ingress credits
      if (tl_cmd_credit) begin
        command_credits++;
        if (command_credits > 8)
          bench_fail("the bridge returned more than 8 command credits");
      end
      if (tl_dat_credit) begin
        data_credits++;
        if (data_credits > 8)
          bench_fail("the bridge returned more than 8 data credits");
      end
      if (!ingress_credit_seen && (tl_cmd_credit || tl_dat_credit)) begin
        ingress_credit_seen = 1;
        first_credit_cycle = cycle;
        if (cycle - release_cycle < 16)
          bench_fail($sformatf("first ingress credit %0d cycles after reset release", cycle - release_cycle));
      end

      // egress credits used by the bridge, then granted this cycle
      if (tl_rsp_valid) begin
        if (response_held == 0)
          bench_fail("response flit sent without a response credit");
        else
          response_held--;
        if (read_data_held < int'(tl_rsp_flit[25:24]))
          bench_fail("response flit sent without a read data credit for each beat");
      end
      if (tl_rdat_valid) begin
        if (read_data_held == 0)
          bench_fail("read data beat sent without a read data credit");
        else
          read_data_held--;
      end
      if (tl_rsp_credit)
        response_held++;
      if (tl_rdat_credit)
        read_data_held++;
      tl_rsp_credit <= 0;
      tl_rdat_credit <= 0;
      if (ingress_credit_seen && !egress_hold && cycle >= first_credit_cycle + egress_start_delay) begin
        if (response_held < response_target && chance(egress_percent))
          tl_rsp_credit <= 1;
        if (read_data_held < read_data_target && chance(egress_percent))
          tl_rdat_credit <= 1;
      end

      // commands
      tl_cmd_valid <= 0;
      if (command_queue.size() > 0 && !command_pause) begin
        if (command_wait < command_queue[0].delay)
          command_wait++;
        else if (command_credits > 0 || command_queue[0].forced) begin
          host_command_t item;
          item = command_queue.pop_front();
          tl_cmd_valid <= 1;
          tl_cmd_flit <= command_flit(item.command);
          last_command_cycle = cycle + 1;
          command_wait = 0;
          if (!item.forced) begin
            command_credits--;
            commands_sent++;
            void'(model.accept(item.command, item.beat0, item.beat1, cycle + 1));
          end
        end
      end

      // data beats
      tl_dat_valid <= 0;
      if (beat_queue.size() > 0 && !data_pause && (!beat_queue[0].hold || data_release)) begin
        if (data_credits > 0 || beat_queue[0].forced) begin
          host_beat_t beat;
          beat = beat_queue.pop_front();
          tl_dat_valid <= 1;
          tl_dat_flit <= beat.data;
          if (!beat.forced)
            data_credits--;
          if (beat.hold)
            data_release = 0;
        end
      end
    end
  end

  // responses
  logic [63:0]  response_flit = '0;
  logic [255:0] response_beats[$];
  int           beats_left = 0;
  bit           response_open = 0;
  int unsigned  responses_seen = 0;
  int unsigned  read_beats_seen = 0;
  longint       answered_cycle[int unsigned];

  // ERROR_ADDR follows the first access failure answered while read_error and mmio_error are clear
  logic [47:0]  error_address = '0;
  bit           error_address_armed = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_left = 0;
      response_open = 0;
      response_beats.delete();
      error_address = '0;
      error_address_armed = 1;
    end else begin
      if (tl_rsp_valid && tl_rsp_flit[25:24] == 2'd0) begin
        logic [255:0] none[$];
        string message;
        if (tl_rsp_flit[29:26] == CODE_ACCESS && error_address_armed && model.outstanding.exists(int'(tl_rsp_flit[23:8]))) begin
          error_address = model.outstanding[int'(tl_rsp_flit[23:8])].command.pa[47:0];
          error_address_armed = 0;
        end
        message = model.check_response(tl_rsp_flit, none);
        if (message != "")
          bench_fail(message);
        answered_cycle[int'(tl_rsp_flit[23:8])] = cycle;
        responses_seen++;
      end
      if (tl_rsp_valid && tl_rsp_flit[25:24] != 2'd0) begin
        if (beats_left > 0)
          bench_fail("response flit with data before the data beats of the previous response ended");
        response_flit = tl_rsp_flit;
        response_beats.delete();
        beats_left = int'(tl_rsp_flit[25:24]);
        response_open = 1;
      end
      if (beats_left > 0 && !tl_rdat_valid) begin
        bench_fail($sformatf("data beats of response %h are not in consecutive cycles", response_flit));
        beats_left = 0;
      end
      if (tl_rdat_valid) begin
        read_beats_seen++;
        if (beats_left == 0)
          bench_fail("read data beat outside a response");
        else begin
          response_beats.push_back(tl_rdat_flit);
          beats_left--;
        end
      end
      if (response_open && beats_left == 0) begin
        string message;
        message = model.check_response(response_flit, response_beats);
        if (message != "")
          bench_fail(message);
        answered_cycle[int'(response_flit[23:8])] = cycle;
        response_open = 0;
        responses_seen++;
      end
    end
  end

  // requests on the device side

  typedef struct {
    longint      cycle;
    logic [47:0] address;
    logic [7:0]  length;
    int unsigned number;
  } request_t;

  request_t    aw_log[$];
  request_t    ar_log[$];
  longint      ar_first_cycle = -1;
  longint      aw_first_cycle = -1;
  longint      axil_first_cycle = -1;
  bit          ar_waiting = 0;
  bit          aw_waiting = 0;
  bit          axil_open = 0;
  int unsigned aw_count = 0;
  int unsigned w_beats_seen = 0;
  int unsigned b_responses_seen = 0;

  function automatic void check_fence(int unsigned at);
    longint unsigned confirmed[$];
    byte unsigned value;
    foreach (model.unconfirmed[address]) begin
      value = memory.read_byte(address);
      if (value == model.history[address][$].value)
        confirmed.push_back(address);
      else if (!model.byte_allowed(address, at, value, 1))
        bench_fail($sformatf("AXI4-Lite request of command %0d before an earlier write reached memory: byte %h is %h, expected %h",
                             at, address, value, model.expected_byte(address)));
    end
    foreach (confirmed[i])
      model.unconfirmed.delete(confirmed[i]);
  endfunction

  longint read_issue_cycles = 0;
  int unsigned reads_issued = 0;

  function automatic void read_requested();
    int found;
    found = -1;
    foreach (model.pending_reads[i])
      if (model.pending_reads[i].address == axi_araddr && model.pending_reads[i].burst_length == axi_arlen) begin
        found = i;
        break;
      end
    if (found < 0) begin
      bench_fail($sformatf("AR to %h with ARLEN %0d matches no read command", axi_araddr, axi_arlen));
      return;
    end
    if (model.pending_mmio.size() > 0 && model.pending_mmio[0].order < model.pending_reads[found].order)
      bench_fail($sformatf("AR to %h issued ahead of an earlier MMIO command", axi_araddr));
    read_issue_cycles += cycle - model.pending_reads[found].send_cycle;
    reads_issued++;
    model.pending_reads.delete(found);
  endfunction

  function automatic void mmio_requested();
    entry_t entry;
    if (model.pending_mmio.size() == 0) begin
      bench_fail($sformatf("AXI4-Lite request (AW %0d %h, AR %0d %h) matches no MMIO command", axil_awvalid, axil_awaddr,
                           axil_arvalid, axil_araddr));
      return;
    end
    entry = model.pending_mmio.pop_front();
    if (entry.mmio_write) begin
      if (!axil_awvalid || !axil_wvalid || axil_arvalid)
        bench_fail($sformatf("MMIO write to %h: expected AW and W together", entry.address));
      else if (axil_awaddr != entry.address[31:0] || axil_wdata != entry.mmio_wdata || axil_wstrb != entry.mmio_wstrb)
        bench_fail($sformatf("MMIO write: AWADDR %h WDATA %h WSTRB %h, expected %h %h %h", axil_awaddr, axil_wdata, axil_wstrb,
                             entry.address[31:0], entry.mmio_wdata, entry.mmio_wstrb));
    end else begin
      if (!axil_arvalid || axil_awvalid)
        bench_fail($sformatf("MMIO read of %h: expected AR alone", entry.address));
      else if (axil_araddr != entry.address[31:0])
        bench_fail($sformatf("MMIO read: ARADDR %h, expected %h", axil_araddr, entry.address[31:0]));
    end
    if (model.pending_reads.size() > 0 && model.pending_reads[0].order < entry.order)
      bench_fail($sformatf("AXI4-Lite request of command %0d ahead of the AR of command %0d", entry.order, model.pending_reads[0].order));
    check_fence(entry.order);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_waiting = 0;
      aw_waiting = 0;
      axil_open = 0;
      aw_count = 0;
    end else begin
      if (axi_arvalid && !ar_waiting) begin
        request_t request;
        ar_first_cycle = cycle;
        request.cycle = cycle;
        request.address = axi_araddr;
        request.length = axi_arlen;
        request.number = ar_log.size();
        ar_log.push_back(request);
        read_requested();
      end
      ar_waiting = axi_arvalid && !axi_arready;

      if (axi_awvalid && !aw_waiting) begin
        request_t request;
        aw_first_cycle = cycle;
        aw_count++;
        request.cycle = cycle;
        request.address = axi_awaddr;
        request.length = axi_awlen;
        request.number = aw_count;
        aw_log.push_back(request);
      end
      aw_waiting = axi_awvalid && !axi_awready;
      if (axi_wvalid && axi_wready)
        w_beats_seen++;
      if (axi_bvalid && axi_bready)
        b_responses_seen++;

      if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready))
        axil_open = 0;
      if ((axil_awvalid || axil_arvalid) && !axil_open) begin
        axil_open = 1;
        axil_first_cycle = cycle;
        mmio_requested();
      end
    end
  end

  // nothing leaves the bridge while its clk domain is in reset
  int reset_edges = 0;
  always @(posedge clk) begin
    if (rst_n)
      reset_edges = 0;
    else begin
      reset_edges++;
      if (reset_edges >= 3) begin
        if (tl_cmd_credit || tl_dat_credit || tl_rsp_valid || tl_rdat_valid)
          bench_fail("TL credit or valid driven during rst_n");
        if (axi_awvalid || axi_wvalid || axi_arvalid || axil_awvalid || axil_wvalid || axil_arvalid)
          bench_fail("AXI valid driven during rst_n");
        if (axi_bready || axi_rready || axil_bready || axil_rready)
          bench_fail("AXI ready driven during rst_n");
      end
    end
  end

  int hreset_edges = 0;
  always @(posedge hclk) begin
    if (hrst_n)
      hreset_edges = 0;
    else begin
      hreset_edges++;
      if (hreset_edges >= 3 && (!ahb_hreadyout || ahb_irq))
        bench_fail("AHB HREADYOUT low or irq high during hrst_n");
    end
  end

  // ahb_irq after hrst_n
  // The hclk registers leave reset at the second edge after hrst_n rises, and
  // the interrupt level passes its own two-stage synchronizer, so ahb_irq must
  // stay low for the first four edges. Test mode bypasses the reset synchronizer.
  int hreset_release_edges = 0;
  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      hreset_release_edges = 0;
    else if (hreset_release_edges < 4 && !test_mode) begin
      hreset_release_edges++;
      if (ahb_irq)
        bench_fail($sformatf("ahb_irq high at hclk edge %0d after hrst_n rose", hreset_release_edges));
    end
  end

  // AHB-Lite master

  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_e;
  ahb_state_e  ahb_state = AHB_IDLE;
  bit          ahb_start = 0;
  bit          ahb_write_request = 0;
  logic [11:0] ahb_address_request = '0;
  logic [31:0] ahb_wdata_request = '0;
  logic [2:0]  ahb_size_request = '0;
  logic [1:0]  ahb_trans_request = '0;
  bit          ahb_finished = 0;
  bit          ahb_error = 0;
  bit          ahb_dropped = 0;
  bit          ahb_error_first = 0;
  logic [31:0] ahb_rdata_result = '0;
  int          ahb_waits = 0;
  realtime     ahb_address_time = 0;
  longint      ahb_address_hcycle = 0;

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 0;
      if (ahb_state != AHB_IDLE) begin
        ahb_dropped = 1;
        ahb_finished = 1;
      end
      ahb_state = AHB_IDLE;
    end else begin
      case (ahb_state)
        AHB_IDLE:
          if (ahb_start) begin
            ahb_start = 0;
            ahb_hsel <= 1;
            ahb_htrans <= ahb_trans_request;
            ahb_haddr <= ahb_address_request;
            ahb_hwrite <= ahb_write_request;
            ahb_hsize <= ahb_size_request;
            ahb_address_time = $realtime;
            ahb_address_hcycle = hcycle;
            ahb_state = AHB_ADDRESS;
          end
        AHB_ADDRESS:
          if (ahb_hready) begin
            ahb_hsel <= 0;
            ahb_htrans <= 2'b00;
            ahb_hwdata <= ahb_wdata_request;
            ahb_waits = 0;
            ahb_error_first = 0;
            ahb_state = AHB_DATA;
          end
        AHB_DATA:
          if (ahb_hreadyout) begin
            if (ahb_hresp && !ahb_error_first)
              bench_fail("AHB ERROR response of one cycle");
            if (!ahb_hresp && ahb_error_first)
              bench_fail("AHB ERROR response not held in its second cycle");
            if (ahb_trans_request[1] == 0 && ahb_waits != 0)
              bench_fail("AHB IDLE or BUSY transfer with wait states");
            ahb_error = ahb_hresp;
            ahb_rdata_result = ahb_hrdata;
            ahb_finished = 1;
            ahb_state = AHB_IDLE;
          end else begin
            if (ahb_error_first)
              bench_fail("AHB ERROR response longer than two cycles");
            if (ahb_hresp)
              ahb_error_first = 1;
            ahb_waits++;
            if (ahb_waits > 300) begin
              bench_fail($sformatf("AHB transfer to %h does not end", ahb_address_request));
              ahb_error = 1;
              ahb_finished = 1;
              ahb_state = AHB_IDLE;
            end
          end
        default: ahb_state = AHB_IDLE;
      endcase
    end
  end

  function automatic void ahb_request(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans);
    ahb_write_request = write;
    ahb_address_request = address;
    ahb_wdata_request = wdata;
    ahb_size_request = size;
    ahb_trans_request = trans;
    ahb_finished = 0;
    ahb_dropped = 0;
    ahb_error = 0;
    ahb_start = 1;
  endfunction

  task automatic ahb_wait(output logic [31:0] rdata, output bit error, output bit dropped);
    while (!ahb_finished)
      @(posedge hclk or negedge hrst_n);
    rdata = ahb_rdata_result;
    error = ahb_error;
    dropped = ahb_dropped;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              input logic [1:0] trans, output logic [31:0] rdata, output bit error, output bit dropped);
    ahb_request(write, address, wdata, size, trans);
    ahb_wait(rdata, error, dropped);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    ahb_transfer(1, address, value, 3'd2, 2'b10, rdata, error, dropped);
    if (error || dropped)
      bench_fail($sformatf("AHB write of %h to %h: error %0d dropped %0d", value, address, error, dropped));
    model.register_written(address, value);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit dropped;
    ahb_transfer(0, address, 32'h0, 3'd2, 2'b10, value, error, dropped);
    if (error || dropped)
      bench_fail($sformatf("AHB read of %h: error %0d dropped %0d", address, error, dropped));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      bench_fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  logic [7:0] merge_window = 8'h40;
  logic [31:0] expected_status = '0;

  task automatic clear_status(logic [31:0] bits);
    reg_write(REG_STATUS, bits);
    expected_status &= ~bits;
    if (expected_status[STATUS_MMIO_ERROR:STATUS_READ_ERROR] == 0)
      error_address_armed = 1;
  endtask

  task automatic check_error_address();
    reg_expect(REG_ERROR_ADDR_LO, error_address[31:0]);
    reg_expect(REG_ERROR_ADDR_HI, {16'h0, error_address[47:32]});
  endtask

  task automatic set_window(logic [7:0] window);
    merge_window = window;
    reg_write(REG_CONTROL, {16'h0, window, 8'h0});
  endtask

  task automatic flush();
    reg_write(REG_CONTROL, {16'h0, merge_window, 8'h1});
  endtask

  // stimulus helpers

  int unsigned next_capptag = 0;

  localparam logic [63:0] MMIO_BASE = 64'h0001_0000_0000_0000;

  function automatic logic [15:0] new_capptag();
    do
      next_capptag = (next_capptag + 1) & 32'hFFFF;
    while (model.outstanding.exists(next_capptag));
    return 16'(next_capptag);
  endfunction

  function automatic logic [255:0] random_beat();
    /* verilator no_inline_task */
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic command_t make_command(logic [7:0] opcode, logic [63:0] pa, logic [2:0] pl = 3'd0, logic [63:0] be = '1);
    command_t command;
    command.opcode = opcode;
    command.capptag = new_capptag();
    command.dl = (opcode == OP_RD_MEM || opcode == OP_WRITE_MEM || opcode == OP_WRITE_MEM_BE) ? 2'd1 : 2'd0;
    command.pl = pl;
    command.be = opcode == OP_WRITE_MEM_BE ? be : 64'h0;
    command.endian = 0;
    command.pa = pa;
    return command;
  endfunction

  function automatic void queue_command(command_t command, int delay = 0, bit hold_data = 0);
    host_command_t item;
    host_beat_t beat;
    item.command = command;
    item.beat0 = random_beat();
    item.beat1 = random_beat();
    item.forced = 0;
    item.delay = delay;
    command_queue.push_back(item);
    for (int i = 0; i < data_beats(command.opcode); i++) begin
      beat.data = i == 0 ? item.beat0 : item.beat1;
      beat.forced = 0;
      beat.hold = hold_data && i == 0;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void send(logic [7:0] opcode, logic [63:0] pa, logic [2:0] pl = 3'd0, int delay = 0);
    queue_command(make_command(opcode, pa, pl), delay);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (command_queue.size() > 0) begin
      @(posedge clk);
      if (++waited > 20000) begin
        bench_fail("host commands not sent");
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 30000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 100) begin
      @(posedge clk);
      waited++;
      if (model.outstanding.size() == 0 && command_queue.size() == 0 && beat_queue.size() == 0 && memory.idle() && device.idle()
          && !axi_awvalid && !axi_wvalid && !axi_arvalid && !axil_awvalid && !axil_arvalid && !tl_rsp_valid)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        bench_fail($sformatf("bridge not quiet after %0d cycles: %0d commands outstanding, %0d queued, memory idle %0d",
                             limit, model.outstanding.size(), command_queue.size(), memory.idle()));
        foreach (model.outstanding[tag])
          $display("  outstanding capptag %h opcode %h pa %h", tag, model.outstanding[tag].command.opcode, model.outstanding[tag].command.pa);
        return;
      end
    end
  endtask

  // Hold the AW channel busy, so no partial line closes for want of traffic.
  // Several lines are held, because the bridge's own AW registers take some.
  longint unsigned scratch_line = 64'h0000_3000_0000_0000;

  task automatic occupy_aw();
    memory.aw_hold = 1;
    aw_first_cycle = -1;
    for (int i = 0; i < 4; i++) begin
      send(OP_WRITE_MEM, scratch_line);
      scratch_line += 64;
    end
    for (int i = 0; i < 200 && aw_first_cycle < 0; i++)
      @(posedge clk);
    if (aw_first_cycle < 0)
      bench_fail("no AW for a full-line write");
    wait_cycles(8);
  endtask

  task automatic free_aw();
    memory.aw_hold = 0;
  endtask

  function automatic int burst_index(int unsigned number);
    foreach (memory.burst_log[i])
      if (memory.burst_log[i].order == number)
        return i;
    return -1;
  endfunction

  function automatic logic [63:0] burst_mask(int index);
    logic [63:0] mask;
    mask = '0;
    if (memory.burst_log[index].beats == 2)
      mask = {memory.burst_log[index].strobe[1], memory.burst_log[index].strobe[0]};
    else if (memory.burst_log[index].address[5])
      mask[63:32] = memory.burst_log[index].strobe[0];
    else
      mask[31:0] = memory.burst_log[index].strobe[0];
    return mask;
  endfunction

  // every drained line at this address, in drain order, must have these bytes
  function automatic void expect_drains(logic [47:0] line, logic [63:0] masks[$], logic [7:0] lengths[$] = {});
    int found;
    found = 0;
    foreach (memory.burst_log[i])
      if ((memory.burst_log[i].address & ~48'h3F) == line) begin
        if (found >= masks.size())
          bench_fail($sformatf("line %h drained more than %0d times", line, masks.size()));
        else begin
          if (burst_mask(i) != masks[found])
            bench_fail($sformatf("line %h drain %0d has strobes %h, expected %h", line, found, burst_mask(i), masks[found]));
          if (lengths.size() > found && memory.burst_log[i].beats - 1 != int'(lengths[found]))
            bench_fail($sformatf("line %h drain %0d has AWLEN %0d, expected %0d", line, found, memory.burst_log[i].beats - 1, lengths[found]));
        end
        found++;
      end
    if (found < masks.size())
      bench_fail($sformatf("line %h drained %0d times, expected %0d", line, found, masks.size()));
  endfunction

  // the drains of this line carry every byte of the mask exactly once
  function automatic void expect_bytes_once(logic [47:0] line, logic [63:0] mask);
    logic [63:0] seen;
    logic [63:0] strobes;
    seen = '0;
    foreach (memory.burst_log[i])
      if ((memory.burst_log[i].address & ~48'h3F) == line) begin
        strobes = burst_mask(i);
        if (strobes == '0)
          bench_fail($sformatf("line %h drained with no strobe", line));
        if ((strobes & seen) != '0)
          bench_fail($sformatf("line %h drained bytes %h twice", line, strobes & seen));
        seen |= strobes;
      end
    if (seen != mask)
      bench_fail($sformatf("line %h drained bytes %h, expected %h", line, seen, mask));
  endfunction

  // distinct lines whose address hashes differ in every bit
  function automatic logic [63:0] spread_line(int index);
    return 64'h0000_0675_0000_0000 + 64'((32'(index) * 32'h9E37_79B1) & 32'h0FFF_FFFF) * 64;
  endfunction

  task automatic back_to_back_writes(logic [63:0] base);
    send(OP_PR_WR_MEM, base, 3'd3);
    send(OP_PR_WR_MEM, base + 64'h1040 + 16, 3'd3);
    queue_command(make_command(OP_WRITE_MEM_BE, base + 64'h2000, 3'd0, 64'h0));
    send(OP_PR_WR_MEM, base + 64'h3000 + 24, 3'd3);
    send(OP_PR_WR_MEM, base + 64'h4000 + 32, 3'd4);
    wait_quiet();
    expect_drains(base[47:0], '{byte_mask(0, 8)});
    expect_drains(base[47:0] + 48'h1040, '{byte_mask(16, 8)});
    expect_drains(base[47:0] + 48'h2000, '{});
    expect_drains(base[47:0] + 48'h3000, '{byte_mask(24, 8)});
    expect_drains(base[47:0] + 48'h4000, '{byte_mask(32, 16)});
    send(OP_RD_MEM, base);
    send(OP_RD_MEM, base + 64'h1040);
    send(OP_RD_MEM, base + 64'h3000);
    send(OP_RD_MEM, base + 64'h4000);
  endtask

  function automatic logic [63:0] byte_mask(int offset, int length);
    /* verilator no_inline_task */
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < length; i++)
      mask[offset + i] = 1;
    return mask;
  endfunction

  function automatic void check_memory();
    int mismatches;
    mismatches = 0;
    foreach (model.history[address])
      if (memory.read_byte(address) != model.history[address][$].value) begin
        if (mismatches < 8)
          bench_fail($sformatf("memory byte %h is %h, expected %h", address, memory.read_byte(address), model.history[address][$].value));
        mismatches++;
      end
    foreach (memory.contents[address])
      if (!model.history.exists(address) && memory.contents[address] != initial_byte(address)) begin
        if (mismatches < 8)
          bench_fail($sformatf("memory byte %h was written with %h, and no command wrote it", address, memory.contents[address]));
        mismatches++;
      end
    if (mismatches > 0)
      $display("memory image: %0d bytes differ", mismatches);
  endfunction

  // take memory as found after a reset of the clk domain
  function automatic void settle_after_reset();
    model.forget_in_flight();
    foreach (model.history[address])
      model.settle_byte(address, memory.read_byte(address));
    foreach (model.mmio_image[address])
      model.mmio_image[address] = device.read_word(address);
    merge_window = 8'h40;
  endfunction

  function automatic command_t random_command(int lines, logic [63:0] base, bit allow_mmio);
    int pick;
    int length;
    logic [2:0] pl;
    logic [63:0] pa;
    logic [63:0] be;
    pick = $urandom_range(99);
    pa = base + 64 * $urandom_range(lines - 1);
    if (allow_mmio && pick < 10) begin
      pl = 3'($urandom_range(3));
      length = 1 << pl;
      pa = MMIO_BASE + 64'h100 + 8 * $urandom_range(15) + ($urandom_range(7) / length) * length;
      return make_command(pick < 5 ? OP_PR_RD_MEM : OP_PR_WR_MEM, pa, pl);
    end
    if (pick < 28)
      return make_command(OP_RD_MEM, pa);
    if (pick < 58) begin
      pl = 3'($urandom_range(5));
      length = 1 << pl;
      pa += ($urandom_range(63) / length) * length;
      return make_command(pick < 42 ? OP_PR_RD_MEM : OP_PR_WR_MEM, pa, pl);
    end
    if (pick < 72)
      return make_command(OP_WRITE_MEM, pa);
    be = {$urandom, $urandom};
    if (chance(30))
      be = byte_mask($urandom_range(48), $urandom_range(16, 1));
    if (be == 0)
      be = 64'h1;
    return make_command(OP_WRITE_MEM_BE, pa, 3'd0, be);
  endfunction

  bit traffic_stop = 0;

  task automatic random_traffic(int count, int lines, logic [63:0] base, bit allow_mmio, int delay_percent);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while (command_queue.size() > 12 && !traffic_stop)
        @(posedge clk);
      if (traffic_stop || !rst_n)
        return;
      queue_command(random_command(lines, base, allow_mmio), chance(delay_percent) ? $urandom_range(12) : 0);
      if (chance(20))
        @(posedge clk);
    end
  endtask

  task automatic start_bridge();
    rst_n = 0;
    hrst_n = 0;
    wait_cycles(24);
    #0.21;
    hrst_n = 1;
    wait_cycles(3);
    #0.43;
    rst_n = 1;
    wait_credits();
  endtask

  task automatic wait_credits();
    for (int i = 0; i < 200 && !(command_credits == 8 && data_credits == 8); i++)
      @(posedge clk);
    if (!(command_credits == 8 && data_credits == 8))
      bench_fail($sformatf("after reset the link holds %0d command and %0d data credits, expected 8 and 8", command_credits, data_credits));
  endtask

  task automatic restore_defaults();
    egress_hold = 0;
    egress_percent = 100;
    egress_start_delay = 0;
    response_target = 64;
    read_data_target = 128;
    command_pause = 0;
    data_pause = 0;
    memory.aw_hold = 0;
    memory.w_hold = 0;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    memory.ar_ready_percent = 100;
    device.ready_percent = 100;
  endtask

  task automatic finish_test();
    restore_defaults();
    wait_quiet();
    flush();
    wait_quiet();
    check_memory();
    if (command_credits != 8 || data_credits != 8)
      bench_fail($sformatf("at the end the link holds %0d command and %0d data credits, expected 8 and 8", command_credits, data_credits));
    reg_expect(REG_STATUS, expected_status);
    reg_expect(REG_FAIL_COUNT, model.fail_count);
    check_error_address();
  endtask

  // workload

  // The memory model puts the first R beat r_latency + 1 cycles after the AR
  // handshake, and B b_latency + 1 cycles after the last W beat. A read holds
  // its tag for r_latency + 15 cycles and a full-line write for 12, so 64 tags
  // carry one line every two cycles up to an r_latency of 101. The workload
  // runs inside that range, with b_latency kept at 150 so that the write rate
  // is shown not to depend on it.
  localparam int WORKLOAD_B_LATENCY = 150;
  localparam int WORKLOAD_R_LATENCY = 96;

  // Past the bound the reads, and the writes that share the command stream
  // with them, run at (r_latency + 1 + 26) / 64 cycles per line.
  localparam int TAG_BOUND_R_LATENCY = 150;
  localparam real TAG_BOUND_RATE = real'(TAG_BOUND_R_LATENCY + 1 + 26) / 64.0;
  localparam real TAG_BOUND_TOLERANCE = 0.02;

  task automatic test_workload();
    real write_rate;
    real read_rate;
    sustained_workload(WORKLOAD_B_LATENCY, WORKLOAD_R_LATENCY, write_rate, read_rate);
    $display("FIGURE write_cycles_per_line %0.3f", write_rate);
    $display("FIGURE read_cycles_per_line %0.3f", read_rate);
  endtask

  task automatic test_tag_bound();
    real write_rate;
    real read_rate;
    sustained_workload(WORKLOAD_B_LATENCY, TAG_BOUND_R_LATENCY, write_rate, read_rate);
    $display("tag bound: %0.3f write and %0.3f read cycles per line, %0.3f expected", write_rate, read_rate, TAG_BOUND_RATE);
    $display("FIGURE tag_bound_read_cycles_per_line %0.3f", read_rate);
    if (read_rate > (1.0 + TAG_BOUND_TOLERANCE) * TAG_BOUND_RATE || read_rate < (1.0 - TAG_BOUND_TOLERANCE) * TAG_BOUND_RATE)
      bench_fail($sformatf("tag bound: reads at %0.3f cycles per line, expected %0.3f within 2%%", read_rate, TAG_BOUND_RATE));
    if (write_rate > (1.0 + TAG_BOUND_TOLERANCE) * TAG_BOUND_RATE || write_rate < (1.0 - TAG_BOUND_TOLERANCE) * TAG_BOUND_RATE)
      bench_fail($sformatf("tag bound: writes at %0.3f cycles per line, expected %0.3f within 2%%", write_rate, TAG_BOUND_RATE));
  endtask

  // The measurement covers lines 200 to 800 of 1000, well clear of the first
  // round trip and of the tail, and its three thirds must agree within 5%.
  task automatic sustained_workload(int b_latency, int r_latency, output real write_rate, output real read_rate);
    localparam int LINES = 1000;
    localparam int MARKS = 4;
    localparam int MARK_LINES[MARKS] = '{200, 400, 600, 800};
    longint write_mark[MARKS];
    longint read_mark[MARKS];
    real write_third[MARKS - 1];
    real read_third[MARKS - 1];
    int unsigned w_start;
    int unsigned r_start;

    write_rate = 0.0;
    read_rate = 0.0;
    memory.b_latency = b_latency;
    memory.r_latency = r_latency;
    w_start = w_beats_seen;
    r_start = read_beats_seen;
    for (int i = 0; i < LINES; i++) begin
      send(OP_WRITE_MEM, 64'h0000_0100_0000_0000 + 64 * i);
      send(OP_RD_MEM, 64'h0000_0200_0000_0000 + 64 * i);
    end

    foreach (write_mark[m]) begin
      write_mark[m] = 0;
      read_mark[m] = 0;
    end
    for (int i = 0; i < 40000 && (write_mark[MARKS - 1] == 0 || read_mark[MARKS - 1] == 0); i++) begin
      @(posedge clk);
      foreach (write_mark[m]) begin
        if (write_mark[m] == 0 && w_beats_seen - w_start >= 2 * MARK_LINES[m])
          write_mark[m] = cycle;
        if (read_mark[m] == 0 && read_beats_seen - r_start >= 2 * MARK_LINES[m])
          read_mark[m] = cycle;
      end
    end
    $display("workload: %0d reads waited %0.1f cycles on average from the TL pins to AR", reads_issued,
             real'(read_issue_cycles) / real'(reads_issued));
    if (write_mark[MARKS - 1] == 0 || read_mark[MARKS - 1] == 0) begin
      bench_fail("workload did not reach its measurement window");
      return;
    end

    // steady state
    for (int m = 0; m < MARKS - 1; m++) begin
      write_third[m] = real'(write_mark[m + 1] - write_mark[m]) / real'(MARK_LINES[m + 1] - MARK_LINES[m]);
      read_third[m] = real'(read_mark[m + 1] - read_mark[m]) / real'(MARK_LINES[m + 1] - MARK_LINES[m]);
      $display("workload: lines %0d to %0d, %0.3f write and %0.3f read cycles per line", MARK_LINES[m], MARK_LINES[m + 1],
               write_third[m], read_third[m]);
    end
    for (int m = 1; m < MARKS - 1; m++)
      if (write_third[m] > 1.05 * write_third[0] || write_third[m] < 0.95 * write_third[0]
          || read_third[m] > 1.05 * read_third[0] || read_third[m] < 0.95 * read_third[0])
        bench_fail("workload rate is not steady over the measurement window");

    write_rate = real'(write_mark[MARKS - 1] - write_mark[0]) / real'(MARK_LINES[MARKS - 1] - MARK_LINES[0]);
    read_rate = real'(read_mark[MARKS - 1] - read_mark[0]) / real'(MARK_LINES[MARKS - 1] - MARK_LINES[0]);
  endtask

  // latency

  task automatic latency_case(string name, command_t command, int channel, inout int worst);
    longint sent;
    longint seen;
    wait_quiet();
    ar_first_cycle = -1;
    aw_first_cycle = -1;
    axil_first_cycle = -1;
    queue_command(command);
    wait_sent();
    sent = last_command_cycle;
    seen = -1;
    for (int i = 0; i < 1000 && seen < 0; i++) begin
      @(posedge clk);
      seen = channel == 0 ? ar_first_cycle : (channel == 1 ? aw_first_cycle : axil_first_cycle);
    end
    if (seen < 0) begin
      bench_fail($sformatf("latency: no request for %s", name));
      return;
    end
    $display("latency %-12s %0d cycles", name, seen - sent);
    if (int'(seen - sent) > worst)
      worst = int'(seen - sent);
  endtask

  task automatic test_latency();
    int worst;
    logic [63:0] line;
    worst = 0;
    memory.b_latency = 20;
    memory.r_latency = 20;
    for (int round = 0; round < 3; round++) begin
      line = 64'h0000_0400_0000_0000 + 64'h1000 * round;
      latency_case("rd_mem", make_command(OP_RD_MEM, line), 0, worst);
      latency_case("pr_rd_mem", make_command(OP_PR_RD_MEM, line + 64'h48, 3'd3), 0, worst);
      latency_case("write_mem", make_command(OP_WRITE_MEM, line + 64'h80), 1, worst);
      latency_case("pr_wr_mem", make_command(OP_PR_WR_MEM, line + 64'hC8, 3'd3), 1, worst);
      latency_case("mmio_read", make_command(OP_PR_RD_MEM, MMIO_BASE + 64'h200 + 8 * round, 3'd3), 2, worst);
      latency_case("mmio_write", make_command(OP_PR_WR_MEM, MMIO_BASE + 64'h300 + 8 * round, 3'd3), 2, worst);
      wait_cycles(7 + round);
    end
    $display("FIGURE command_latency_cycles %0d", worst);

    // each direction alone at one line every two cycles
    stream_rate("write", 150, 20, STREAM_LIMIT);
    stream_rate("read", 20, READ_STREAM_LATENCY, STREAM_LIMIT);
  endtask

  // Reads hold a tag for their round trip, so the read stream runs at an R
  // latency that keeps the round trip of 64 tags within 128 cycles.
  localparam real STREAM_LIMIT = 2.05;
  localparam int READ_STREAM_LATENCY = 80;

  task automatic stream_rate(string direction, int b_latency, int r_latency, real limit);
    localparam int LINES = 600;
    localparam int FROM = 100;
    localparam int TO = 500;
    longint from_cycle;
    longint to_cycle;
    int unsigned start;
    real rate;
    bit writes;

    wait_quiet();
    writes = direction == "write";
    memory.b_latency = b_latency;
    memory.r_latency = r_latency;
    start = writes ? w_beats_seen : read_beats_seen;
    for (int i = 0; i < LINES; i++)
      send(writes ? OP_WRITE_MEM : OP_RD_MEM, 64'h0000_0300_0000_0000 + 64 * i);
    from_cycle = 0;
    to_cycle = 0;
    for (int i = 0; i < 10000 && to_cycle == 0; i++) begin
      @(posedge clk);
      if (from_cycle == 0 && (writes ? w_beats_seen : read_beats_seen) - start >= 2 * FROM)
        from_cycle = cycle;
      if (to_cycle == 0 && (writes ? w_beats_seen : read_beats_seen) - start >= 2 * TO)
        to_cycle = cycle;
    end
    if (to_cycle == 0) begin
      bench_fail($sformatf("%s stream did not finish", direction));
      return;
    end
    rate = real'(to_cycle - from_cycle) / real'(TO - FROM);
    $display("%s stream: %0.3f cycles per line", direction, rate);
    if (rate > limit)
      bench_fail($sformatf("%s stream at %0.3f cycles per line, above %0.2f", direction, rate, limit));
    wait_quiet();
  endtask

  // merging, overlap and half lines

  // A window of W cycles closes a line between W and 1.5 W cycles after it opened,
  // and the close reaches the compare a few cycles later.
  localparam int AGEING_SLACK = 4;

  // Lines are allocated lowest free first, so one partial line per free line
  // puts a line on every index. With AW held, one scratch line stays in the
  // table and the marker takes another, which leaves 46 of the 48 lines.
  localparam int SPREAD_LINES = 46;

  // With the AW channel held, open a partial line on every free index, then
  // let the window expire (window above 0) or write CONTROL.flush (window 0).
  // A full-line write sent once every line should have closed is the marker,
  // and every partial line must drain ahead of it. Lines that expire on one
  // tick close one per cycle, which adds up to half a window. The tick counter
  // finishes the period of the previous window first, which takes up to 128
  // cycles.
  task automatic close_every_line(int window, logic [63:0] base);
    logic [63:0] marker;
    int first;
    int marker_at;
    int drained[logic [47:0]];
    string cause;

    set_window(8'(window));
    wait_cycles(128);
    occupy_aw();
    first = aw_log.size();
    for (int i = 0; i < SPREAD_LINES; i++)
      send(OP_PR_WR_MEM, base + 64'h1000 * i, 3'd3);
    wait_sent();
    if (window == 0) begin
      flush();
      wait_cycles(SPREAD_LINES + AGEING_SLACK);
    end else
      wait_cycles((3 * window + 1) / 2 + window / 2 + AGEING_SLACK);
    marker = base + 64'h1000 * SPREAD_LINES;
    send(OP_WRITE_MEM, marker);
    wait_sent();
    wait_cycles(8);
    free_aw();
    wait_quiet();

    cause = window == 0 ? "the flush" : "its window";
    marker_at = -1;
    for (int i = first; i < aw_log.size(); i++)
      if (aw_log[i].address == marker[47:0])
        marker_at = i;
      else if (marker_at < 0)
        drained[aw_log[i].address] = i;
    if (marker_at < 0)
      bench_fail($sformatf("merge: no AW for the marker line %h", marker));
    for (int i = 0; i < SPREAD_LINES; i++) begin
      logic [47:0] line;
      line = 48'(base + 64'h1000 * i);
      if (!drained.exists(line))
        bench_fail($sformatf("merge: partial line %0d of %0d (%h) was not closed by %s before the marker",
                             i, SPREAD_LINES, line, cause));
      expect_drains(line, '{byte_mask(0, 8)});
    end
  endtask

  task automatic test_merge();
    logic [63:0] lines[4];
    logic [31:0] count_before;
    logic [31:0] count_after;
    int unsigned drained;
    int stalled;
    longint stall_start;
    longint phase_start;
    longint phase_end;
    logic [63:0] line;
    logic [63:0] masks[$];

    memory.b_latency = 40;
    memory.r_latency = 40;

    // four streams of one-byte writes, response credits withheld
    set_window(0);
    for (int i = 0; i < 4; i++)
      lines[i] = 64'h0000_0500_0000_0000 + 64'h1000 * i;
    egress_hold = 1;
    for (int i = 0; i < 256; i++)
      send(OP_PR_WR_MEM, lines[i % 4] + i / 4, 3'd0);
    stalled = 0;
    for (int i = 0; i < 4000 && stalled < 60; i++) begin
      @(posedge clk);
      stalled = (tl_cmd_valid || tl_cmd_credit) ? 0 : stalled + 1;
    end
    if (command_queue.size() == 0)
      bench_fail("merge: the write streams never stalled on tags");
    drained = aw_log.size();
    wait_cycles(300);
    if (aw_log.size() != drained)
      bench_fail($sformatf("merge: %0d lines closed while writes stalled for tags", aw_log.size() - drained));

    // trickle credits, so a write always waits and only full lines close
    egress_hold = 0;
    egress_percent = 25;
    phase_start = cycle;
    for (int i = 0; i < 20000 && command_queue.size() > 0; i++)
      @(posedge clk);
    phase_end = cycle;
    egress_percent = 100;
    wait_quiet();
    foreach (aw_log[i])
      if (aw_log[i].cycle >= phase_start && aw_log[i].cycle <= phase_end) begin
        int index;
        index = burst_index(aw_log[i].number);
        if (index < 0 || burst_mask(index) != '1)
          bench_fail($sformatf("merge: line %h closed before it was full while writes waited", aw_log[i].address));
      end
    for (int i = 0; i < 4; i++)
      expect_drains(lines[i][47:0], '{64'hFFFF_FFFF_FFFF_FFFF});

    // window expiry, with the AW channel busy
    set_window(32);
    line = 64'h0000_0510_0000_0000;
    occupy_aw();
    send(OP_PR_WR_MEM, line, 3'd3);
    send(OP_PR_WR_MEM, line + 8, 3'd3, 8);
    wait_sent();
    wait_cycles(200);
    send(OP_PR_WR_MEM, line + 16, 3'd3);
    wait_cycles(40);
    free_aw();
    wait_quiet();
    masks = '{byte_mask(0, 16), byte_mask(16, 8)};
    expect_drains(line[47:0], masks, '{8'd0, 8'd0});

    // merge window ageing with the write channel busy: a second write less than W cycles
    // after the first merges, and one from 1.5 W and a few cycles on finds the line closed
    for (int step = 0; step < 6; step++) begin
      int window;
      int spacing[2];
      window = step == 0 ? 0 : (step == 1 ? 2 : (step == 2 ? 9 : (step == 3 ? 32 : (step == 4 ? 100 : 255))));
      set_window(8'(window));
      occupy_aw();
      for (int round = 0; round < 2; round++) begin
        if (window == 0)
          spacing[round] = round == 0 ? 100 : 500;
        else
          spacing[round] = round == 0 ? window - 1 : (3 * window + 1) / 2 + AGEING_SLACK;
        if (spacing[round] < 1)
          spacing[round] = 1;
        line = 64'h0000_0550_0000_0000 + 64'h1000 * (2 * step + round);
        send(OP_PR_WR_MEM, line, 3'd3);
        send(OP_PR_WR_MEM, line + 8, 3'd3, spacing[round] - 1);
        wait_sent();
        wait_cycles(2 * window + 10);
      end
      free_aw();
      wait_quiet();
      for (int round = 0; round < 2; round++) begin
        line = 64'h0000_0550_0000_0000 + 64'h1000 * (2 * step + round);
        if (window == 0 || round == 0)
          expect_drains(line[47:0], '{byte_mask(0, 16)});
        else
          expect_drains(line[47:0], '{byte_mask(0, 8), byte_mask(8, 8)});
      end
    end

    // every line index expires, then every line index flushes
    close_every_line(16, 64'h0000_0560_0000_0000);
    close_every_line(0, 64'h0000_0561_0000_0000);

    // expired line held open past its next tick
    // The three full lines take the lowest free lines and fill the AW path, so
    // the partial line takes index 3 and is not closed as idle. The reads then
    // close their own lines for longer than a tick period, and the last write
    // must still find the expired line closed.
    set_window(8);
    line = 64'h0000_0570_0000_0000;
    for (int i = 0; i < 3; i++)
      send(OP_WRITE_MEM, line + 64'h1000 * (i + 20));
    send(OP_PR_WR_MEM, line, 3'd3);
    for (int i = 1; i <= 9; i++)
      send(OP_PR_WR_MEM, line + 64'h1000 * i, 3'd3);
    for (int i = 9; i >= 1; i--)
      send(OP_RD_MEM, line + 64'h1000 * i);
    send(OP_PR_WR_MEM, line + 8, 3'd3, 4);
    occupy_aw();
    wait_sent();
    wait_cycles(40);
    free_aw();
    wait_quiet();
    expect_drains(line[47:0], '{byte_mask(0, 8), byte_mask(8, 8)});
    for (int i = 1; i <= 9; i++)
      expect_drains(line[47:0] + 48'h1000 * i, '{byte_mask(0, 8)});

    // half lines leave as one beat
    set_window(8'h40);
    line = 64'h0000_0520_0000_0000;
    send(OP_PR_WR_MEM, line, 3'd5);
    wait_quiet();
    send(OP_PR_WR_MEM, line + 64'h1000 + 32, 3'd5);
    wait_quiet();
    queue_command(make_command(OP_WRITE_MEM_BE, line + 64'h2000, 3'd0, 64'hFFFF_FFFF_0000_0000));
    wait_quiet();
    queue_command(make_command(OP_WRITE_MEM_BE, line + 64'h3000, 3'd0, 64'h0000_0000_00FF_0000));
    wait_quiet();
    send(OP_PR_WR_MEM, line + 64'h4000 + 32, 3'd4);
    send(OP_PR_WR_MEM, line + 64'h4000 + 48, 3'd4);
    wait_quiet();
    expect_drains(line[47:0], '{byte_mask(0, 32)}, '{8'd0});
    expect_drains(line[47:0] + 48'h1000, '{byte_mask(32, 32)}, '{8'd0});
    expect_drains(line[47:0] + 48'h2000, '{byte_mask(32, 32)}, '{8'd0});
    expect_drains(line[47:0] + 48'h3000, '{byte_mask(16, 8)}, '{8'd0});
    occupy_aw();
    send(OP_PR_WR_MEM, line + 64'h5000, 3'd3);
    send(OP_PR_WR_MEM, line + 64'h5000 + 40, 3'd3);
    wait_cycles(30);
    free_aw();
    wait_quiet();
    expect_drains(line[47:0] + 48'h5000, '{byte_mask(0, 8) | byte_mask(40, 8)}, '{8'd1});

    // allocation right after a merge to another line
    set_window(0);
    occupy_aw();
    for (int round = 0; round < 8; round++) begin
      line = 64'h0000_0530_0000_0000 + 64'h1000 * round;
      send(OP_PR_WR_MEM, line, 3'd3);
      send(OP_PR_WR_MEM, line + 64'h100 + 8, 3'd3);
      send(OP_PR_WR_MEM, line + 16, 3'd3);
      send(OP_PR_WR_MEM, line + 64'h200 + 24, 3'd3);
    end
    wait_cycles(60);
    free_aw();
    wait_quiet();
    for (int round = 0; round < 8; round++) begin
      line = 64'h0000_0530_0000_0000 + 64'h1000 * round;
      expect_drains(line[47:0], '{byte_mask(0, 8) | byte_mask(16, 8)});
      expect_drains(line[47:0] + 48'h100, '{byte_mask(8, 8)});
      expect_drains(line[47:0] + 48'h200, '{byte_mask(24, 8)});
    end

    // overlapping writes, the later bytes win
    reg_read(REG_OVERLAP_COUNT, count_before);
    occupy_aw();
    line = 64'h0000_0540_0000_0000;
    send(OP_PR_WR_MEM, line, 3'd3);
    send(OP_PR_WR_MEM, line + 4, 3'd2);
    send(OP_PR_WR_MEM, line + 64'h1000, 3'd3);
    send(OP_PR_WR_MEM, line + 64'h1000 + 8, 3'd3);
    queue_command(make_command(OP_WRITE_MEM_BE, line + 64'h2000, 3'd0, 64'h0000_0000_0000_00FF));
    queue_command(make_command(OP_WRITE_MEM_BE, line + 64'h2000, 3'd0, 64'h0000_0000_0000_0FF0));
    send(OP_PR_WR_MEM, line + 64'h3000, 3'd2);
    send(OP_PR_WR_MEM, line + 64'h3000, 3'd2);
    send(OP_PR_WR_MEM, line + 64'h3000, 3'd2);
    wait_cycles(40);
    free_aw();
    wait_quiet();
    reg_read(REG_OVERLAP_COUNT, count_after);
    if (count_after - count_before != 4)
      bench_fail($sformatf("OVERLAP_COUNT rose by %0d, expected 4", count_after - count_before));
    send(OP_RD_MEM, line);
    send(OP_RD_MEM, line + 64'h2000);
    send(OP_PR_RD_MEM, line + 64'h3000, 3'd2);
  endtask

  // hazards

  task automatic test_hazards();
    logic [63:0] line;
    logic [63:0] base;
    int lines;
    int hold;
    int burst;
    longint sent;
    logic [15:0] capptag;
    command_t command;

    memory.b_latency = 20;
    memory.r_latency = 20;

    // back-to-back partial writes to two lines straight after reset
    back_to_back_writes(64'h0000_0680_0000_0000);

    // read 1, 2 and 3 cycles after a partial write, data beat with the command and AW ready
    set_window(0);
    for (int gap = 1; gap <= 3; gap++)
      for (int half = 0; half < 2; half++) begin
        line = 64'h0000_0670_0000_0000 + 64'h1000 * (2 * gap + half);
        wait_quiet();
        send(OP_PR_WR_MEM, line + 32 * half + 8, 3'd3);
        if (half)
          send(OP_PR_RD_MEM, line + 32, 3'd5, gap - 1);
        else
          send(OP_RD_MEM, line, 3'd0, gap - 1);
        wait_quiet();
        expect_drains(line[47:0], '{byte_mask(32 * half + 8, 8)}, '{8'd0});
      end

    // a stream of one-byte writes that window expiry or the idle rule keeps closing, AW ready
    for (int spacing = 1; spacing <= 3; spacing++)
      for (int window = 2; window <= 14; window += 4) begin
        line = 64'h0000_0671_0000_0000 + 64'h1000 * (16 * spacing + window);
        set_window(8'(window));
        wait_quiet();
        for (int i = 0; i < 64; i++)
          send(OP_PR_WR_MEM, line + (i * 37) % 64, 3'd0, i == 0 ? 0 : spacing - 1);
        wait_quiet();
        expect_bytes_once(line[47:0], '1);
      end

    // forced close 1, 2 and 3 cycles after a write hit on the oldest line, AW ready
    set_window(0);
    for (int candidate = 0; candidate < 3; candidate++) begin
      lines = 64 - 8 * candidate;
      for (int gap = 1; gap <= 3; gap++) begin
        base = 64'h0000_0672_0000_0000 + 64'h10_0000 * (3 * candidate + gap);
        wait_quiet();
        for (int i = 0; i < lines; i++)
          send(OP_PR_WR_MEM, base + 64 * i + 8, 3'd3);
        send(OP_PR_WR_MEM, base + 16, 3'd3);
        send(OP_PR_WR_MEM, base + 64 * lines + 8, 3'd3, gap - 1);
        wait_quiet();
        expect_bytes_once(base[47:0], byte_mask(8, 16));
        for (int i = 1; i <= lines; i++)
          expect_drains(base[47:0] + 48'(64 * i), '{byte_mask(8, 8)});
      end
    end

    // AW held low while a line's W beats leave, then a read of that line
    for (int late = 0; late < 8; late++) begin
      int unsigned beats_before;
      line = 64'h0000_0673_0000_0000 + 64'h1000 * late;
      wait_quiet();
      beats_before = w_beats_seen;
      memory.aw_hold = 1;
      if (late % 2 == 0)
        send(OP_WRITE_MEM, line);
      else
        send(OP_PR_WR_MEM, line + 40, 3'd3);
      send(OP_RD_MEM, line, 3'd0, 2 * late);
      wait_cycles(40);
      if (w_beats_seen == beats_before)
        $display("hazards: no W beat left while AW was held (case %0d)", late);
      memory.aw_hold = 0;
      wait_quiet();
    end

    // write_mem.be without byte enables, then a read of its line
    for (int gap = 1; gap <= 4; gap++) begin
      line = 64'h0000_0674_0000_0000 + 64'h1000 * gap;
      queue_command(make_command(OP_WRITE_MEM_BE, line, 3'd0, 64'h0));
      send(OP_RD_MEM, line, 3'd0, gap - 1);
      wait_quiet();
      expect_drains(line[47:0], '{});
      occupy_aw();
      send(OP_PR_WR_MEM, line + 64'h100 + 8 * (gap - 1), 3'd3);
      queue_command(make_command(OP_WRITE_MEM_BE, line + 64'h100, 3'd0, 64'h0), gap - 1);
      send(OP_PR_WR_MEM, line + 64'h100 + 32, 3'd3, gap - 1);
      send(OP_PR_RD_MEM, line + 64'h100, 3'd5, gap - 1);
      wait_cycles(30);
      free_aw();
      wait_quiet();
      expect_drains(line[47:0] + 48'h100, '{byte_mask(8 * (gap - 1), 8) | byte_mask(32, 8)}, '{8'd1});
    end

    // more writes waiting for B than the outstanding-write numbering holds, with reads
    // of lines whose newest write is past the wrap of that numbering
    memory.b_latency = 700;
    for (int i = 0; i < 300; i++) begin
      send(OP_WRITE_MEM, spread_line(i % 150));
      if (i >= 100 && i % 5 == 0)
        send(OP_RD_MEM, spread_line((i - 100) % 150));
    end
    send(OP_RD_MEM, spread_line(3));
    send(OP_RD_MEM, spread_line(149));
    send(OP_PR_RD_MEM, spread_line(100) + 16, 3'd4);
    wait_quiet();

    // reads of lines that have left the line table and still wait for their B,
    // two for every place in the outstanding-write numbering. The writes are
    // spaced, so that each read reaches the head of the in-order command queue
    // before the B that it must wait for.
    memory.b_latency = 1100;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++)
        send(OP_WRITE_MEM, spread_line(1000 + 64 * round + i), 3'd0, i == 0 ? 0 : 9);
      for (int i = 0; i < 64; i++)
        send(OP_RD_MEM, spread_line(1000 + 64 * round + i));
      wait_quiet();
    end
    memory.b_latency = 20;

    // read hit 1, 2 and 3 cycles after a write hit
    set_window(0);
    for (int busy = 0; busy < 2; busy++)
      for (int gap = 1; gap <= 3; gap++) begin
        line = 64'h0000_0600_0000_0000 + 64'h1000 * (3 * busy + gap);
        if (busy)
          occupy_aw();
        send(OP_PR_WR_MEM, line, 3'd3);
        send(OP_PR_WR_MEM, line + 8, 3'd3);
        send(OP_RD_MEM, line, 3'd0, gap - 1);
        send(OP_PR_WR_MEM, line + 32, 3'd4);
        send(OP_PR_RD_MEM, line + 32, 3'd3, gap - 1);
        wait_cycles(30);
        free_aw();
        wait_quiet();
      end

    // window expiry around a write hit
    set_window(8);
    for (int gap = 1; gap <= 3; gap++) begin
      occupy_aw();
      for (int spacing = 2; spacing <= 20; spacing++) begin
        line = 64'h0000_0610_0000_0000 + 64'h1000 * gap + 64'h40 * spacing;
        send(OP_PR_WR_MEM, line, 3'd3);
        send(OP_PR_WR_MEM, line + 8, 3'd3, spacing);
        send(OP_RD_MEM, line, 3'd0, gap - 1);
      end
      wait_cycles(40);
      free_aw();
      wait_quiet();
    end

    // forced close of the oldest line around a write hit, for each likely line count
    set_window(0);
    for (int candidate = 0; candidate < 3; candidate++) begin
      lines = 64 - 8 * candidate;
      for (int gap = 1; gap <= 3; gap++) begin
        base = 64'h0000_0620_0000_0000 + 64'h10_0000 * (3 * candidate + gap);
        occupy_aw();
        for (int i = 0; i < lines; i++)
          send(OP_PR_WR_MEM, base + 64 * i, 3'd3);
        send(OP_PR_WR_MEM, base + 8, 3'd3);
        send(OP_PR_WR_MEM, base + 64 * lines, 3'd3, gap - 1);
        send(OP_RD_MEM, base, 3'd0, 2);
        wait_cycles(60);
        free_aw();
        wait_quiet();
      end
    end

    // two lines on one address with AWREADY low
    line = 64'h0000_0630_0000_0000;
    occupy_aw();
    send(OP_WRITE_MEM, line);
    send(OP_WRITE_MEM, line);
    send(OP_PR_WR_MEM, line, 3'd3);
    send(OP_RD_MEM, line);
    wait_cycles(60);
    free_aw();
    wait_quiet();
    set_window(8);
    occupy_aw();
    send(OP_PR_WR_MEM, line + 64'h1000, 3'd3);
    wait_sent();
    wait_cycles(60);
    send(OP_PR_WR_MEM, line + 64'h1000, 3'd3);
    wait_sent();
    wait_cycles(60);
    send(OP_PR_WR_MEM, line + 64'h1000, 3'd3);
    wait_cycles(20);
    free_aw();
    wait_quiet();
    expect_drains(line[47:0] + 48'h1000, '{byte_mask(0, 8), byte_mask(0, 8), byte_mask(0, 8)}, '{8'd0, 8'd0, 8'd0});

    // forty open lines closed at once, then a full-line write to one of them
    set_window(0);
    base = 64'h0000_0640_0000_0000;
    occupy_aw();
    for (int i = 0; i < 40; i++)
      send(OP_PR_WR_MEM, base + 64 * i, 3'd3);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h400, 3'd3);
    send(OP_WRITE_MEM, base + 64 * 17);
    wait_cycles(100);
    free_aw();
    wait_quiet();
    base = 64'h0000_0641_0000_0000;
    occupy_aw();
    for (int i = 0; i < 40; i++)
      send(OP_PR_WR_MEM, base + 64 * i, 3'd3);
    wait_sent();
    for (int i = 0; i < 80; i++)
      send(OP_WRITE_MEM, base + 64 * (i % 40), 3'd0, 1);
    flush();
    wait_cycles(100);
    free_aw();
    wait_quiet();

    // late data for the high half of a line that a read closes
    line = 64'h0000_0650_0000_0000;
    occupy_aw();
    send(OP_PR_WR_MEM, line, 3'd3);
    queue_command(make_command(OP_PR_WR_MEM, line + 40, 3'd3), 0, 1);
    send(OP_RD_MEM, line);
    wait_cycles(30);
    data_release = 1;
    wait_cycles(30);
    free_aw();
    wait_quiet();
    expect_drains(line[47:0], '{byte_mask(0, 8) | byte_mask(40, 8)}, '{8'd1});

    // late data for a line that a read closes at once, with the AW channel free
    set_window(8'h40);
    for (int late = 0; late < 4; late++) begin
      line = 64'h0000_0651_0000_0000 + 64'h1000 * late;
      send(OP_PR_WR_MEM, line, 3'd3);
      queue_command(make_command(OP_PR_WR_MEM, line + 40, 3'd3), 0, 1);
      send(OP_RD_MEM, line, 3'd0, late);
      wait_cycles(3 * late + 4);
      data_release = 1;
      wait_quiet();
    end

    // a read behind a stream of full-line writes must not starve
    memory.b_latency = 150;
    base = 64'h0000_0660_0000_0000;
    for (int i = 0; i < 100; i++)
      send(OP_WRITE_MEM, base + 64 * i);
    wait_sent();
    command = make_command(OP_RD_MEM, base + 64 * 50);
    capptag = command.capptag;
    queue_command(command);
    for (int i = 100; i < 700; i++)
      send(OP_WRITE_MEM, base + 64 * i);
    wait_cycles(2);
    sent = last_command_cycle;
    for (int i = 0; i < 3000 && !answered_cycle.exists(int'(capptag)); i++)
      @(posedge clk);
    if (!answered_cycle.exists(int'(capptag)))
      bench_fail("read behind a write stream was never answered");
    else begin
      $display("read behind the write stream answered after %0d cycles, %0d writes still queued",
               answered_cycle[int'(capptag)] - sent, command_queue.size());
      if (answered_cycle[int'(capptag)] - sent > 600)
        bench_fail("read behind a write stream waited more than 600 cycles");
      if (command_queue.size() == 0)
        bench_fail("the write stream ended before the read was answered");
    end

    wait_behind_read();
  endtask

  // waits behind a held queue head

  // A read that waits for a drain number sits behind the queue head while more
  // lines drain than its 16-bit number spans, so a compare at the head alone
  // would find the number wrapped and hold the read until 65,536 lines drain.
  localparam int HELD_WRITES = 36000;
  localparam int HELD_WRAP = 32768;
  localparam int HELD_DEVICE_LATENCY = 76000;
  localparam int HELD_ISSUE_LIMIT = 8;
  localparam int HELD_ANSWER_LIMIT = 2000;

  function automatic int request_at(const ref request_t log[$], input int from, input logic [47:0] address);
    for (int i = from; i < log.size(); i++)
      if (log[i].address == address)
        return i;
    return -1;
  endfunction

  function automatic void held_write_stream(logic [63:0] base);
    for (int i = 0; i < HELD_WRITES; i++)
      send(OP_WRITE_MEM, base + 64 * (i % 1024), 3'd0, 1);
  endfunction

  // the slave answers the first MMIO read 76,000 cycles after its request
  task automatic wait_behind_mmio();
    command_t first;
    command_t second;
    command_t read;
    logic [63:0] line;
    longint first_request;
    longint second_request;
    int unsigned drained_before;
    int ar_from;
    int found;

    line = 64'h0000_0B10_0000_0000;
    memory.b_latency = 7;
    memory.r_latency = 20;
    wait_quiet();

    device.latency_min = HELD_DEVICE_LATENCY;
    device.latency_max = HELD_DEVICE_LATENCY;
    axil_first_cycle = -1;
    first = make_command(OP_PR_RD_MEM, MMIO_BASE + 64'h600, 3'd3);
    queue_command(first);
    for (int i = 0; i < 200 && device.due == 0; i++)
      @(posedge clk);
    if (device.due == 0) begin
      bench_fail("held MMIO read: the first MMIO read was never issued");
      return;
    end
    first_request = axil_first_cycle;
    device.latency_min = 1;
    device.latency_max = 8;

    second = make_command(OP_PR_RD_MEM, MMIO_BASE + 64'h608, 3'd3);
    queue_command(second);
    send(OP_PR_WR_MEM, line + 8, 3'd3);
    read = make_command(OP_RD_MEM, line);
    queue_command(read);
    wait_sent();
    drained_before = b_responses_seen;
    ar_from = ar_log.size();
    held_write_stream(64'h0000_0B11_0000_0000);

    second_request = -1;
    for (int i = 0; i < HELD_DEVICE_LATENCY + 1000 && second_request < 0; i++) begin
      @(posedge clk);
      if (axil_first_cycle != first_request)
        second_request = axil_first_cycle;
    end
    if (second_request < 0) begin
      bench_fail("held MMIO read: the second MMIO read was never issued");
      return;
    end
    if (b_responses_seen - drained_before <= HELD_WRAP)
      bench_fail($sformatf("held MMIO read: %0d lines drained while the read waited, the case needs more than %0d",
                           b_responses_seen - drained_before, HELD_WRAP));

    found = -1;
    for (int i = 0; i < HELD_ANSWER_LIMIT && found < 0; i++) begin
      @(posedge clk);
      found = request_at(ar_log, ar_from, line[47:0]);
    end
    if (found < 0)
      bench_fail($sformatf("held MMIO read: no AR for the read of %h within %0d cycles of the second MMIO read's request",
                           line, HELD_ANSWER_LIMIT));
    else begin
      $display("held MMIO read: second MMIO request %0d cycles after the first, %0d lines drained meanwhile, AR of %h %0d cycles later",
               second_request - first_request, b_responses_seen - drained_before, line, ar_log[found].cycle - second_request);
      if (ar_log[found].cycle - second_request > HELD_ISSUE_LIMIT)
        bench_fail($sformatf("held MMIO read: AR of %h %0d cycles after the second MMIO read's request, expected at most %0d",
                             line, ar_log[found].cycle - second_request, HELD_ISSUE_LIMIT));
    end
    wait_quiet();
  endtask

  // six reads and then the read of a written line wait for ARREADY
  task automatic wait_behind_read();
    command_t reads[7];
    logic [63:0] line;
    int unsigned drained_before;
    longint released;
    int waited;
    int ar_from;

    line = 64'h0000_0B20_0000_0000;
    memory.b_latency = 7;
    memory.r_latency = 20;
    wait_quiet();

    memory.ar_ready_percent = 0;
    ar_from = ar_log.size();
    for (int i = 0; i < 6; i++) begin
      reads[i] = make_command(OP_RD_MEM, line + 64'h1000 + 64 * i);
      answered_cycle.delete(int'(reads[i].capptag));
      queue_command(reads[i]);
    end
    send(OP_PR_WR_MEM, line + 8, 3'd3);
    reads[6] = make_command(OP_RD_MEM, line);
    answered_cycle.delete(int'(reads[6].capptag));
    queue_command(reads[6]);
    wait_sent();
    drained_before = b_responses_seen;
    held_write_stream(64'h0000_0B21_0000_0000);

    waited = 0;
    while ((command_queue.size() > 0 || b_responses_seen - drained_before < HELD_WRITES) && waited < 4 * HELD_WRITES) begin
      @(posedge clk);
      waited++;
    end
    if (b_responses_seen - drained_before <= HELD_WRAP)
      bench_fail($sformatf("held reads: %0d lines drained while the reads waited, the case needs more than %0d",
                           b_responses_seen - drained_before, HELD_WRAP));

    memory.ar_ready_percent = 100;
    released = cycle;
    for (int i = 0; i < HELD_ANSWER_LIMIT && !answered_cycle.exists(int'(reads[6].capptag)); i++)
      @(posedge clk);
    foreach (reads[i])
      if (!answered_cycle.exists(int'(reads[i].capptag))) begin
        string issued;
        issued = "its AR was seen";
        if (request_at(ar_log, ar_from, reads[i].pa[47:0]) < 0)
          issued = "no AR";
        bench_fail($sformatf("held reads: read %0d of %h not answered within %0d cycles after ARREADY rose, %s", i, reads[i].pa,
                             HELD_ANSWER_LIMIT, issued));
      end
    if (answered_cycle.exists(int'(reads[6].capptag)))
      $display("held reads: %0d lines drained while ARREADY was low, the read of %h answered %0d cycles after it rose",
               b_responses_seen - drained_before, line, answered_cycle[int'(reads[6].capptag)] - released);
    wait_quiet();
  endtask

  // MMIO

  task automatic test_mmio();
    logic [63:0] line;
    int length;

    memory.b_latency = 150;
    memory.r_latency = 150;
    device.latency_min = 1;
    device.latency_max = 8;

    // writes, then MMIO: the request follows their B
    line = 64'h0000_0700_0000_0000;
    send(OP_PR_WR_MEM, line, 3'd3);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h800, 3'd3);
    wait_quiet();
    if (axil_first_cycle - last_command_cycle < 150)
      bench_fail($sformatf("MMIO write issued %0d cycles after a write, before its B", axil_first_cycle - last_command_cycle));
    for (int i = 0; i < 10; i++)
      send(OP_WRITE_MEM, line + 64'h1000 + 64 * i);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h808, 3'd3);
    send(OP_PR_WR_MEM, line + 64'h2000, 3'd2);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h810, 3'd2);
    wait_quiet();

    // reads, then MMIO; MMIO, then reads and writes
    send(OP_RD_MEM, line + 64'h3000);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h818, 3'd3);
    send(OP_RD_MEM, line + 64'h3040);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h820, 3'd3);
    send(OP_PR_WR_MEM, line + 64'h3080, 3'd3);
    send(OP_PR_RD_MEM, line + 64'h30C0, 3'd5);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h828, 3'd0);
    wait_quiet();

    // lanes, every size and offset
    memory.b_latency = 20;
    memory.r_latency = 20;
    for (int pl = 0; pl < 4; pl++) begin
      length = 1 << pl;
      for (int offset = 0; offset < 32; offset += length) begin
        send(OP_PR_WR_MEM, MMIO_BASE + 64'h1000 + 64'h40 * pl + offset, 3'(pl));
        send(OP_PR_RD_MEM, MMIO_BASE + 64'h1000 + 64'h40 * pl + offset, 3'(pl));
      end
    end
    for (int i = 0; i < 16; i++)
      send(OP_PR_RD_MEM, MMIO_BASE + 64'h1000 + 8 * i, 3'd3);
    wait_quiet();

    // moved and resized windows
    reg_write(REG_MMIO_BASE_HI, 32'h0002_0000);
    reg_write(REG_MMIO_BASE_LO, 32'h0003_0000);
    reg_write(REG_MMIO_SIZE, 32'h8000_0010);
    reg_write(REG_MEM_BASE_HI, 32'h0000_AB00);
    reg_write(REG_MEM_SIZE, 32'h8000_0028);
    send(OP_PR_RD_MEM, 64'h0002_0000_0003_1238, 3'd3);
    send(OP_PR_WR_MEM, 64'h0002_0000_0003_1240, 3'd2);
    send(OP_PR_RD_MEM, 64'h0002_0000_0004_1238, 3'd3);
    send(OP_RD_MEM, 64'h0000_AB12_3456_7800);
    send(OP_PR_WR_MEM, 64'h0000_AB12_3456_7808, 3'd3);
    send(OP_RD_MEM, 64'h0000_AB12_3456_7800);
    send(OP_RD_MEM, 64'h0000_0012_3456_7800);
    wait_quiet();
    reg_write(REG_MMIO_SIZE, 32'h8000_0008);
    reg_write(REG_MEM_SIZE, 32'h0000_0030);
    send(OP_PR_RD_MEM, 64'h0002_0000_0003_0FF8, 3'd3);
    send(OP_PR_RD_MEM, 64'h0002_0000_0003_1000, 3'd3);
    send(OP_RD_MEM, 64'h0000_AB12_3456_7800);
    wait_quiet();
    reg_write(REG_MMIO_BASE_HI, 32'h0001_0000);
    reg_write(REG_MMIO_BASE_LO, 32'h0);
    reg_write(REG_MMIO_SIZE, 32'h8000_0020);
    reg_write(REG_MEM_BASE_HI, 32'h0);
    reg_write(REG_MEM_SIZE, 32'h8000_0030);
    send(OP_RD_MEM, 64'h0000_0012_3456_7800);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h1000, 3'd3);

    windows_after_decode();
    wait_behind_mmio();
  endtask

  // window registers written after decode

  localparam logic [63:0] WINDOW_WRITE = 64'h0000_1234_5678_9000;
  localparam logic [63:0] WINDOW_READ = 64'h0000_0000_4567_8280;

  task automatic reset_windows();
    reg_write(REG_MEM_BASE_LO, 32'h0);
    reg_write(REG_MEM_BASE_HI, 32'h0);
    reg_write(REG_MEM_SIZE, 32'h8000_0030);
    reg_write(REG_MMIO_BASE_LO, 32'h0);
    reg_write(REG_MMIO_BASE_HI, 32'h0001_0000);
    reg_write(REG_MMIO_SIZE, 32'h8000_0020);
  endtask

  function automatic void expect_line_bytes(logic [47:0] line);
    int wrong;
    wrong = 0;
    for (int i = 0; i < 64; i++)
      if (memory.read_byte(line + i) != model.expected_byte(line + i))
        wrong++;
    if (wrong != 0)
      bench_fail($sformatf("line %h: %0d bytes differ in memory", line, wrong));
  endfunction

  // Each command behind an MMIO write without its beat was decoded under the
  // reset windows, before the registers were written.
  task automatic windows_after_decode();
    command_t command;
    int ar_from;

    memory.b_latency = 20;
    memory.r_latency = 20;
    device.latency_min = 1;
    device.latency_max = 8;
    wait_quiet();
    reset_windows();

    // memory window moved and cut to 20 bits, MMIO window moved
    ar_from = ar_log.size();
    queue_command(make_command(OP_PR_WR_MEM, MMIO_BASE + 64'h80, 3'd3), 0, 1);
    send(OP_WRITE_MEM, WINDOW_WRITE);
    send(OP_RD_MEM, WINDOW_READ);
    send(OP_RD_MEM, 64'h0002_0000_0000_3000);
    wait_sent();
    wait_cycles(8);
    reg_write(REG_MEM_BASE_LO, 32'h4560_0000);
    reg_write(REG_MEM_BASE_HI, 32'h0);
    reg_write(REG_MEM_SIZE, 32'h8000_0014);
    reg_write(REG_MMIO_BASE_HI, 32'h0002_0000);
    data_release = 1;
    wait_quiet();
    if (request_at(ar_log, ar_from, WINDOW_READ[47:0]) < 0)
      bench_fail($sformatf("windows: no AR to %h for a read decoded before MEM_SIZE.N became 20", WINDOW_READ[47:0]));
    expect_drains(WINDOW_WRITE[47:0], '{64'hFFFF_FFFF_FFFF_FFFF}, '{8'd1});
    expect_line_bytes(WINDOW_WRITE[47:0]);

    // MMIO window cut from 32 to 16 bits
    reset_windows();
    queue_command(make_command(OP_PR_WR_MEM, MMIO_BASE + 64'h88, 3'd3), 0, 1);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h1234_5678, 3'd3);
    wait_sent();
    wait_cycles(8);
    reg_write(REG_MMIO_SIZE, 32'h8000_0010);
    data_release = 1;
    wait_quiet();

    // the same for an access error, which ERROR_ADDR records as pa[47:0]
    reset_windows();
    reg_write(REG_MMIO_BASE_HI, 32'h0001_0005);
    queue_command(make_command(OP_PR_WR_MEM, MMIO_BASE + 64'h5_0000_0090, 3'd3), 0, 1);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h5_0000_0000 + 64'(MMIO_ERROR_BASE) + 64'h40, 3'd3);
    wait_sent();
    wait_cycles(8);
    reg_write(REG_MMIO_SIZE, 32'h8000_0010);
    reg_write(REG_MMIO_BASE_HI, 32'h0001_0000);
    data_release = 1;
    wait_quiet();
    expected_status[STATUS_MMIO_ERROR] = 1;
    reg_expect(REG_STATUS, expected_status);
    check_error_address();
    reg_expect(REG_ERROR_ADDR_HI, 32'h0000_0005);
    clear_status(32'h4);

    // an answered write waits in an open line while the memory window moves
    reset_windows();
    set_window(0);
    occupy_aw();
    command = make_command(OP_PR_WR_MEM, WINDOW_WRITE + 64'h48, 3'd3);
    answered_cycle.delete(int'(command.capptag));
    queue_command(command);
    for (int i = 0; i < 200 && !answered_cycle.exists(int'(command.capptag)); i++)
      @(posedge clk);
    if (!answered_cycle.exists(int'(command.capptag)))
      bench_fail("windows: partial write not answered while AW was held");
    reg_write(REG_MEM_BASE_LO, 32'h4560_0000);
    reg_write(REG_MEM_SIZE, 32'h8000_0014);
    free_aw();
    wait_quiet();
    expect_drains(WINDOW_WRITE[47:0] + 48'h40, '{byte_mask(8, 8)}, '{8'd0});
    reset_windows();
    set_window(8'h40);
  endtask

  // errors

  localparam logic [11:0] UNMAPPED_OFFSETS [8] = '{12'h01C, 12'h02C, 12'h03C, 12'h048, 12'h04C, 12'h080, 12'h100, 12'hFFC};
  localparam logic [11:0] READ_ONLY_OFFSETS [6] = '{12'h000, 12'h010, 12'h014, 12'h018, 12'h040, 12'h044};

  task automatic test_errors();
    command_t command;
    logic [63:0] line;
    logic [31:0] value;
    bit error;
    bit dropped;
    int quiet;
    int unsigned bad;
    logic [47:0] first_address;

    memory.b_latency = 30;
    memory.r_latency = 30;

    // register reset values
    reg_expect(REG_BRIDGE_ID, BRIDGE_ID_VALUE);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_ERROR_SEQ, 0);
    reg_expect(REG_OVERLAP_COUNT, 0);
    reg_expect(REG_FAIL_COUNT, 0);
    reg_expect(REG_MEM_BASE_LO, 0);
    reg_expect(REG_MEM_BASE_HI, 0);
    reg_expect(REG_MEM_SIZE, 32'h8000_0030);
    reg_expect(REG_MMIO_BASE_LO, 0);
    reg_expect(REG_MMIO_BASE_HI, 32'h0001_0000);
    reg_expect(REG_MMIO_SIZE, 32'h8000_0020);
    reg_expect(REG_ERROR_ADDR_LO, 0);
    reg_expect(REG_ERROR_ADDR_HI, 0);

    // AHB errors
    for (int i = 0; i < 3; i++) begin
      ahb_transfer(0, REG_BRIDGE_ID, 0, i == 0 ? 3'd0 : (i == 1 ? 3'd1 : 3'd3), 2'b10, value, error, dropped);
      if (!error)
        bench_fail("AHB read of a size other than 32 bits answered OKAY");
      ahb_transfer(1, REG_IRQ_ENABLE, 32'h1F, i == 0 ? 3'd0 : (i == 1 ? 3'd1 : 3'd3), 2'b10, value, error, dropped);
      if (!error)
        bench_fail("AHB write of a size other than 32 bits answered OKAY");
    end
    reg_expect(REG_IRQ_ENABLE, 0);
    foreach (UNMAPPED_OFFSETS[i]) begin
      ahb_transfer(0, UNMAPPED_OFFSETS[i], 0, 3'd2, 2'b10, value, error, dropped);
      if (!error)
        bench_fail($sformatf("AHB read of unmapped %h answered OKAY", UNMAPPED_OFFSETS[i]));
      ahb_transfer(1, UNMAPPED_OFFSETS[i], 32'hFFFF_FFFF, 3'd2, 2'b10, value, error, dropped);
      if (!error)
        bench_fail($sformatf("AHB write of unmapped %h answered OKAY", UNMAPPED_OFFSETS[i]));
    end
    foreach (READ_ONLY_OFFSETS[i]) begin
      ahb_transfer(1, READ_ONLY_OFFSETS[i], 32'h1234_5678, 3'd2, 2'b10, value, error, dropped);
      if (error)
        bench_fail($sformatf("AHB write to read-only register %h answered ERROR", READ_ONLY_OFFSETS[i]));
    end
    reg_expect(REG_BRIDGE_ID, BRIDGE_ID_VALUE);
    reg_expect(REG_ERROR_SEQ, 0);
    reg_expect(REG_OVERLAP_COUNT, 0);
    reg_expect(REG_FAIL_COUNT, 0);
    reg_expect(REG_ERROR_ADDR_LO, 0);
    reg_expect(REG_ERROR_ADDR_HI, 0);
    ahb_transfer(0, REG_BRIDGE_ID, 0, 3'd2, 2'b00, value, error, dropped);
    if (error)
      bench_fail("AHB IDLE transfer answered ERROR");
    ahb_transfer(1, REG_CONTROL, 32'h0000_7700, 3'd2, 2'b01, value, error, dropped);
    if (error)
      bench_fail("AHB BUSY transfer answered ERROR");
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_MEM_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_MEM_BASE_LO, 32'hFFFF_F000);
    reg_write(REG_MEM_BASE_LO, 32'h0);

    // decode failures
    line = 64'h0000_0800_0000_0000;
    command = make_command(8'h33, line);
    queue_command(command);
    command = make_command(8'h00, line);
    queue_command(command);
    command = make_command(OP_RD_MEM, line);
    command.dl = 2'd0;
    queue_command(command);
    command = make_command(OP_RD_MEM, line);
    command.dl = 2'd2;
    queue_command(command);
    send(OP_PR_RD_MEM, line, 3'd6);
    send(OP_PR_WR_MEM, line, 3'd7);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h10, 3'd4);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h20, 3'd5);
    send(OP_RD_MEM, line + 8);
    send(OP_WRITE_MEM, line + 32);
    send(OP_PR_RD_MEM, line + 2, 3'd2);
    send(OP_PR_WR_MEM, line + 4, 3'd3);
    send(OP_PR_WR_MEM, line + 16, 3'd5);
    command = make_command(OP_PR_RD_MEM, line, 3'd3);
    command.endian = 1;
    queue_command(command);
    command = make_command(OP_WRITE_MEM, line);
    command.endian = 1;
    queue_command(command);
    send(OP_RD_MEM, 64'h0002_0000_0000_0000);
    send(OP_PR_WR_MEM, 64'h0001_0001_0000_0000, 3'd3);
    send(OP_RD_MEM, MMIO_BASE);
    send(OP_WRITE_MEM, MMIO_BASE + 64'h40);
    queue_command(make_command(OP_WRITE_MEM_BE, MMIO_BASE + 64'h80, 3'd0, 64'hFF));
    send(OP_PR_WR_MEM, line, 3'd3);
    send(OP_WRITE_MEM, line + 64);
    send(OP_RD_MEM, line);
    send(OP_RD_MEM, line + 64);
    wait_quiet();

    // several rules broken at once: opcode, then end or window, then length, then alignment
    command = make_command(8'h35, 64'h0002_0000_0000_0003);
    command.endian = 1;
    queue_command(command);
    command = make_command(OP_RD_MEM, line + 8);
    command.endian = 1;
    command.dl = 2'd3;
    queue_command(command);
    command = make_command(OP_WRITE_MEM, 64'h0002_0000_0000_0010);
    command.dl = 2'd0;
    queue_command(command);
    send(OP_PR_RD_MEM, 64'h0002_0000_0000_0001, 3'd7);
    command = make_command(OP_PR_WR_MEM, line + 1, 3'd6);
    command.endian = 1;
    queue_command(command);
    command = make_command(OP_RD_MEM, line + 8);
    command.dl = 2'd0;
    queue_command(command);
    send(OP_PR_RD_MEM, line + 3, 3'd6);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'h21, 3'd4);
    send(OP_RD_MEM, MMIO_BASE + 64'h8);
    queue_command(make_command(OP_WRITE_MEM_BE, MMIO_BASE + 64'hC4, 3'd0, 64'hF0));
    wait_quiet();

    // a write_mem.be with no byte enables takes no line and reaches no port
    queue_command(make_command(OP_WRITE_MEM_BE, line + 128, 3'd0, 64'h0));
    send(OP_RD_MEM, line + 128, 3'd0, 4);
    wait_quiet();
    flush();
    wait_quiet();
    expect_drains(line[47:0] + 48'd128, '{});

    // AXI4 read errors: the first one answered is recorded
    send(OP_RD_MEM, 64'(READ_ERROR_BASE));
    wait_quiet();
    expected_status[STATUS_READ_ERROR] = 1;
    reg_expect(REG_STATUS, expected_status);
    check_error_address();
    if (error_address != READ_ERROR_BASE)
      bench_fail($sformatf("first read error recorded at %h in the bench", error_address));
    send(OP_PR_RD_MEM, 64'(READ_ERROR_BASE) + 64'h68, 3'd3);
    wait_quiet();
    check_error_address();

    // AXI4 write errors: STATUS, ERROR_SEQ and the interrupt, ERROR_ADDR untouched
    reg_write(REG_IRQ_ENABLE, 32'h1);
    send(OP_WRITE_MEM, line + 64'h1000);
    send(OP_WRITE_MEM, 64'(WRITE_ERROR_BASE));
    send(OP_WRITE_MEM, line + 64'h1040);
    wait_quiet();
    if (memory.bad_b_sequence.size() != 1)
      bench_fail($sformatf("%0d bad B responses, expected 1", memory.bad_b_sequence.size()));
    else begin
      bad = memory.bad_b_sequence.pop_front();
      expected_status[STATUS_WRITE_ERROR] = 1;
      reg_expect(REG_STATUS, expected_status);
      reg_expect(REG_ERROR_SEQ, bad, 32'hFFFF);
    end
    wait_cycles(20);
    if (!ahb_irq)
      bench_fail("irq low with write_error set and enabled");
    clear_status(32'h1);
    reg_expect(REG_STATUS, expected_status);
    wait_cycles(20);
    if (ahb_irq)
      bench_fail("irq high after write_error was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    wait_cycles(20);
    if (!ahb_irq)
      bench_fail("irq low with read_error set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    send(OP_PR_WR_MEM, 64'(BID_ERROR_BASE), 3'd3);
    wait_quiet();
    send(OP_PR_WR_MEM, 64'(WRITE_ERROR_BASE) + 64'h100, 3'd3);
    wait_quiet();
    if (memory.bad_b_sequence.size() != 2)
      bench_fail($sformatf("%0d bad B responses, expected 2", memory.bad_b_sequence.size()));
    else begin
      bad = memory.bad_b_sequence.pop_front();
      void'(memory.bad_b_sequence.pop_front());
      expected_status[STATUS_WRITE_ERROR] = 1;
      reg_expect(REG_STATUS, expected_status);
      reg_expect(REG_ERROR_SEQ, bad, 32'hFFFF);
    end
    check_error_address();

    // AXI4-Lite errors while read_error is still set leave ERROR_ADDR alone
    send(OP_PR_RD_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h8, 3'd3);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h10, 3'd2);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h18, 3'd3);
    wait_quiet();
    expected_status[STATUS_MMIO_ERROR] = 1;
    reg_expect(REG_STATUS, expected_status);
    check_error_address();

    // clearing one of the two bits does not rearm it
    clear_status(32'h2);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h20, 3'd3);
    wait_quiet();
    check_error_address();
    clear_status(32'h4);
    send(OP_RD_MEM, 64'(READ_ERROR_BASE) + 64'h200);
    wait_quiet();
    expected_status[STATUS_READ_ERROR] = 1;
    reg_expect(REG_STATUS, expected_status);
    check_error_address();
    if (error_address != READ_ERROR_BASE + 48'h200)
      bench_fail($sformatf("read error after both bits cleared recorded at %h in the bench", error_address));

    // AXI4-Lite error with both bits clear, then a second one and a read error behind it
    clear_status(32'h6);
    send(OP_PR_WR_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h30, 3'd3);
    wait_quiet();
    first_address = error_address;
    send(OP_PR_RD_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h38, 3'd3);
    send(OP_RD_MEM, 64'(READ_ERROR_BASE) + 64'h400);
    send(OP_PR_RD_MEM, 64'(READ_ERROR_BASE) + 64'h444, 3'd2);
    wait_quiet();
    expected_status[STATUS_MMIO_ERROR] = 1;
    expected_status[STATUS_READ_ERROR] = 1;
    reg_expect(REG_STATUS, expected_status);
    check_error_address();
    if (first_address != 48'h0000_DEAD_0030 || error_address != first_address)
      bench_fail($sformatf("AXI4-Lite error recorded at %h then %h in the bench", first_address, error_address));

    // two read errors in flight together, the one answered first is recorded
    clear_status(32'h6);
    send(OP_RD_MEM, 64'(READ_ERROR_BASE) + 64'h800);
    send(OP_PR_RD_MEM, 64'(READ_ERROR_BASE) + 64'h868, 3'd3);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h40, 3'd3);
    wait_quiet();
    expected_status[STATUS_READ_ERROR] = 1;
    expected_status[STATUS_MMIO_ERROR] = 1;
    check_error_address();

    // an AXI4-Lite read error alone
    clear_status(32'h6);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'(MMIO_ERROR_BASE) + 64'h48, 3'd2);
    wait_quiet();
    expected_status[STATUS_MMIO_ERROR] = 1;
    reg_expect(REG_STATUS, expected_status);
    check_error_address();

    // command and data overflow: fill the tags, then the FIFOs, then send one more of each
    egress_hold = 1;
    for (int i = 0; i < 200; i++)
      send(OP_RD_MEM, 64'h0000_0810_0000_0000 + 64 * i);
    quiet = 0;
    for (int i = 0; i < 5000 && quiet < 100; i++) begin
      @(posedge clk);
      quiet = (command_credits == 0 && !tl_cmd_credit && command_queue.size() > 0) ? quiet + 1 : 0;
    end
    if (quiet < 100)
      bench_fail("overflow: the command FIFO never filled");
    for (int i = 0; i < 4; i++) begin
      host_beat_t beat;
      host_command_t item;
      item.command = make_command(OP_WRITE_MEM, 64'h0000_0820_0000_0000 + 64 * i);
      item.beat0 = random_beat();
      item.beat1 = random_beat();
      item.forced = 0;
      item.delay = 0;
      command_queue.push_back(item);
      beat.forced = 0;
      beat.hold = 0;
      beat.data = item.beat0;
      beat_queue.push_back(beat);
      beat.data = item.beat1;
      beat_queue.push_back(beat);
    end
    quiet = 0;
    for (int i = 0; i < 2000 && quiet < 50; i++) begin
      @(posedge clk);
      quiet = (data_credits == 0 && !tl_dat_credit) ? quiet + 1 : 0;
    end
    if (quiet < 50)
      bench_fail("overflow: the data FIFO never filled");
    begin
      host_command_t item;
      host_beat_t beat;
      item.command = make_command(OP_RD_MEM, 64'h0000_0830_0000_0000);
      item.beat0 = '0;
      item.beat1 = '0;
      item.forced = 1;
      item.delay = 0;
      command_queue.push_front(item);
      beat.data = random_beat();
      beat.forced = 1;
      beat.hold = 0;
      beat_queue.push_front(beat);
    end
    wait_cycles(30);
    egress_hold = 0;
    wait_quiet();
    expected_status[STATUS_CMD_OVERFLOW] = 1;
    expected_status[STATUS_DATA_OVERFLOW] = 1;
    reg_expect(REG_STATUS, expected_status);
    clear_status(32'h1F);
    reg_expect(REG_STATUS, expected_status);
    check_error_address();
  endtask

  // random traffic and back-pressure

  bit background_stop = 0;

  task automatic random_pressure();
    while (!background_stop) begin
      memory.aw_ready_percent = $urandom_range(100, 30);
      memory.w_ready_percent = $urandom_range(100, 30);
      memory.ar_ready_percent = $urandom_range(100, 30);
      memory.aw_hold = chance(10);
      device.ready_percent = $urandom_range(100, 30);
      egress_percent = $urandom_range(100, 20);
      egress_hold = chance(15);
      response_target = chance(50) ? 64 : $urandom_range(64, 1);
      read_data_target = chance(50) ? 128 : $urandom_range(128, 2);
      data_pause = chance(10);
      wait_cycles($urandom_range(150, 10));
    end
  endtask

  // Both memory windows hold the random lines but send them with different
  // addresses, so a command decoded before a move must leave with the address
  // of its own window. No command is on the pins while the registers change,
  // which keeps the model's windows exact.
  bit window_moved = 0;
  int window_moves = 0;
  bit registers_running = 0;

  task automatic move_memory_window(bit moved);
    command_pause = 1;
    @(posedge clk);
    reg_write(REG_MEM_BASE_HI, moved ? 32'h0000_0900 : 32'h0);
    reg_write(REG_MEM_SIZE, moved ? 32'h8000_0028 : 32'h8000_0030);
    window_moved = moved;
    window_moves++;
    command_pause = 0;
  endtask

  task automatic random_registers();
    int pause;
    while (!background_stop) begin
      pause = $urandom_range(800, 200);
      for (int i = 0; i < pause && !background_stop; i++)
        @(posedge clk);
      if (background_stop)
        break;
      if (chance(50))
        move_memory_window(!window_moved);
      else if (chance(50))
        flush();
      else
        set_window(chance(30) ? 8'd0 : 8'($urandom_range(80, 4)));
    end
    registers_running = 0;
  endtask

  task automatic test_random();
    memory.b_latency = $urandom_range(200, 20);
    memory.r_latency = $urandom_range(200, 20);
    memory.latency_jitter = 40;
    memory.interleave = 1;
    device.latency_min = 1;
    device.latency_max = 20;
    background_stop = 0;
    registers_running = 1;
    fork
      random_pressure();
      random_registers();
    join_none
    random_traffic(1500, 12, 64'h0000_0900_0000_0000, 1, 10);
    wait_sent();
    background_stop = 1;
    while (registers_running)
      @(posedge clk);
    restore_defaults();
    $display("random: memory window moved %0d times under traffic", window_moves);
    if (window_moved)
      move_memory_window(0);
    memory.latency_jitter = 0;
  endtask

  // resets

  task automatic pulse_rst_n(int clk_cycles);
    @(posedge clk);
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 0;
    traffic_stop = 1;
    #(period_ns * clk_cycles);
    settle_after_reset();
    rst_n = 1;
    traffic_stop = 0;
  endtask

  task automatic pulse_hrst_n(int hclk_cycles);
    @(posedge hclk);
    #(HCLK_PERIOD_NS * ($urandom_range(90, 10) / 100.0));
    hrst_n = 0;
    #(HCLK_PERIOD_NS * hclk_cycles);
    hrst_n = 1;
  endtask

  // the master drives the transfer at the first hclk edge after hrst_n rises
  task automatic hreset_then_access(real phase, bit write, logic [31:0] control);
    logic [31:0] value;
    bit error;
    bit dropped;
    longint release_hcycle;
    @(posedge hclk);
    #(HCLK_PERIOD_NS * phase);
    hrst_n = 0;
    #(HCLK_PERIOD_NS * 4);
    ahb_request(write, REG_CONTROL, control, 3'd2, 2'b10);
    hrst_n = 1;
    release_hcycle = hcycle;
    ahb_wait(value, error, dropped);
    if (ahb_address_hcycle != release_hcycle)
      bench_fail($sformatf("AHB address phase %0d hclk cycles after hrst_n rose, expected the first", ahb_address_hcycle - release_hcycle + 1));
    if (error || dropped)
      bench_fail($sformatf("AHB %s in the first cycle after hrst_n: error %0d dropped %0d", write ? "write" : "read", error, dropped));
    else if (!write && value != {16'h0, merge_window, 8'h0})
      bench_fail($sformatf("AHB read in the first cycle after hrst_n returned %h, expected %h", value, {16'h0, merge_window, 8'h0}));
    if (write) begin
      model.register_written(REG_CONTROL, control);
      merge_window = control[15:8];
      reg_expect(REG_CONTROL, {16'h0, merge_window, 8'h0});
    end
  endtask

  // accesses back to back from the first hclk cycle after rst_n rises
  task automatic reset_then_accesses();
    logic [31:0] value;
    bit error;
    bit dropped;
    bit served;
    realtime release_time;
    realtime settled_time;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    traffic_stop = 1;
    #(period_ns * 16);
    settle_after_reset();
    rst_n = 1;
    release_time = $realtime;
    settled_time = release_time + 4 * period_ns + 5 * HCLK_PERIOD_NS;
    served = 0;
    for (int i = 0; i < 12; i++) begin
      ahb_transfer(0, REG_BRIDGE_ID, 0, 3'd2, 2'b10, value, error, dropped);
      if (i == 0 && ahb_address_time - release_time > HCLK_PERIOD_NS)
        bench_fail("first AHB access after rst_n not in the first hclk cycle");
      if (!error && value != BRIDGE_ID_VALUE)
        bench_fail($sformatf("AHB read %0d after rst_n returned %h", i, value));
      if (error && (served || ahb_address_time > settled_time))
        bench_fail($sformatf("AHB read started %0.1f ns after rst_n rose answered ERROR", ahb_address_time - release_time));
      served = served || !error;
    end
    traffic_stop = 0;
    wait_credits();
  endtask

  // hrst_n again in one of the cycles after a transfer that came in the first cycle after hrst_n
  task automatic hreset_twice(int gap);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] present;
    logic [31:0] written;
    bit error;
    bit dropped;
    reg_read(REG_CONTROL, previous);
    written = {16'h0, 8'(8'h2A + gap), 8'h0};
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hrst_n = 0;
    #(HCLK_PERIOD_NS * 4);
    ahb_request(1, REG_CONTROL, written, 3'd2, 2'b10);
    hrst_n = 1;
    repeat (gap + 1)
      @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hrst_n = 0;
    #(HCLK_PERIOD_NS * 4);
    hrst_n = 1;
    ahb_wait(value, error, dropped);
    reg_read(REG_CONTROL, present);
    if (present != previous && present != written)
      bench_fail($sformatf("CONTROL is %h after a write cut by a second hrst_n, expected %h or %h", present, previous, written));
    if (!dropped && !error && present != written)
      bench_fail("AHB write answered OKAY before a second hrst_n, but CONTROL lost it");
    model.register_written(REG_CONTROL, present);
    merge_window = present[15:8];
  endtask

  // both resets in test mode, where the pins act without the synchronizers
  task automatic test_mode_reset();
    @(posedge clk);
    rst_n = 0;
    hrst_n = 0;
    traffic_stop = 1;
    test_mode = 1;
    wait_cycles(20);
    settle_after_reset();
    #0.3;
    hrst_n = 1;
    #0.5;
    rst_n = 1;
    traffic_stop = 0;
    wait_credits();
    expected_status = '0;
    reg_expect(REG_CONTROL, CONTROL_RESET);
    send(OP_PR_WR_MEM, 64'h0000_0A40_0000_0008, 3'd3);
    send(OP_RD_MEM, 64'h0000_0A40_0000_0000);
    send(OP_PR_RD_MEM, MMIO_BASE + 64'h40, 3'd3);
    wait_quiet();
    @(posedge clk);
    rst_n = 0;
    hrst_n = 0;
    wait_cycles(20);
    test_mode = 0;
    settle_after_reset();
    hrst_n = 1;
    #0.4;
    rst_n = 1;
    wait_credits();
  endtask

  task automatic check_clk_registers_reset();
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_FAIL_COUNT, 0);
    reg_expect(REG_OVERLAP_COUNT, 0);
    reg_expect(REG_MEM_SIZE, 32'h8000_0030);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    bit error;
    bit dropped;
    logic [15:0] capptag;
    command_t command;

    memory.b_latency = 60;
    memory.r_latency = 60;

    // rst_n alone, in mid-traffic, at its minimum length
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_CONTROL, 32'h0000_2000);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      fork
        random_traffic(400, 8, 64'h0000_0A00_0000_0000, 1, 5);
      join_none
      wait_cycles($urandom_range(400, 100));
      pulse_rst_n(16);
      command = make_command(round == 1 ? OP_WRITE_MEM : OP_RD_MEM, 64'h0000_0A00_0000_0000 + 64 * round);
      capptag = command.capptag;
      queue_command(command);
      wait_sent();
      if (last_command_cycle != first_credit_cycle + 1)
        bench_fail($sformatf("first command after rst_n not sent in the cycle after the first credit (%0d, %0d)",
                             last_command_cycle, first_credit_cycle));
      wait_quiet();
      if (!answered_cycle.exists(int'(capptag)) || answered_cycle[int'(capptag)] < last_command_cycle)
        bench_fail("no response to the first command after rst_n");
      check_clk_registers_reset();
      traffic_stop = 0;
    end

    // an AHB access while rst_n is asserted gets ERROR
    @(posedge clk);
    rst_n = 0;
    traffic_stop = 1;
    wait_cycles(12);
    ahb_transfer(0, REG_BRIDGE_ID, 0, 3'd2, 2'b10, value, error, dropped);
    if (!error)
      bench_fail("AHB access during rst_n answered OKAY");
    ahb_transfer(1, REG_IRQ_ENABLE, 32'h7, 3'd2, 2'b10, value, error, dropped);
    if (!error)
      bench_fail("AHB write during rst_n answered OKAY");
    settle_after_reset();
    rst_n = 1;
    traffic_stop = 0;
    wait_credits();
    reg_expect(REG_IRQ_ENABLE, 0);

    // hrst_n alone, in mid-traffic, at its minimum length
    send(OP_RD_MEM, 64'(READ_ERROR_BASE));
    wait_quiet();
    expected_status[STATUS_READ_ERROR] = 1;
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_IRQ_ENABLE, 32'h2);
      reg_write(REG_CONTROL, 32'h0000_1800);
      merge_window = 8'h18;
      wait_cycles(20);
      if (!ahb_irq)
        bench_fail("irq low with read_error set and enabled");
      fork
        random_traffic(300, 8, 64'h0000_0A10_0000_0000, 1, 5);
      join_none
      wait_cycles($urandom_range(300, 50));
      if (round == 2) begin
        fork
          begin
            ahb_transfer(1, REG_IRQ_ENABLE, 32'h3, 3'd2, 2'b10, value, error, dropped);
          end
        join_none
        wait_cycles(2);
      end
      pulse_hrst_n(4);
      reg_expect(REG_CONTROL, 32'h0000_1800);
      reg_expect(REG_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFE);
      wait_cycles(20);
      if (!ahb_irq)
        bench_fail("irq low after hrst_n with read_error set and enabled");
      wait_sent();
    end
    wait_quiet();

    // an access in the first cycle after each reset ends
    for (int step = 0; step < 8; step++) begin
      hreset_then_access(0.05 + step / 8.0, 1, {16'h0, 8'(8'h10 + step), 8'h0});
      hreset_then_access(0.05 + step / 8.0, 0, 32'h0);
    end
    reset_then_accesses();
    reg_expect(REG_CONTROL, CONTROL_RESET);
    check_error_address();
    expected_status = '0;
    for (int gap = 0; gap < 5; gap++)
      hreset_twice(gap);
    hreset_then_access(0.5, 0, 32'h0);

    // both resets together from a random point
    for (int round = 0; round < 3; round++) begin
      int clk_length;
      int hclk_length;
      reg_write(REG_CONTROL, 32'h0000_1000);
      fork
        random_traffic(300, 8, 64'h0000_0A20_0000_0000, 1, 5);
      join_none
      wait_cycles($urandom_range(300, 50));
      clk_length = $urandom_range(40, 16);
      hclk_length = $urandom_range(12, 4);
      fork
        pulse_rst_n(clk_length);
        begin
          #($urandom_range(20, 0) * 1.0);
          pulse_hrst_n(hclk_length);
        end
      join
      wait_credits();
      reg_expect(REG_CONTROL, CONTROL_RESET);
      check_error_address();
      expected_status = '0;
      wait_sent();
      wait_quiet();
    end

    // egress credits in each cycle after the first ingress credit
    for (int delay = 0; delay < 4; delay++) begin
      wait_quiet();
      response_target = 1;
      read_data_target = 2;
      egress_start_delay = delay;
      pulse_rst_n(16);
      command = make_command(OP_RD_MEM, 64'h0000_0A30_0000_0000 + 64 * delay);
      capptag = command.capptag;
      queue_command(command);
      wait_sent();
      for (int i = 0; i < 600 && !answered_cycle.exists(int'(capptag)); i++)
        @(posedge clk);
      if (!answered_cycle.exists(int'(capptag)) || answered_cycle[int'(capptag)] < last_command_cycle)
        bench_fail($sformatf("read after reset never answered with egress credits from %0d cycles after the first ingress credit", delay));
      response_target = 64;
      read_data_target = 128;
      egress_start_delay = 0;
    end

    // back-to-back partial writes straight after rst_n, then a reset in test mode
    wait_quiet();
    pulse_rst_n(16);
    wait_credits();
    back_to_back_writes(64'h0000_0A50_0000_0000);
    test_mode_reset();
  endtask

  // AHB access with a reset asserted in each cycle of the crossing
  task automatic test_handshake();
    logic [31:0] value;
    logic [31:0] first;
    bit error;
    bit dropped;

    for (int write = 1; write >= 0; write--)
      for (int delay = 0; delay < 12; delay++) begin
        reg_write(REG_CONTROL, 32'h0000_1100);
        reg_write(REG_IRQ_ENABLE, 32'h5);
        wait_cycles(4);
        fork
          ahb_transfer(write, write ? REG_CONTROL : REG_IRQ_ENABLE, 32'h0000_2200, 3'd2, 2'b10, value, error, dropped);
        join_none
        while (ahb_state != AHB_DATA)
          @(posedge hclk);
        repeat (delay)
          @(posedge clk);
        #0.1;
        rst_n = 0;
        #(period_ns * 16);
        settle_after_reset();
        rst_n = 1;
        while (!ahb_finished)
          @(posedge hclk);
        if (!write && !error && value != 32'h5 && value != 32'h0)
          bench_fail($sformatf("AHB read with rst_n after %0d cycles returned %h", delay, value));
        if (write && !error && delay <= 1)
          bench_fail($sformatf("AHB write lost to rst_n %0d cycles after its address phase completed with OKAY", delay));
        wait_credits();
        reg_expect(REG_CONTROL, CONTROL_RESET);
        wait_cycles(40);
        reg_expect(REG_CONTROL, CONTROL_RESET);
        reg_expect(REG_IRQ_ENABLE, 0);
        reg_write(REG_CONTROL, 32'h0000_3300);
        reg_expect(REG_CONTROL, 32'h0000_3300);
        merge_window = 8'h33;
      end

    for (int write = 1; write >= 0; write--)
      for (int delay = 0; delay < 8; delay++) begin
        reg_write(REG_CONTROL, 32'h0000_1100);
        reg_write(REG_IRQ_ENABLE, 32'h5);
        reg_write(REG_MEM_BASE_LO, 32'h0);
        wait_cycles(4);
        fork
          ahb_transfer(write, write ? REG_CONTROL : REG_IRQ_ENABLE, 32'h0000_2200, 3'd2, 2'b10, value, error, dropped);
        join_none
        while (ahb_state != AHB_DATA)
          @(posedge hclk);
        repeat (delay)
          @(posedge hclk);
        #0.1;
        hrst_n = 0;
        #(HCLK_PERIOD_NS * 4);
        hrst_n = 1;
        while (!ahb_finished)
          @(posedge hclk);
        if (!write && !dropped && !error && value != 32'h5)
          bench_fail($sformatf("AHB read with hrst_n after %0d cycles returned %h", delay, value));
        reg_read(REG_CONTROL, first);
        if (first != 32'h0000_1100 && first != 32'h0000_2200)
          bench_fail($sformatf("CONTROL is %h after a write cut by hrst_n", first));
        if (write && !dropped && !error && first != 32'h0000_2200)
          bench_fail("AHB write completed with OKAY before hrst_n, but CONTROL lost it");
        wait_cycles(40);
        reg_expect(REG_CONTROL, first);
        reg_expect(REG_IRQ_ENABLE, 32'h5);
        reg_expect(REG_MEM_BASE_LO, 32'h0);
        reg_expect(REG_MEM_SIZE, 32'h8000_0030);
        reg_write(REG_CONTROL, 32'h0000_3300);
        reg_expect(REG_CONTROL, 32'h0000_3300);
        merge_window = 8'h33;
      end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    send(OP_RD_MEM, 64'h0000_0B00_0000_0000);
    send(OP_PR_WR_MEM, 64'h0000_0B00_0000_0040, 3'd3);
  endtask

  // main

  // Each test runs in a process of its own, which keeps the simulator's
  // generated code for any one process small.
  bit test_go = 0;
  bit test_done = 0;

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tag_bound") begin
      test_tag_bound();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "merge") begin
      test_merge();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "hazards") begin
      test_hazards();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mmio") begin
      test_mmio();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset") begin
      test_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "handshake") begin
      test_handshake();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "tag_bound", "latency", "merge", "hazards", "mmio", "errors", "random", "reset", "handshake"})) begin
      bench_fail($sformatf("unknown test '%s'", test_name));
      test_done = 1;
    end
  end

  // the mmio and hazards runs each drain 36,000 lines behind a held queue head
  real watchdog_us = 150.0;

  initial begin
    string name;
    void'($value$plusargs("test=%s", name));
    if (name == "mmio" || name == "hazards")
      watchdog_us = 300.0;
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $finish;
  end

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    start_bridge();
    test_go = 1;
    while (!test_done)
      @(posedge clk);
    finish_test();

    $display("cycles %0d, commands %0d, responses %0d", cycle, commands_sent, responses_seen);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", bench_errors);
    $finish;
  end

endmodule
