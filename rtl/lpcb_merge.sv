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
  input  logic [63:0]  head_be,
  input  logic         head_be_low,
  input  logic         head_be_high,
  input  logic [5:0]   head_hash,
  input  logic [3:0]   head_fail_code,
  output logic         head_pop,
  input  logic         write_waiting,
  input  logic [47:0]  mem_addr_mask,
  input  logic [31:0]  mmio_addr_mask,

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
  output logic [2:0]   ctx_pl,
  output logic [4:0]   ctx_offset,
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

  // line table
  logic [41:0]      line_addr [LINES];
  logic [LINES-1:0] line_open;
  logic [LINES-1:0] line_closed;
  logic [LINES-1:0] line_low;
  logic [LINES-1:0] line_high;
  logic [LINES-1:0] line_full;
  logic [LINES-1:0] line_close_req;
  logic [7:0]       line_remaining [LINES];
  logic [3:0]       line_pending [LINES];
  logic [LINES-1:0] line_live;
  logic [LINES-1:0] pending_zero;

  assign line_live = line_open | line_closed;

  for (genvar i = 0; i < LINES; i++) begin : g_pending_zero
    assign pending_zero[i] = line_pending[i] == 4'd0;
  end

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

  // address compare against every line
  // the background close candidate is left out of the compare because it
  // closes in this cycle unless the command closes its own line. A full-line
  // write always closes its own line, so it still merges into the candidate.
  logic [LINES-1:0] addr_equal;
  logic [LINES-1:0] merge_mask;
  logic [LINES-1:0] hit;
  logic             hit_any;
  logic [5:0]       hit_index;

  for (genvar i = 0; i < LINES; i++) begin : g_compare
    assign addr_equal[i] = line_addr[i] == head_addr[47:6];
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
  assign ctx_pl = head_pl;
  assign ctx_offset = head_addr[4:0];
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
  logic [LINES-1:0] line_landed;
  logic [LINES-1:0] line_filled;
  logic [7:0]       window_load;
  logic             flush_pending;

  assign window_load = cfg_merge_window != 8'd0 ? cfg_merge_window : 8'hff;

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
      addr <= head_addr[47:6];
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
        line_remaining[i] <= 8'd0;
        line_pending[i] <= 4'd0;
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

        if (line_allocate[i]) begin
          line_remaining[i] <= window_load;
        end else if (line_open[i] && line_remaining[i] != 8'd0) begin
          line_remaining[i] <= line_remaining[i] - 8'd1;
        end

        line_pending[i] <= line_pending[i] + {3'd0, line_write[i]} - {3'd0, line_landed[i]};
      end
    end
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
      free_slot <= '0;
    end else if (!free_valid || allocate) begin
      free_valid <= free_mask != '0;
      free_index <= free_next;
      free_slot <= free_lowest;
    end
  end

  // oldest open line, the one nearest its deadline, in two registered steps
  logic       group_valid [8];
  logic [7:0] group_remaining [8];
  logic [5:0] group_index [8];
  logic       group_valid_q [8];
  logic [7:0] group_remaining_q [8];
  logic [5:0] group_index_q [8];
  logic       oldest_valid;
  logic [5:0] oldest_index;

  always_comb begin
    logic       level_valid [64];
    logic [7:0] level_remaining [64];
    logic [5:0] level_index [64];
    for (int i = 0; i < 64; i++) begin
      level_valid[i] = i < LINES ? line_open[i % LINES] : 1'b0;
      level_remaining[i] = line_remaining[i % LINES];
      level_index[i] = 6'(i);
    end
    for (int step = 1; step <= 3; step++) begin
      for (int n = 0; n < (64 >> step); n++) begin
        if (level_valid[2*n+1] && (!level_valid[2*n] || level_remaining[2*n+1] < level_remaining[2*n])) begin
          level_valid[n] = 1'b1;
          level_remaining[n] = level_remaining[2*n+1];
          level_index[n] = level_index[2*n+1];
        end else begin
          level_valid[n] = level_valid[2*n];
          level_remaining[n] = level_remaining[2*n];
          level_index[n] = level_index[2*n];
        end
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_valid[g] = level_valid[g];
      group_remaining[g] = level_remaining[g];
      group_index[g] = level_index[g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_valid_q[g] <= group_valid[g];
      group_remaining_q[g] <= group_remaining[g];
      group_index_q[g] <= group_index[g];
    end
  end

  logic       final_valid;
  logic [5:0] final_index;

  always_comb begin
    logic       level_valid [8];
    logic [7:0] level_remaining [8];
    logic [5:0] level_index [8];
    for (int g = 0; g < 8; g++) begin
      level_valid[g] = group_valid_q[g];
      level_remaining[g] = group_remaining_q[g];
      level_index[g] = group_index_q[g];
    end
    for (int step = 1; step <= 3; step++) begin
      for (int n = 0; n < (8 >> step); n++) begin
        if (level_valid[2*n+1] && (!level_valid[2*n] || level_remaining[2*n+1] < level_remaining[2*n])) begin
          level_valid[n] = 1'b1;
          level_remaining[n] = level_remaining[2*n+1];
          level_index[n] = level_index[2*n+1];
        end else begin
          level_valid[n] = level_valid[2*n];
          level_remaining[n] = level_remaining[2*n];
          level_index[n] = level_index[2*n];
        end
      end
    end
    final_valid = level_valid[0];
    final_index = level_index[0];
  end

  always_ff @(posedge clk) begin
    oldest_valid <= final_valid;
    oldest_index <= final_index;
  end

  // background close candidate
  // only a write stalled for want of a free line forces a close, and only
  // while no line is on its way to being freed. Full lines, expired windows,
  // a flush, an MMIO fence and an idle drain each ask for their own lines,
  // which close one per cycle through the drain FIFO.
  logic             force_close;
  logic             fence;
  logic             idle;
  logic             window_on;
  logic [LINES-1:0] line_expired;
  logic [LINES-1:0] close_request;
  logic [LINES-1:0] close_lowest;
  logic [5:0]       close_next;
  logic             aw_valid;
  logic [6:0]       push_ptr;
  logic [6:0]       aw_ptr;

  assign window_on = cfg_merge_window != 8'd0;
  assign fence = head_valid && head_mmio;
  assign idle = !write_waiting && aw_ptr == push_ptr && !aw_valid && !close_valid;

  for (genvar i = 0; i < LINES; i++) begin : g_expired
    assign line_expired[i] = window_on && line_remaining[i] == 8'd0;
  end

  assign close_request = line_open & (line_close_req | line_expired | {LINES{fence || idle}})
                       & ~(close_slot & {LINES{close_valid}});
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
      close_slot <= '0;
    end else begin
      force_close <= head_valid && head_write && !hit_any && line_open == '1 && !close_valid && close_request == '0;
      if (force_close && oldest_valid && line_open[oldest_index]) begin
        close_valid <= 1'b1;
        close_index <= oldest_index;
        close_slot <= LINES'(1) << oldest_index;
      end else begin
        close_valid <= close_request != '0;
        close_index <= close_next;
        close_slot <= close_lowest;
      end
    end
  end

  // drain FIFO of closed line indices, in close order
  logic [5:0]  drain_entry [64];
  logic [6:0]  w_ptr;
  logic [15:0] drain_count;
  logic        drain_full;

  assign drain_full = push_ptr - w_ptr == 7'd64;

  for (genvar k = 0; k < 64; k++) begin : g_drain_entry
    logic entry_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (push_ptr[5:0] == 6'(k) && !drain_full),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [5:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_index;
    end

    assign drain_entry[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_ptr <= 7'd0;
      drain_count <= 16'd0;
    end else if (close_push) begin
      push_ptr <= push_ptr + 7'd1;
      drain_count <= drain_count + 16'd1;
    end
  end

  // write address channel
  // a line's AW leaves as soon as it reaches the head of the FIFO, and its
  // hash is counted until the B response, which returns in AW order
  logic [47:0] aw_addr;
  logic        aw_len;
  logic [5:0]  aw_hash;
  logic        aw_load;
  logic        aw_done;
  logic [5:0]  aw_line;
  logic [41:0] aw_line_addr;
  logic [5:0]  aw_line_hash;
  logic [7:0]  b_count_held;
  logic        aw_clk;

  assign aw_done = aw_valid && dr_aw_ready;
  assign aw_load = (!aw_valid || dr_aw_ready) && aw_ptr != push_ptr && b_count_held < 8'(B_DEPTH - 1);
  assign aw_line = drain_entry[aw_ptr[5:0]];
  assign aw_line_addr = line_addr[aw_line] & mem_addr_mask[47:6];

  always_comb begin
    aw_line_hash = 6'd0;
    for (int i = 0; i < 42; i += 6) begin
      aw_line_hash = aw_line_hash ^ line_addr[aw_line][i +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_valid <= 1'b0;
      aw_ptr <= 7'd0;
    end else begin
      if (aw_load) begin
        aw_valid <= 1'b1;
        aw_ptr <= aw_ptr + 7'd1;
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
    aw_hash <= aw_line_hash;
  end

  assign dr_aw_valid = aw_valid;
  assign dr_aw_addr = aw_addr;
  assign dr_aw_len = aw_len;

  // hashes of lines written but not yet answered
  logic [5:0] b_hash [B_DEPTH];
  logic [6:0] b_wr_ptr;
  logic [6:0] b_rd_ptr;
  logic [5:0] b_head_hash;
  logic [7:0] hash_count [64];
  logic [63:0] hash_nonzero;

  for (genvar k = 0; k < B_DEPTH; k++) begin : g_b_entry
    logic entry_clk;

    lpcb_clock_gate u_gate (
      .clk        (clk),
      .enable     (aw_done && b_wr_ptr == 7'(k)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [5:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= aw_hash;
    end

    assign b_hash[k] = entry;
  end

  assign b_head_hash = b_hash[b_rd_ptr];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_wr_ptr <= 7'd0;
      b_rd_ptr <= 7'd0;
      b_count_held <= 8'd0;
    end else begin
      if (aw_done) begin
        b_wr_ptr <= b_wr_ptr + 7'd1;
      end
      if (b_done) begin
        b_rd_ptr <= b_rd_ptr + 7'd1;
      end
      b_count_held <= b_count_held + {7'd0, aw_done} - {7'd0, b_done};
    end
  end

  for (genvar h = 0; h < 64; h++) begin : g_hash
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hash_count[h] <= 8'd0;
      end else begin
        hash_count[h] <= hash_count[h] + {7'd0, aw_done && aw_hash == 6'(h)} - {7'd0, b_done && b_head_hash == 6'(h)};
      end
    end

    assign hash_nonzero[h] = hash_count[h] != 8'd0;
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

  assign next_ready = pending_zero[next_line];
  assign beat_read = issue_valid && dr_slot_free;
  assign line_done = beat_read && issue_last;
  assign next_move = next_valid && next_ready && (!issue_valid || line_done);
  assign next_load = (!next_valid || next_move) && w_ptr != aw_ptr;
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
  logic [5:0]  s1_hash;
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
    s1_addr <= head_addr;
    s1_pl <= head_pl;
    s1_hash <= head_hash;
    s1_be <= head_be;
  end

  assign s1_queue = s1_valid && (s1_write || ((s1_fail || s1_null) && s1_beats != 2'd0));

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
  assign cq_enq_addr = s1_mmio ? {16'd0, s1_addr[31:0] & mmio_addr_mask} : s1_addr & mem_addr_mask;
  assign cq_enq_wait = s1_mmio || s1_match || hash_nonzero[s1_hash];
  assign cq_enq_wait_seq = drain_count;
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

  for (genvar i = 0; i < LINES; i++) begin : g_landed
    assign line_landed[i] = landed_valid && landed_line == 6'(i);
  end

  // invariants
  drain_with_pending_writes : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_valid && !pending_zero[dr_rd_line]));

  free_with_pending_writes : assert property (@(posedge clk) disable iff (!reset_n)
    !(line_done && !pending_zero[issue_line]));

  two_byte_valid_readers : assert property (@(posedge clk) disable iff (!reset_n)
    !(dr_rd_byte_valid && s1_write && !s1_allocate));

  drain_fifo_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(close_push && drain_full));

  close_of_line_not_open : assert property (@(posedge clk) disable iff (!reset_n)
    (line_closing & ~line_open & ~line_allocate) == '0);

  answer_without_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(b_done && b_count_held == 8'd0));

  desc_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(s1_queue && desc_count == 4'(DESC_DEPTH)));

  data_for_mmio_write : assert property (@(posedge clk) disable iff (!reset_n)
    !(s1_valid && s1_mmio && s1_mmio_write && (!dat_head_valid || desc_count != 4'd0)));

endmodule
