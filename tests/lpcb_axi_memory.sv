module lpcb_axi_memory
  import lpcb_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // settings, changed by the testbench
  int b_latency = 150;
  int r_latency = 150;
  int latency_jitter = 0;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  bit aw_hold = 0;
  bit w_hold = 0;
  bit interleave = 0;
  bit allow_empty_strobe = 0;

  byte unsigned contents[longint unsigned];

  typedef struct {
    logic [47:0] address;
    int          beats;
    int unsigned order;
  } address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    bit           last;
  } beat_t;

  typedef struct {
    logic [47:0]  address;
    int           beats;
    logic [255:0] data [2];
    logic [31:0]  strobe [2];
    int unsigned  order;
    longint       due;
    longint       cycle;
  } burst_t;

  typedef struct {
    logic [5:0]   id;
    logic [47:0]  address;
    int           beats;
    int           sent;
    logic [255:0] data [2];
    logic [1:0]   resp [2];
    longint       due;
  } read_t;

  address_t aw_queue[$];
  beat_t    w_queue[$];
  burst_t   b_queue[$];
  burst_t   burst_log[$];
  read_t    reads[$];
  bit       id_busy[64];
  int       current_read;
  int unsigned aw_sequence;
  int unsigned bad_b_sequence[$];
  longint   cycle;
  longint   last_b_due;
  int       cycles_out_of_reset;

  // previous cycle, for the stability checks
  logic         aw_waiting;
  logic [61:0]  aw_payload;
  logic         w_waiting;
  logic [288:0] w_payload;
  logic         ar_waiting;
  logic [61:0]  ar_payload;

  function automatic byte unsigned read_byte(longint unsigned address);
    return contents.exists(address) ? contents[address] : initial_byte(address);
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && reads.size() == 0;
  endfunction

  function automatic int jitter();
    return latency_jitter > 0 ? $urandom_range(latency_jitter) : 0;
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || $urandom_range(99) < percent;
  endfunction

  function automatic void commit(burst_t burst);
    longint unsigned address;
    for (int beat = 0; beat < burst.beats; beat++)
      for (int i = 0; i < 32; i++)
        if (burst.strobe[beat][i]) begin
          address = longint'(burst.address) + 32 * beat + i;
          contents[address] = burst.data[beat][8*i +: 8];
        end
  endfunction

  // join W beats to their AW in order
  function automatic void assemble();
    burst_t burst;
    while (aw_queue.size() > 0 && w_queue.size() >= aw_queue[0].beats) begin
      burst.address = aw_queue[0].address;
      burst.beats = aw_queue[0].beats;
      burst.order = aw_queue[0].order;
      burst.cycle = cycle;
      for (int beat = 0; beat < 2; beat++) begin
        burst.data[beat] = '0;
        burst.strobe[beat] = '0;
      end
      for (int beat = 0; beat < burst.beats; beat++) begin
        if (w_queue[0].last != (beat == burst.beats - 1))
          bench_fail($sformatf("axi: WLAST %0d on beat %0d of a %0d-beat burst to %h", w_queue[0].last, beat, burst.beats, burst.address));
        burst.data[beat] = w_queue[0].data;
        burst.strobe[beat] = w_queue[0].strobe;
        if (w_queue[0].strobe == 0 && !allow_empty_strobe)
          bench_fail($sformatf("axi: beat %0d of the burst to %h has no strobe, so AWLEN or AWADDR disagrees with the valid bytes", beat, burst.address));
        void'(w_queue.pop_front());
      end
      void'(aw_queue.pop_front());
      burst.due = cycle + b_latency + jitter();
      if (burst.due < last_b_due)
        burst.due = last_b_due;
      last_b_due = burst.due;
      b_queue.push_back(burst);
      burst_log.push_back(burst);
    end
  endfunction

  function automatic void present_read();
    int pick;
    pick = -1;
    if (current_read >= 0 && !interleave)
      pick = current_read;
    else begin
      int ready[$];
      foreach (reads[i])
        if (reads[i].due <= cycle)
          ready.push_back(i);
      if (ready.size() > 0)
        pick = interleave ? ready[$urandom_range(ready.size() - 1)] : ready[0];
    end
    current_read = pick;
    if (pick < 0) begin
      axi_rvalid <= 0;
      return;
    end
    axi_rvalid <= 1;
    axi_rid <= reads[pick].id;
    axi_rdata <= reads[pick].data[reads[pick].sent];
    axi_rresp <= reads[pick].resp[reads[pick].sent];
    axi_rlast <= reads[pick].sent == reads[pick].beats - 1;
  endfunction

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    cycle = 0;
    current_read = -1;
    aw_sequence = 0;
    last_b_due = 0;
    cycles_out_of_reset = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    aw_payload = 0;
    w_payload = 0;
    ar_payload = 0;
    foreach (id_busy[i])
      id_busy[i] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      reads.delete();
      foreach (id_busy[i])
        id_busy[i] = 0;
      current_read = -1;
      aw_sequence = 0;
      last_b_due = 0;
      cycles_out_of_reset = 0;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
    end else begin
      cycles_out_of_reset++;

      // stable payload while valid and not ready
      if (aw_waiting && (!axi_awvalid || aw_payload != {axi_awid, axi_awaddr, axi_awlen}))
        bench_fail("axi: AW changed or dropped before AWREADY");
      if (w_waiting && (!axi_wvalid || w_payload != {axi_wdata, axi_wstrb, axi_wlast}))
        bench_fail("axi: W changed or dropped before WREADY");
      if (ar_waiting && (!axi_arvalid || ar_payload != {axi_arid, axi_araddr, axi_arlen}))
        bench_fail("axi: AR changed or dropped before ARREADY");
      aw_waiting = axi_awvalid && !axi_awready;
      aw_payload = {axi_awid, axi_awaddr, axi_awlen};
      w_waiting = axi_wvalid && !axi_wready;
      w_payload = {axi_wdata, axi_wstrb, axi_wlast};
      ar_waiting = axi_arvalid && !axi_arready;
      ar_payload = {axi_arid, axi_araddr, axi_arlen};

      if (cycles_out_of_reset > 8 && (!axi_bready || !axi_rready))
        bench_fail("axi: BREADY or RREADY low out of reset");

      // write address
      if (axi_awvalid && axi_awready) begin
        address_t request;
        if (axi_awid != 0)
          bench_fail($sformatf("axi: AWID %0d, expected 0", axi_awid));
        if (axi_awlen > 1)
          bench_fail($sformatf("axi: AWLEN %0d", axi_awlen));
        if ((axi_awlen == 1 && axi_awaddr[5:0] != 0) || axi_awaddr[4:0] != 0)
          bench_fail($sformatf("axi: AWADDR %h is not aligned for AWLEN %0d", axi_awaddr, axi_awlen));
        aw_sequence++;
        request.address = axi_awaddr;
        request.beats = axi_awlen > 1 ? 2 : int'(axi_awlen) + 1;
        request.order = aw_sequence;
        aw_queue.push_back(request);
      end

      // write data
      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        w_queue.push_back(beat);
      end
      assemble();

      // write response, in order; memory changes when B is given
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp == 2'b00)
          commit(b_queue[0]);
        if (axi_bresp != 2'b00 || axi_bid != 0)
          bad_b_sequence.push_back(b_queue[0].order);
        void'(b_queue.pop_front());
      end
      if (!axi_bvalid || axi_bready) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
          axi_bvalid <= 1;
          axi_bid <= in_region(longint'(b_queue[0].address), longint'(BID_ERROR_BASE)) ? 6'd1 : 6'd0;
          axi_bresp <= in_region(longint'(b_queue[0].address), longint'(WRITE_ERROR_BASE)) ? 2'b10 : 2'b00;
        end else
          axi_bvalid <= 0;
      end

      // read address
      if (axi_arvalid && axi_arready) begin
        read_t read;
        if (id_busy[axi_arid])
          bench_fail($sformatf("axi: ARID %0d reused while outstanding", axi_arid));
        if (axi_arlen > 1)
          bench_fail($sformatf("axi: ARLEN %0d", axi_arlen));
        if ((axi_arlen == 1 && axi_araddr[5:0] != 0) || axi_araddr[4:0] != 0)
          bench_fail($sformatf("axi: ARADDR %h is not aligned for ARLEN %0d", axi_araddr, axi_arlen));
        id_busy[axi_arid] = 1;
        read.id = axi_arid;
        read.address = axi_araddr;
        read.beats = axi_arlen > 1 ? 2 : int'(axi_arlen) + 1;
        read.sent = 0;
        read.due = cycle + r_latency + jitter();
        for (int beat = 0; beat < 2; beat++) begin
          for (int i = 0; i < 32; i++)
            read.data[beat][8*i +: 8] = read_byte(longint'(axi_araddr) + 32 * beat + i);
          read.resp[beat] = 2'b00;
        end
        if (in_region(longint'(axi_araddr), longint'(READ_ERROR_BASE)))
          read.resp[read.beats - 1] = 2'b10;
        reads.push_back(read);
      end

      // read data
      if (axi_rvalid && axi_rready) begin
        reads[current_read].sent++;
        if (reads[current_read].sent == reads[current_read].beats) begin
          id_busy[reads[current_read].id] = 0;
          reads.delete(current_read);
          current_read = -1;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (interleave && current_read >= 0 && !chance(50))
          current_read = -1;
        present_read();
      end

      axi_awready <= !aw_hold && chance(aw_ready_percent);
      axi_wready <= !w_hold && chance(w_ready_percent);
      axi_arready <= chance(ar_ready_percent);
    end
  end

endmodule
