package lpcb_ref_pkg;

  // command opcodes
  localparam logic [7:0] OP_RD_MEM       = 8'h20;
  localparam logic [7:0] OP_PR_RD_MEM    = 8'h28;
  localparam logic [7:0] OP_WRITE_MEM    = 8'h81;
  localparam logic [7:0] OP_WRITE_MEM_BE = 8'h82;
  localparam logic [7:0] OP_PR_WR_MEM    = 8'h86;

  // response opcodes and fail codes
  localparam logic [7:0] RSP_RD      = 8'h01;
  localparam logic [7:0] RSP_RD_FAIL = 8'h02;
  localparam logic [7:0] RSP_WR      = 8'h04;
  localparam logic [7:0] RSP_WR_FAIL = 8'h05;
  localparam logic [3:0] CODE_ACCESS  = 4'h8;
  localparam logic [3:0] CODE_LENGTH  = 4'h9;
  localparam logic [3:0] CODE_ADDRESS = 4'hB;
  localparam logic [3:0] CODE_OPCODE  = 4'hE;

  // register offsets
  localparam logic [11:0] REG_BRIDGE_ID     = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_ERROR_SEQ     = 12'h010;
  localparam logic [11:0] REG_OVERLAP_COUNT = 12'h014;
  localparam logic [11:0] REG_FAIL_COUNT    = 12'h018;
  localparam logic [11:0] REG_MEM_BASE_LO   = 12'h020;
  localparam logic [11:0] REG_MEM_BASE_HI   = 12'h024;
  localparam logic [11:0] REG_MEM_SIZE      = 12'h028;
  localparam logic [11:0] REG_MMIO_BASE_LO  = 12'h030;
  localparam logic [11:0] REG_MMIO_BASE_HI  = 12'h034;
  localparam logic [11:0] REG_MMIO_SIZE     = 12'h038;
  localparam logic [11:0] REG_ERROR_ADDR_LO = 12'h040;
  localparam logic [11:0] REG_ERROR_ADDR_HI = 12'h044;
  localparam logic [31:0] BRIDGE_ID_VALUE   = 32'h4C50_4342;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_4000;

  localparam int STATUS_WRITE_ERROR   = 0;
  localparam int STATUS_READ_ERROR    = 1;
  localparam int STATUS_MMIO_ERROR    = 2;
  localparam int STATUS_CMD_OVERFLOW  = 3;
  localparam int STATUS_DATA_OVERFLOW = 4;

  // Device address regions that answer with errors. The AXI4 memory returns
  // SLVERR for reads in the first, SLVERR for writes in the second, and an
  // OKAY with a wrong BID in the third. The AXI4-Lite device returns SLVERR
  // in the last.
  localparam logic [47:0] READ_ERROR_BASE  = 48'h7F00_0000_0000;
  localparam logic [47:0] WRITE_ERROR_BASE = 48'h7E00_0000_0000;
  localparam logic [47:0] BID_ERROR_BASE   = 48'h7D00_0000_0000;
  localparam logic [31:0] MMIO_ERROR_BASE  = 32'hDEAD_0000;
  localparam longint unsigned ERROR_REGION_BYTES = 64'h1000;

  int unsigned bench_errors = 0;

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (bench_errors >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", bench_errors);
      $finish;
    end
  endfunction

  function automatic bit in_region(longint unsigned address, longint unsigned base);
    return address >= base && address < base + ERROR_REGION_BYTES;
  endfunction

  // contents of memory and registers never written
  function automatic byte unsigned initial_byte(longint unsigned address);
    logic [63:0] mix;
    mix = address * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    return mix[47:40] ^ mix[15:8];
  endfunction

  function automatic logic [63:0] initial_word(longint unsigned address);
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[8*i +: 8] = initial_byte((address & ~64'h7) + i + 64'h5_0000_0000);
    return word;
  endfunction

  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] capptag;
    logic [1:0]  dl;
    logic [2:0]  pl;
    logic [63:0] be;
    logic        endian;
    logic [63:0] pa;
  } command_t;

  function automatic logic [167:0] command_flit(command_t command);
    logic [167:0] flit;
    flit = '0;
    flit[7:0]    = command.opcode;
    flit[23:8]   = command.capptag;
    flit[25:24]  = command.dl;
    flit[28:26]  = command.pl;
    flit[92:29]  = command.be;
    flit[93]     = command.endian;
    flit[157:94] = command.pa;
    return flit;
  endfunction

  // beats that the link sends after a command, taken from the opcode alone
  function automatic int data_beats(logic [7:0] opcode);
    case (opcode)
      OP_WRITE_MEM, OP_WRITE_MEM_BE: return 2;
      OP_PR_WR_MEM: return 1;
      default: return 0;
    endcase
  endfunction

  typedef enum int {
    KIND_READ_LINE, KIND_READ_HALF, KIND_READ_ERROR, KIND_WRITE,
    KIND_MMIO_READ, KIND_MMIO_WRITE, KIND_MMIO_ERROR, KIND_FAIL
  } kind_e;

  typedef struct {
    command_t    command;
    kind_e       kind;
    int unsigned order;
    longint      send_cycle;
    logic [7:0]  rsp_opcode;
    logic [1:0]  rsp_dl;
    logic [3:0]  rsp_code;
    logic [47:0] address;
    logic [7:0]  burst_length;
    int          offset;
    int          length;
    bit          mmio_write;
    logic [63:0] mmio_wdata;
    logic [7:0]  mmio_wstrb;
    logic [63:0] mmio_rdata;
  } entry_t;

  typedef struct {
    int unsigned order;
    byte unsigned value;
  } version_t;

  class lpcb_ref;

    // address windows, mirrored from the registers
    logic [63:0] mem_base;
    int          mem_size;
    bit          mem_enable;
    logic [63:0] mmio_base;
    int          mmio_size;
    bit          mmio_enable;

    // every value each memory byte has held, in acceptance order
    version_t history[longint unsigned][$];
    bit       unconfirmed[longint unsigned];
    logic [63:0] mmio_image[longint unsigned];

    entry_t outstanding[int unsigned];
    entry_t pending_reads[$];
    entry_t pending_mmio[$];
    int unsigned order;
    int unsigned fail_count;

    function new();
      reset_windows();
      order = 0;
      fail_count = 0;
    endfunction

    function void reset_windows();
      mem_base = 64'h0;
      mem_size = 48;
      mem_enable = 1;
      mmio_base = 64'h0001_0000_0000_0000;
      mmio_size = 32;
      mmio_enable = 1;
    endfunction

    function void register_written(logic [11:0] offset, logic [31:0] value);
      case (offset)
        REG_MEM_BASE_LO: mem_base[31:12] = value[31:12];
        REG_MEM_BASE_HI: mem_base[63:32] = value;
        REG_MEM_SIZE: begin
          mem_size = clip(value[5:0], 12, 48);
          mem_enable = value[31];
        end
        REG_MMIO_BASE_LO: mmio_base[31:12] = value[31:12];
        REG_MMIO_BASE_HI: mmio_base[63:32] = value;
        REG_MMIO_SIZE: begin
          mmio_size = clip(value[5:0], 12, 32);
          mmio_enable = value[31];
        end
        default: ;
      endcase
    endfunction

    static function int clip(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    static function bit window_hit(logic [63:0] pa, logic [63:0] base, int size, bit enable);
      logic [63:0] mask;
      mask = ~64'h0 << size;
      return enable && ((pa & mask) == (base & mask));
    endfunction

    // decode as the specification's command set and fail codes give it
    function entry_t decode(command_t command);
      entry_t entry;
      bit is_read;
      bit is_write;
      bit full;
      bit in_mmio;
      bit in_mem;
      logic [63:0] mask;

      entry.command = command;
      entry.kind = KIND_FAIL;
      entry.order = 0;
      entry.send_cycle = 0;
      entry.rsp_dl = 0;
      entry.rsp_code = 0;
      entry.address = 0;
      entry.burst_length = 0;
      entry.mmio_write = 0;
      entry.mmio_wdata = 0;
      entry.mmio_wstrb = 0;
      entry.mmio_rdata = 0;

      is_read = command.opcode == OP_RD_MEM || command.opcode == OP_PR_RD_MEM;
      is_write = command.opcode == OP_WRITE_MEM || command.opcode == OP_WRITE_MEM_BE || command.opcode == OP_PR_WR_MEM;
      full = command.opcode == OP_RD_MEM || command.opcode == OP_WRITE_MEM || command.opcode == OP_WRITE_MEM_BE;
      in_mmio = window_hit(command.pa, mmio_base, mmio_size, mmio_enable);
      in_mem = !in_mmio && window_hit(command.pa, mem_base, mem_size, mem_enable);
      entry.length = full ? 64 : (command.pl <= 5 ? (1 << command.pl) : 1);
      entry.offset = int'(command.pa[5:0]);
      entry.rsp_opcode = is_write ? RSP_WR_FAIL : RSP_RD_FAIL;

      // one code where several rules are broken, in the order of the command set
      if (!is_read && !is_write)
        entry.rsp_code = CODE_OPCODE;
      else if (command.endian || (!in_mmio && !in_mem))
        entry.rsp_code = CODE_ADDRESS;
      else if (full && (command.dl != 2'd1 || in_mmio))
        entry.rsp_code = CODE_LENGTH;
      else if (!full && command.pl > (in_mmio ? 3'd3 : 3'd5))
        entry.rsp_code = CODE_LENGTH;
      else if ((command.pa & 64'(entry.length - 1)) != 0)
        entry.rsp_code = CODE_ADDRESS;
      else if (in_mmio) begin
        mask = ~(~64'h0 << mmio_size);
        entry.address = 48'(command.pa & mask);
        entry.mmio_write = is_write;
        entry.rsp_opcode = is_write ? RSP_WR : RSP_RD;
        entry.rsp_dl = is_write ? 2'd0 : 2'd1;
        entry.kind = is_write ? KIND_MMIO_WRITE : KIND_MMIO_READ;
        if (in_region(longint'(entry.address[31:0]), longint'(MMIO_ERROR_BASE))) begin
          entry.kind = KIND_MMIO_ERROR;
          entry.rsp_opcode = is_write ? RSP_WR_FAIL : RSP_RD_FAIL;
          entry.rsp_dl = 0;
          entry.rsp_code = CODE_ACCESS;
        end
      end else begin
        mask = ~(~64'h0 << mem_size);
        entry.address = 48'(command.pa & mask);
        entry.rsp_opcode = is_write ? RSP_WR : RSP_RD;
        if (is_write)
          entry.kind = KIND_WRITE;
        else begin
          entry.kind = full ? KIND_READ_LINE : KIND_READ_HALF;
          entry.burst_length = full ? 8'd1 : 8'd0;
          entry.rsp_dl = full ? 2'd2 : 2'd1;
          if (!full)
            entry.address[4:0] = 5'd0;
          if (in_region(longint'(entry.address), longint'(READ_ERROR_BASE))) begin
            entry.kind = KIND_READ_ERROR;
            entry.rsp_opcode = RSP_RD_FAIL;
            entry.rsp_dl = 0;
            entry.rsp_code = CODE_ACCESS;
          end
        end
      end
      return entry;
    endfunction

    function void write_byte(longint unsigned address, byte unsigned value, int unsigned at);
      version_t version;
      if (!history.exists(address)) begin
        version.order = 0;
        version.value = initial_byte(address);
        history[address].push_back(version);
      end
      version.order = at;
      version.value = value;
      history[address].push_back(version);
      unconfirmed[address] = 1;
    endfunction

    // a command is on the TL pins: accepted, in this order
    function entry_t accept(command_t command, logic [255:0] beat0, logic [255:0] beat1, longint cycle);
      entry_t entry;
      logic [511:0] line;
      longint unsigned base;
      int lane;
      logic [63:0] word;
      longint unsigned word_address;

      entry = decode(command);
      order++;
      entry.order = order;
      entry.send_cycle = cycle;
      line = {beat1, beat0};

      case (entry.kind)
        KIND_WRITE: begin
          base = longint'(entry.address) & ~64'h3F;
          if (!in_region(base, longint'(WRITE_ERROR_BASE))) begin
            if (command.opcode == OP_WRITE_MEM)
              for (int i = 0; i < 64; i++)
                write_byte(base + i, line[8*i +: 8], order);
            else if (command.opcode == OP_WRITE_MEM_BE) begin
              for (int i = 0; i < 64; i++)
                if (command.be[i])
                  write_byte(base + i, line[8*i +: 8], order);
            end else
              for (int i = 0; i < entry.length; i++) begin
                lane = (entry.offset % 32) + i;
                write_byte(base + entry.offset + i, beat0[8*lane +: 8], order);
              end
          end
        end
        KIND_MMIO_WRITE, KIND_MMIO_READ, KIND_MMIO_ERROR: begin
          word_address = longint'(entry.address[31:0]) & ~64'h7;
          lane = int'(command.pa[4:3]);
          if (entry.mmio_write) begin
            entry.mmio_wdata = beat0[64*lane +: 64];
            entry.mmio_wstrb = 8'((16'h1 << entry.length) - 1) << command.pa[2:0];
          end
          word = mmio_image.exists(word_address) ? mmio_image[word_address] : initial_word(word_address);
          if (entry.kind == KIND_MMIO_WRITE) begin
            for (int i = 0; i < 8; i++)
              if (entry.mmio_wstrb[i])
                word[8*i +: 8] = entry.mmio_wdata[8*i +: 8];
            mmio_image[word_address] = word;
          end
          entry.mmio_rdata = word;
          pending_mmio.push_back(entry);
        end
        KIND_READ_LINE, KIND_READ_HALF, KIND_READ_ERROR:
          pending_reads.push_back(entry);
        default:
          fail_count++;
      endcase

      if (outstanding.exists(command.capptag))
        bench_fail($sformatf("bench reused capptag %h", command.capptag));
      outstanding[command.capptag] = entry;
      return entry;
    endfunction

    // A byte read by a command may hold the value of the last write accepted
    // before the command or of any later one. A loose byte
    // (outside the accessed range) may hold any value the byte ever had.
    function bit byte_allowed(longint unsigned address, int unsigned at, byte unsigned value, bit strict);
      int first;
      if (!history.exists(address))
        return value == initial_byte(address);
      first = 0;
      if (strict)
        for (int i = 0; i < history[address].size(); i++)
          if (history[address][i].order < at)
            first = i;
      for (int i = first; i < history[address].size(); i++)
        if (history[address][i].value == value)
          return 1;
      return 0;
    endfunction

    function byte unsigned expected_byte(longint unsigned address);
      if (!history.exists(address))
        return initial_byte(address);
      return history[address][$].value;
    endfunction

    // a response flit and its data beats have left the bridge
    function string check_response(logic [63:0] flit, logic [255:0] beats[$]);
      entry_t entry;
      int unsigned capptag;
      longint unsigned address;
      byte unsigned value;
      bit strict;
      logic [255:0] expected;
      string message;

      capptag = int'(flit[23:8]);
      if (!outstanding.exists(capptag))
        return $sformatf("response %h for capptag %h, which has no command outstanding", flit, capptag);
      entry = outstanding[capptag];
      outstanding.delete(capptag);
      message = $sformatf("capptag %h opcode %h pa %h", capptag, entry.command.opcode, entry.command.pa);

      if (flit[7:0] != entry.rsp_opcode || flit[25:24] != entry.rsp_dl || flit[29:26] != entry.rsp_code || flit[63:30] != 0)
        return $sformatf("%s: response opcode %h dl %0d code %h, expected %h dl %0d code %h (flit %h)", message,
                         flit[7:0], flit[25:24], flit[29:26], entry.rsp_opcode, entry.rsp_dl, entry.rsp_code, flit);

      case (entry.kind)
        KIND_READ_LINE, KIND_READ_HALF:
          for (int i = 0; i < 32 * int'(entry.rsp_dl); i++) begin
            address = longint'(entry.address) + i;
            value = beats[i / 32][8*(i % 32) +: 8];
            strict = entry.kind == KIND_READ_LINE || ((i % 32) >= (entry.offset % 32) && (i % 32) < (entry.offset % 32) + entry.length);
            if (!byte_allowed(address, entry.order, value, strict))
              return $sformatf("%s: read byte at %h is %h, expected %h (command %0d)", message, address, value,
                               expected_byte(address), entry.order);
          end
        KIND_MMIO_READ: begin
          expected = '0;
          expected[64*int'(entry.command.pa[4:3]) +: 64] = entry.mmio_rdata;
          if (beats[0] !== expected)
            return $sformatf("%s: MMIO read beat %h, expected %h", message, beats[0], expected);
        end
        default: ;
      endcase
      return "";
    endfunction

    // forget everything in flight after a reset of the clk domain and take the
    // memory as found, which must hold a value that some write put there
    function void forget_in_flight();
      outstanding.delete();
      pending_reads.delete();
      pending_mmio.delete();
      unconfirmed.delete();
      reset_windows();
      fail_count = 0;
    endfunction

    function void settle_byte(longint unsigned address, byte unsigned value);
      version_t version;
      if (!byte_allowed(address, 0, value, 0))
        bench_fail($sformatf("after reset memory byte %h is %h, which no write put there", address, value));
      history[address].delete();
      version.order = 0;
      version.value = value;
      history[address].push_back(version);
    endfunction

  endclass

endpackage
