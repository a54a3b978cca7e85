module lpcb_merge #(
  parameter int MERGE_LINES = 64
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         head_valid,
  input  logic         head_write,
  input  logic         head_full,
  input  logic         head_null,
  input  logic         head_read,
  input  logic         head_read_part,
  input  logic         head_mmio,
  input  logic         head_mmio_write,
  input  logic         head_fail,
  input  logic         head_fail_write,
  input  logic [1:0]   head_beats,
  input  logic [15:0]  head_capptag,
  input  logic [2:0]   head_pl,
  input  logic [47:0]  head_addr,
  input  logic [47:12] head_offset,
  input  logic [63:0]  head_be,
  input  logic         head_be_low,
  input  logic         head_be_high,
  input  logic [3:0]   head_fail_code,
  output logic         head_pop,
  input  logic         write_waiting,

  input  logic         dat_head_valid,
  input  logic [255:0] dat_head_data,
  output logic         dat_pop,

  input  logic [7:0]   cfg_merge_window,
  input  logic         cfg_flush,
  output logic         evt_overlap,
  output logic         evt_decode_fail,

  input  logic         tag_available,
  input  logic [5:0]   tag_next,
  output logic         tag_alloc,
  output logic [15:0]  ctx_capptag,
  output logic [2:0]   ctx_kind,
  output logic [47:0]  ctx_addr,
  output logic [3:0]   ctx_fail_code,

  output logic         cq_enq_valid,
  input  logic         cq_full,
  output logic [5:0]   cq_enq_tag,
  output logic [1:0]   cq_enq_kind,
  output logic [47:0]  cq_enq_addr,
  output logic         cq_enq_wait,
  output logic [15:0]  cq_enq_wait_seq,
  output logic [63:0]  cq_enq_wdata,
  output logic [7:0]   cq_enq_wstrb,

  output logic         wr_rsp_valid,
  output logic [5:0]   wr_rsp_tag,
  output logic         fail_rsp_valid,
  output logic [5:0]   fail_rsp_tag,

  output logic         beat_wr_valid,
  output logic [5:0]   beat_wr_line,
  output logic         beat_wr_half,
  output logic [31:0]  beat_wr_strb,

  output logic         byte_valid_rd_en,
  output logic [5:0]   byte_valid_rd_line,
  input  logic [63:0]  byte_valid_rd_data,
  output logic         byte_valid_wr_en,
  output logic [5:0]   byte_valid_wr_line,
  output logic [63:0]  byte_valid_wr_data,
  output logic [63:0]  byte_valid_wr_mask,

  output logic         dr_rd_valid,
  output logic [5:0]   dr_rd_line,
  output logic         dr_rd_half,
  output logic         dr_rd_last,
  output logic         dr_rd_partial,
  output logic         dr_rd_byte_valid,
  input  logic         dr_slot_free,

  output logic         dr_aw_valid,
  input  logic         dr_aw_ready,
  output logic [47:0]  dr_aw_addr,
  output logic         dr_aw_len,
  input  logic         b_done
);

  localparam int LINES = MERGE_LINES;
  localparam int DESC_DEPTH = 8;
  localparam int B_DEPTH = 128;

  function automatic logic [11:0] line_hash(input logic [41:0] line);
    return line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'd0, line[41:36]};
  endfunction

  // line table
  logic [41:0]      line_addr [LINES];
  logic [LINES-1:0] line_open;
  logic [LINES-1:0] line_closed;
  logic [LINES-1:0] line_low;
  logic [LINES-1:0] line_high;
  logic [LINES-1:0] line_full;
  logic [LINES-1:0] line_close_req;
  logic [1:0]       line_age [LINES];
  logic [LINES-1:0] line_live;

  assign line_live = line_open | line_closed;

  // registered choices for the decision cycle
  logic             free_valid;
  logic [5:0]       free_index;
  logic [LINES-1:0] free_slot;
  logic             close_valid;
  logic [5:0]       close_index;
  logic [LINES-1:0] close_slot;
  logic             byte_valid_hold;
  logic             desc_room;
  logic             beats_owed;

  assign free_slot = LINES'(free_valid) << free_index;
  assign close_slot = LINES'(close_valid) << close_index;

  // address compare against every line
  // the background close candidate is left out of the compare because it
  // closes in this cycle unless the command closes its own line. A full-line
  // write always closes its own line, so it still merges into the candidate.
  logic [LINES-1:0] addr_equal;
  logic [LINES-1:0] merge_mask;
  logic [LINES-1:0] hit;
  logic             hit_any;
  logic [5:0]       hit_index;

  logic [47:6] head_line;

  assign head_line = {head_offset, head_addr[11:6]};

  for (genvar i = 0; i < LINES; i++) begin : g_compare
    assign addr_equal[i] = line_addr[i] == head_line;
  end

  assign merge_mask = line_open & ~(close_slot & {LINES{!head_full}});
  assign hit = addr_equal & merge_mask;
  assign hit_any = hit != '0;

  always_comb begin
    hit_index = 6'd0;
    for (int i = 0; i < LINES; i++) begin
      if (hit[i]) begin
        hit_index = hit_index | 6'(i);
      end
    end
  end

  // accept or stall
  logic accept_write;
  logic accept_read;
  logic accept_mmio;
  logic accept_other;
  logic accept;
  logic write_lands;
  logic allocate;
  logic own_close;
  logic background_close;
  logic close_push;
  logic [5:0] write_index;
  logic [5:0] push_index;

  assign accept_write = head_write && tag_available && desc_room && !byte_valid_hold && (hit_any || free_valid);
  assign accept_read = head_read && tag_available && !cq_full;
  assign accept_mmio = head_mmio && tag_available && !cq_full && line_open == '0 && !beats_owed
                    && (!head_mmio_write || dat_head_valid);
  assign accept_other = (head_fail || head_null) && tag_available && (head_beats == 2'd0 || desc_room);
  assign accept = head_valid && (accept_write || accept_read || accept_mmio || accept_other);

  assign write_lands = head_valid && accept_write;
  assign allocate = write_lands && !hit_any;
  assign write_index = hit_any ? hit_index : free_index;
  assign own_close = (write_lands && head_full) || (head_valid && accept_read && hit_any);
  assign background_close = close_valid && line_open[close_index] && !own_close;
  assign close_push = own_close || background_close;
  assign push_index = own_close ? write_index : close_index;

  assign head_pop = accept;

  // tag and context, written by the tag table
  assign tag_alloc = accept;
  assign ctx_capptag = head_capptag;
  assign ctx_addr = head_addr;
  assign ctx_fail_code = head_fail_code;

  always_comb begin
    if (head_fail) begin
      ctx_kind = head_fail_write ? 3'd6 : 3'd5;
    end else if (head_mmio) begin
      ctx_kind = head_mmio_write ? 3'd4 : 3'd3;
    end else if (head_read) begin
      ctx_kind = head_read_part ? 3'd1 : 3'd0;
    end else begin
      ctx_kind = 3'd2;
    end
  end

  // per-line updates
  logic [LINES-1:0] line_write;
  logic [LINES-1:0] line_allocate;
  logic [LINES-1:0] line_closing;
  logic [LINES-1:0] line_freeing;
  logic [LINES-1:0] line_filled;
  logic             flush_pending;
  logic             age_tick;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    assign line_allocate[i] = allocate && free_slot[i];
    assign line_write[i] = (write_lands && hit[i]) || line_allocate[i];
    assign line_closing[i] = (own_close && (head_full ? line_write[i] : hit[i]))
                          || (background_close && close_slot[i]);

    // the address is written into the offered free line in every cycle, and kept once the line opens
    logic addr_clk;

    lpcb_clock_gate u_addr_gate (
      .clk        (clk),
      .enable     (free_slot[i] && head_valid && head_write),
      .test_enable(test_enable),
      .gated_clk  (addr_clk)
    );

    logic [41:0] addr;

    always_ff @(posedge addr_clk) begin
      addr <= head_line;
    end

    assign line_addr[i] = addr;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        line_open[i] <= 1'b0;
        line_closed[i] <= 1'b0;
        line_low[i] <= 1'b0;
        line_high[i] <= 1'b0;
        line_full[i] <= 1'b0;
        line_close_req[i] <= 1'b0;
      end else begin
        line_open[i] <= (line_open[i] && !line_closing[i]) || (line_allocate[i] && !head_full);
        line_closed[i] <= (line_closed[i] && !line_freeing[i]) || line_closing[i];

        if (line_allocate[i]) begin
          line_low[i] <= head_be_low;
          line_high[i] <= head_be_high;
          line_full[i] <= head_full;
        end else begin
          line_low[i] <= line_low[i] || (line_write[i] && head_be_low);
          line_high[i] <= line_high[i] || (line_write[i] && head_be_high);
          line_full[i] <= line_full[i] || (line_write[i] && head_full) || line_filled[i];
        end

        line_close_req[i] <= !line_allocate[i] && !line_closing[i]
                          && (line_close_req[i] || (flush_pending && line_open[i]) || line_filled[i]);

      end
    end

    // the age is only read while the line is open, so it needs no reset
    logic [1:0] age;

    always_ff @(posedge clk) begin
      if (line_allocate[i]) begin
        age <= 2'd0;
      end else if (age_tick && line_open[i] && age != 2'd3) begin
        age <= age + 2'd1;
      end
    end

    assign line_age[i] = age;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= cfg_flush;
    end
  end

  // free line offered to the next decision
  logic [LINES-1:0] free_mask;
  logic [LINES-1:0] free_lowest;
  logic [5:0]       free_next;

  assign free_mask = ~line_live & ~(free_slot & {LINES{free_valid}});
  assign free_lowest = free_mask & (~free_mask + 1'b1);

  always_comb begin
    free_next = 6'd0;
    for (int i = 0; i < LINES; i++) begin
      if (free_lowest[i]) begin
        free_next = free_next | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
      free_index <= 6'd0;
    end else if (!free_valid || allocate) begin
      free_valid <= free_mask != '0;
      free_index <= free_next;
    end
  end

  // merge window ageing
  // a tick every ceil(window / 2) cycles, and a line expires at its third
  // tick, so it stays open for at least one window and at most one and a half
  logic       window_on;
  logic [6:0] tick_count;
  logic [6:0] tick_reload;

  assign window_on = cfg_merge_window != 8'd0;
  assign tick_reload = 7'((cfg_merge_window - 8'd1) >> 1);
  assign age_tick = window_on && tick_count == 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || !window_on) begin
      tick_count <= 7'd0;
    end else if (tick_count == 7'd0) begin
      tick_count <= tick_reload;
    end else begin
      tick_count <= tick_count - 7'd1;
    end
  end

  // oldest open lines, the first of them is closed when forced
  logic [LINES-1:0] age_level [4];
  logic [LINES-1:0] oldest;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int i = 0; i < LINES; i++) begin
        age_level[a][i] = line_open[i] && line_age[i] == 2'(a);
      end
    end
    if (age_level[3] != '0) begin
      oldest = age_level[3];
    end else if (age_level[2] != '0) begin
      oldest = age_level[2];
    end else if (age_level[1] != '0) begin
      oldest = age_level[1];
    end else begin
      oldest = age_level[0];
    end
  end

  // background close candidate
  // only a write stalled for want of a free line forces a close, and only
  // while no line is on its way to being freed. Full lines, expired windows,
  // a flush, an MMIO fence and an idle drain each ask for their own lines,
  // which close one per cycle through the drain FIFO.
  logic             force_close;
  logic             fence;
  logic             idle;
  logic [LINES-1:0] line_expired;
  logic [LINES-1:0] close_request;
  logic [LINES-1:0] close_lowest;
  logic [5:0]       close_next;
  logic             aw_valid;
  logic [15:0]      drain_count;
  logic [15:0]      aw_number;

  assign fence = head_valid && head_mmio;
  assign idle = !write_waiting && aw_number[6:0] == drain_count[6:0] && !aw_valid && !close_valid;

  for (genvar i = 0; i < LINES; i++) begin : g_expired
    assign line_expired[i] = window_on && line_age[i] == 2'd3;
  end

  assign close_request = line_open & ~close_slot
                       & (line_close_req | line_expired | {LINES{fence || idle}} | (oldest & {LINES{force_close}}));
  assign close_lowest = close_request & (~close_request + 1'b1);

  always_comb begin
    close_next = 6'd0;
    for (int i = 0; i < LINES; i++) begin
      if (close_lowest[i]) begin
        close_next = close_next | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      force_close <= 1'b0;
      close_valid <= 1'b0;
      close_index <= 6'd0;
    end else begin
      force_close <= head_valid && head_write && !hit_any && line_open == '1 && !close_valid && close_request == '0;
      close_valid <= close_request != '0;
      close_index <= close_next;
    end
  end

  // drain FIFO of closed line indices, in close order
  // a closed index is held in a staging register for one cycle and written
  // into its entry after that, which keeps the 64 entries off the decision
  // path. Reads of the entry being written take the staging register.
  logic [5:0]  drain_entry [64];
  logic [6:0]  w_ptr;
  logic        drain_full;
  logic        stage_valid;
  logic [5:0]  stage_slot;
  logic [5:0]  stage_index;

  assign drain_full = drain_count[6:0] - w_ptr == 7'd64;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= close_push && !drain_full;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= drain_count[5:0];
    stage_index <= push_index;
  end

  for (genvar k = 0; k < 64; k++) begin : g_drain_entry
    logic entry_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid && stage_slot == 6'(k)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [5:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= stage_index;
    end

    assign drain_entry[k] = stage_valid && stage_slot == 6'(k) ? stage_index : entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= 16'd0;
    end else if (close_push) begin
      drain_count <= drain_count + 16'd1;
    end
  end

  // write address channel
  // a line's AW leaves as soon as it reaches the head of the FIFO. AW numbers
  // follow drain numbers, because lines leave the drain FIFO in order.
  logic [47:0] aw_addr;
  logic        aw_len;
  logic        aw_load;
  logic        aw_loaded;
  logic        aw_done;
  logic [5:0]  aw_line;
  logic [41:0] aw_line_addr;
  logic [7:0]  b_number;
  logic [7:0]  outstanding;
  logic        aw_clk;

  assign outstanding = aw_number[7:0] - b_number;
  assign aw_done = aw_valid && dr_aw_ready;
  assign aw_load = (!aw_valid || dr_aw_ready) && aw_number[6:0] != drain_count[6:0] && !outstanding[7];
  assign aw_line = drain_entry[aw_number[5:0]];
  assign aw_line_addr = line_addr[aw_line];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_valid <= 1'b0;
      aw_loaded <= 1'b0;
      aw_number <= 16'd0;
    end else begin
      aw_loaded <= aw_load;
      if (aw_load) begin
        aw_valid <= 1'b1;
        aw_number <= aw_number + 16'd1;
      end else if (aw_done) begin
        aw_valid <= 1'b0;
      end
    end
  end

  lpcb_clock_gate u_aw_gate (
    .clk        (clk),
    .enable     (aw_load),
    .test_enable(test_enable),
    .gated_clk  (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= {aw_line_addr, line_high[aw_line] && !line_low[aw_line], 5'd0};
    aw_len <= line_high[aw_line] && line_low[aw_line];
  end

  assign dr_aw_valid = aw_valid;
  assign dr_aw_addr = aw_addr;
  assign dr_aw_len = aw_len;

  // writes issued but not answered
  // entry k holds the address hash of the write whose AW number is k modulo
  // 128. It is filled the cycle after its AW is loaded, while the line is
  // still in the table, and emptied by its B response, which returns in order.
  logic [11:0]        outstanding_hash [B_DEPTH];
  logic [B_DEPTH-1:0] outstanding_valid;
  logic [B_DEPTH-1:0] outstanding_fill;
  logic [B_DEPTH-1:0] outstanding_answer;

  assign outstanding_fill = B_DEPTH'(aw_loaded) << aw_number[6:0];
  assign outstanding_answer = B_DEPTH'(b_done) << 7'(b_number[6:0] + 7'd1);

  for (genvar k = 0; k < B_DEPTH; k++) begin : g_outstanding
    logic entry_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (outstanding_fill[k]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [11:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= line_hash(aw_addr[47:6]);
    end

    assign outstanding_hash[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_valid <= '0;
      b_number <= 8'd0;
    end else begin
      outstanding_valid <= (outstanding_valid & ~outstanding_answer) | outstanding_fill;
      if (b_done) begin
        b_number <= b_number + 8'd1;
      end
    end
  end

  // write data drain, one line waiting and one issuing its beats
  logic       next_valid;
  logic [5:0] next_line;
  logic       next_low;
  logic       next_high;
  logic       next_full;
  logic       next_ready;
  logic       next_load;
  logic       next_move;
  logic [5:0] fifo_line;
  logic       issue_valid;
  logic [5:0] issue_line;
  logic       issue_half;
  logic       issue_last;
  logic       issue_partial;
  logic       issue_byte_valid;
  logic       beat_read;
  logic       line_done;

  always_comb begin
    next_ready = !writes_pending(next_line);
  end
  assign beat_read = issue_valid && dr_slot_free;
  assign line_done = beat_read && issue_last;
  assign next_move = next_valid && next_ready && (!issue_valid || line_done);
  assign next_load = (!next_valid || next_move) && w_ptr != aw_number[6:0];
  assign fifo_line = drain_entry[w_ptr[5:0]];

  // the byte-valid port is held one cycle ahead of a drain read of a partial line
  assign byte_valid_hold = (issue_valid && issue_byte_valid) || (next_valid && !next_full && next_ready && (!issue_valid || issue_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      w_ptr <= 7'd0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
        w_ptr <= w_ptr + 7'd1;
      end else if (next_move) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_line <= fifo_line;
      next_low <= line_low[fifo_line];
      next_high <= line_high[fifo_line];
      next_full <= line_full[fifo_line];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (next_move) begin
      issue_valid <= 1'b1;
    end else if (line_done) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_move) begin
      issue_line <= next_line;
      issue_half <= !next_low;
      issue_last <= !(next_low && next_high);
      issue_partial <= !next_full;
      issue_byte_valid <= !next_full;
    end else if (beat_read) begin
      issue_half <= 1'b1;
      issue_last <= 1'b1;
      issue_byte_valid <= 1'b0;
    end
  end

  assign dr_rd_valid = beat_read;
  assign dr_rd_line = issue_line;
  assign dr_rd_half = issue_half;
  assign dr_rd_last = issue_last;
  assign dr_rd_partial = issue_partial;
  assign dr_rd_byte_valid = beat_read && issue_byte_valid;

  for (genvar i = 0; i < LINES; i++) begin : g_freeing
    assign line_freeing[i] = line_done && issue_line == 6'(i);
  end

  // decision register
  logic        s1_valid;
  logic        s1_write;
  logic        s1_allocate;
  logic        s1_read;
  logic        s1_read_part;
  logic        s1_mmio;
  logic        s1_mmio_write;
  logic        s1_fail;
  logic        s1_null;
  logic        s1_match;
  logic [1:0]  s1_beats;
  logic [5:0]  s1_line;
  logic [5:0]  s1_tag;
  logic [47:0] s1_addr;
  logic [2:0]  s1_pl;
  logic [11:0] s1_hash;
  logic [63:0] s1_be;
  logic        s1_clk;
  logic        s1_queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_write <= write_lands;
    end
  end

  lpcb_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(test_enable),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_allocate <= allocate;
    s1_read <= head_read;
    s1_read_part <= head_read_part;
    s1_mmio <= head_mmio;
    s1_mmio_write <= head_mmio_write;
    s1_fail <= head_fail;
    s1_null <= head_null;
    s1_match <= (addr_equal & line_live) != '0;
    s1_beats <= head_beats;
    s1_line <= write_index;
    s1_tag <= tag_next;
    s1_addr <= {head_offset, head_addr[11:0]};
    s1_pl <= head_pl;
    s1_hash <= line_hash(head_line);
    s1_be <= head_be;
  end

  assign s1_queue = s1_valid && (s1_write || ((s1_fail || s1_null) && s1_beats != 2'd0));

  // youngest outstanding write on the read's address
  // a read that meets a line in the table waits for the last drain number
  // instead, because lines do not keep their numbers. The match vector is
  // searched twice over, entries up to the youngest AW first, so that the
  // highest set bit is the youngest entry modulo 128.
  logic [B_DEPTH-1:0]   outstanding_match;
  logic [B_DEPTH-1:0]   outstanding_recent;
  logic [2*B_DEPTH-1:0] youngest_search;
  logic                 outstanding_any;
  logic [7:0]           youngest_index;
  logic [15:0]          outstanding_seq;

  for (genvar k = 0; k < B_DEPTH; k++) begin : g_outstanding_match
    assign outstanding_match[k] = outstanding_valid[k] && outstanding_hash[k] == s1_hash;
  end

  assign outstanding_recent = ~(B_DEPTH'('1) << 8'({1'b0, aw_number[6:0]} + 8'd1));
  assign youngest_search = {outstanding_match & outstanding_recent, outstanding_match};
  assign outstanding_any = outstanding_match != '0;

  always_comb begin
    logic       level_valid [2*B_DEPTH];
    logic [7:0] level_index [2*B_DEPTH];
    for (int n = 0; n < 2*B_DEPTH; n++) begin
      level_valid[n] = youngest_search[n];
      level_index[n] = 8'(n);
    end
    for (int step = 1; step <= 8; step++) begin
      for (int n = 0; n < (2*B_DEPTH >> step); n++) begin
        if (level_valid[2*n+1]) begin
          level_valid[n] = 1'b1;
          level_index[n] = level_index[2*n+1];
        end else begin
          level_valid[n] = level_valid[2*n];
          level_index[n] = level_index[2*n];
        end
      end
    end
    youngest_index = level_index[0];
  end

  assign outstanding_seq = {aw_number[15:7] - {8'd0, !youngest_index[7]}, youngest_index[6:0]};

  // command queue entry and fail response
  logic [7:0] mmio_bytes;

  always_comb begin
    case (s1_pl)
      3'd0: mmio_bytes = 8'h01;
      3'd1: mmio_bytes = 8'h03;
      3'd2: mmio_bytes = 8'h0f;
      default: mmio_bytes = 8'hff;
    endcase
  end

  assign cq_enq_valid = s1_valid && (s1_read || s1_mmio);
  assign cq_enq_tag = s1_tag;
  assign cq_enq_kind = s1_mmio ? {1'b1, s1_mmio_write} : {1'b0, s1_read_part};
  assign cq_enq_addr = s1_addr;
  assign cq_enq_wait = s1_mmio || s1_match || outstanding_any;
  assign cq_enq_wait_seq = s1_mmio || s1_match ? drain_count : outstanding_seq;
  assign cq_enq_wdata = dat_head_data[64*s1_addr[4:3] +: 64];
  assign cq_enq_wstrb = mmio_bytes << s1_addr[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_rsp_valid <= 1'b0;
    end else begin
      fail_rsp_valid <= s1_valid && s1_fail;
    end
  end

  always_ff @(posedge clk) begin
    fail_rsp_tag <= s1_tag;
  end

  assign evt_decode_fail = fail_rsp_valid;

  // byte-valid check, one cycle after the decision
  // the row is read in the cycle after the decision and written in the
  // next. A read that meets the previous write to its row is forwarded from
  // that write's result, which is the only write still in flight.
  logic        s2_valid;
  logic        s2_allocate;
  logic [5:0]  s2_line;
  logic [63:0] s2_be;
  logic        s3_valid;
  logic [5:0]  s3_line;
  logic [63:0] s3_row;
  logic [63:0] s2_old;
  logic [63:0] s2_row;
  logic        s2_overlap;
  logic        s2_filled;
  logic        s2_clk;

  assign byte_valid_rd_en = dr_rd_byte_valid || (s1_write && !s1_allocate);
  assign byte_valid_rd_line = dr_rd_byte_valid ? issue_line : s1_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      evt_overlap <= 1'b0;
    end else begin
      s2_valid <= s1_write;
      s3_valid <= s2_valid;
      evt_overlap <= s2_valid && s2_overlap;
    end
  end

  lpcb_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_write || s2_valid),
    .test_enable(test_enable),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_allocate <= s1_allocate;
    s2_line <= s1_line;
    s2_be <= s1_be;
    s3_line <= s2_line;
    s3_row <= s2_row;
  end

  assign s2_old = s3_valid && s3_line == s2_line ? s3_row : byte_valid_rd_data;
  assign s2_row = (s2_allocate ? 64'd0 : s2_old) | s2_be;
  assign s2_overlap = !s2_allocate && (s2_old & s2_be) != 64'd0;
  assign s2_filled = s2_valid && s2_row == ~64'd0;

  assign byte_valid_wr_en = s2_valid;
  assign byte_valid_wr_line = s2_line;
  assign byte_valid_wr_data = s2_be;
  assign byte_valid_wr_mask = s2_allocate ? ~64'd0 : s2_be;

  for (genvar i = 0; i < LINES; i++) begin : g_filled
    assign line_filled[i] = s2_filled && s2_line == 6'(i);
  end

  // writes waiting for their data beats
  logic [5:0]  desc_line [DESC_DEPTH];
  logic [63:0] desc_be [DESC_DEPTH];
  logic [5:0]  desc_tag [DESC_DEPTH];
  logic        desc_two [DESC_DEPTH];
  logic        desc_half [DESC_DEPTH];
  logic        desc_drop [DESC_DEPTH];
  logic        desc_respond [DESC_DEPTH];
  logic [2:0]  desc_wr_ptr;
  logic [2:0]  desc_rd_ptr;
  logic [3:0]  desc_count;
  logic        desc_second;
  logic        desc_step;
  logic        desc_last;
  logic        desc_pop;
  logic        head_half;
  logic        landed_valid;
  logic [5:0]  landed_line;

  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_desc
    logic entry_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (s1_queue && desc_wr_ptr == 3'(k)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [5:0]  line;
    logic [63:0] be;
    logic [5:0]  tag;
    logic        two;
    logic        half;
    logic        drop;
    logic        respond;

    always_ff @(posedge entry_clk) begin
      line <= s1_line;
      be <= s1_be;
      tag <= s1_tag;
      two <= s1_beats == 2'd2;
      half <= s1_beats == 2'd1 && s1_addr[5];
      drop <= !s1_write;
      respond <= !s1_fail;
    end

    assign desc_line[k] = line;
    assign desc_be[k] = be;
    assign desc_tag[k] = tag;
    assign desc_two[k] = two;
    assign desc_half[k] = half;
    assign desc_drop[k] = drop;
    assign desc_respond[k] = respond;
  end

  assign desc_step = desc_count != 4'd0 && dat_head_valid;
  assign desc_last = !desc_two[desc_rd_ptr] || desc_second;
  assign desc_pop = desc_step && desc_last;
  assign head_half = desc_two[desc_rd_ptr] ? desc_second : desc_half[desc_rd_ptr];

  assign beat_wr_valid = desc_step && !desc_drop[desc_rd_ptr];
  assign beat_wr_line = desc_line[desc_rd_ptr];
  assign beat_wr_half = head_half;
  assign beat_wr_strb = head_half ? desc_be[desc_rd_ptr][63:32] : desc_be[desc_rd_ptr][31:0];
  assign dat_pop = desc_step || (s1_valid && s1_mmio && s1_mmio_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_wr_ptr <= 3'd0;
      desc_rd_ptr <= 3'd0;
      desc_count <= 4'd0;
      desc_second <= 1'b0;
      desc_room <= 1'b1;
      beats_owed <= 1'b0;
      wr_rsp_valid <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      if (s1_queue) begin
        desc_wr_ptr <= desc_wr_ptr + 3'd1;
      end
      if (desc_pop) begin
        desc_rd_ptr <= desc_rd_ptr + 3'd1;
      end
      if (desc_step) begin
        desc_second <= !desc_last;
      end
      desc_count <= desc_count + {3'd0, s1_queue} - {3'd0, desc_pop};
      desc_room <= desc_count + {3'd0, s1_queue} - {3'd0, desc_pop} <= 4'(DESC_DEPTH - 3);
      beats_owed <= desc_count + {3'd0, s1_queue} - {3'd0, desc_pop} != 4'd0
                 || (accept && (head_beats != 2'd0));
      wr_rsp_valid <= desc_pop && desc_respond[desc_rd_ptr];
      landed_valid <= desc_pop && !desc_drop[desc_rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    wr_rsp_tag <= desc_tag[desc_rd_ptr];
    landed_line <= desc_line[desc_rd_ptr];
  end

  // writes accepted into a line whose data is not yet in the line buffer
  // these are the write in the decision register, the writes waiting for
  // their beats and the write whose last beat is being written
  logic [DESC_DEPTH-1:0] desc_live;

  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_desc_live
    assign desc_live[k] = {1'b0, 3'(3'(k) - desc_rd_ptr)} < desc_count && !desc_drop[k];
  end

  function automatic logic writes_pending(input logic [5:0] line);
    logic pending;
    pending = (s1_write && s1_line == line) || (landed_valid && landed_line == line);
    for (int k = 0; k < DESC_DEPTH; k++) begin
      pending = pending || (desc_live[k] && desc_line[k] == line);
    end
    return pending;
  endfunction

  logic issue_pending;

  always_comb begin
    issue_pending = writes_pending(issue_line);
  end

  // invariants
  drain_with_pending_writes : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_valid && issue_pending));

  free_with_pending_writes : assert property (@(posedge clk) disable iff (!reset_n)
    !(line_done && issue_pending));

  two_byte_valid_readers : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_byte_valid && s1_write && !s1_allocate));

  drain_fifo_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(close_push && drain_full));

  close_of_line_not_open : assert property (@(posedge clk) disable iff (!reset_n)
    (line_closing & ~line_open & ~line_allocate) == '0);

  answer_without_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(b_done && outstanding == 8'd0));

  desc_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(s1_queue && desc_count == 4'(DESC_DEPTH)));

  data_for_mmio_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(s1_valid && s1_mmio && s1_mmio_write && (!dat_head_valid || desc_count != 4'd0)));

endmodule
