module lpcb_axil_device
  import lpcb_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [63:0] axil_wdata,
  input  logic [7:0]  axil_wstrb,

  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,

  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [31:0] axil_araddr,

  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [63:0] axil_rdata,
  output logic [1:0]  axil_rresp
);

  // settings, changed by the testbench
  int ready_percent = 100;
  int latency_min = 2;
  int latency_max = 6;

  logic [63:0] registers[longint unsigned];

  bit          aw_taken;
  bit          w_taken;
  bit          ar_taken;
  bit          busy;
  logic [31:0] write_address;
  logic [63:0] write_data;
  logic [7:0]  write_strobe;
  logic [31:0] read_address;
  longint      due;
  int          cycles_out_of_reset;

  logic        aw_waiting;
  logic [31:0] aw_payload;
  logic        w_waiting;
  logic [71:0] w_payload;
  logic        ar_waiting;
  logic [31:0] ar_payload;
  longint      cycle;

  function automatic logic [63:0] read_word(longint unsigned address);
    longint unsigned aligned;
    aligned = address & ~64'h7;
    return registers.exists(aligned) ? registers[aligned] : initial_word(aligned);
  endfunction

  function automatic bit idle();
    return !busy;
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || $urandom_range(99) < percent;
  endfunction

  initial begin
    axil_awready = 0;
    axil_wready = 0;
    axil_arready = 0;
    axil_bvalid = 0;
    axil_bresp = 0;
    axil_rvalid = 0;
    axil_rdata = 0;
    axil_rresp = 0;
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    busy = 0;
    due = 0;
    cycle = 0;
    cycles_out_of_reset = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    aw_payload = 0;
    w_payload = 0;
    ar_payload = 0;
    write_address = 0;
    write_data = 0;
    write_strobe = 0;
    read_address = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      aw_taken = 0;
      w_taken = 0;
      ar_taken = 0;
      busy = 0;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      cycles_out_of_reset = 0;
      axil_awready <= 0;
      axil_wready <= 0;
      axil_arready <= 0;
      axil_bvalid <= 0;
      axil_rvalid <= 0;
    end else begin
      cycles_out_of_reset++;

      // handshake rules
      if (aw_waiting && (!axil_awvalid || aw_payload != axil_awaddr))
        bench_fail("axil: AW changed or dropped before AWREADY");
      if (w_waiting && (!axil_wvalid || w_payload != {axil_wdata, axil_wstrb}))
        bench_fail("axil: W changed or dropped before WREADY");
      if (ar_waiting && (!axil_arvalid || ar_payload != axil_araddr))
        bench_fail("axil: AR changed or dropped before ARREADY");
      if (!busy && (axil_awvalid || axil_wvalid) && !(axil_awvalid && axil_wvalid))
        bench_fail("axil: a write did not drive AW and W in the same cycle");
      if (busy && !aw_waiting && !w_waiting && !ar_waiting && (axil_awvalid && !aw_taken || axil_wvalid && !w_taken || axil_arvalid && !ar_taken))
        bench_fail("axil: a second request while one is outstanding");
      if (cycles_out_of_reset > 8 && (!axil_bready || !axil_rready))
        bench_fail("axil: BREADY or RREADY low out of reset");
      aw_waiting = axil_awvalid && !axil_awready;
      aw_payload = axil_awaddr;
      w_waiting = axil_wvalid && !axil_wready;
      w_payload = {axil_wdata, axil_wstrb};
      ar_waiting = axil_arvalid && !axil_arready;
      ar_payload = axil_araddr;

      if (axil_awvalid || axil_wvalid || axil_arvalid)
        busy = 1;

      // requests
      if (axil_awvalid && axil_awready) begin
        aw_taken = 1;
        write_address = axil_awaddr;
      end
      if (axil_wvalid && axil_wready) begin
        w_taken = 1;
        write_data = axil_wdata;
        write_strobe = axil_wstrb;
      end
      if (axil_arvalid && axil_arready) begin
        ar_taken = 1;
        read_address = axil_araddr;
        due = cycle + $urandom_range(latency_max, latency_min);
      end
      if (aw_taken && w_taken && due == 0)
        due = cycle + $urandom_range(latency_max, latency_min);

      // responses
      if (axil_bvalid && axil_bready) begin
        axil_bvalid <= 0;
        aw_taken = 0;
        w_taken = 0;
        busy = 0;
        due = 0;
      end else if (aw_taken && w_taken && !axil_bvalid && cycle >= due) begin
        axil_bvalid <= 1;
        if (in_region(longint'(write_address), longint'(MMIO_ERROR_BASE)))
          axil_bresp <= 2'b10;
        else begin
          logic [63:0] word;
          word = read_word(longint'(write_address));
          for (int i = 0; i < 8; i++)
            if (write_strobe[i])
              word[8*i +: 8] = write_data[8*i +: 8];
          registers[longint'(write_address) & ~64'h7] = word;
          axil_bresp <= 2'b00;
        end
      end
      if (axil_rvalid && axil_rready) begin
        axil_rvalid <= 0;
        ar_taken = 0;
        busy = 0;
        due = 0;
      end else if (ar_taken && !axil_rvalid && cycle >= due) begin
        axil_rvalid <= 1;
        axil_rdata <= read_word(longint'(read_address));
        axil_rresp <= in_region(longint'(read_address), longint'(MMIO_ERROR_BASE)) ? 2'b10 : 2'b00;
      end

      axil_awready <= chance(ready_percent);
      axil_wready <= chance(ready_percent);
      axil_arready <= chance(ready_percent);
    end
  end

endmodule
