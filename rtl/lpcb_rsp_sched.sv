module lpcb_rsp_sched (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         rd_done_valid,
  input  logic [5:0]   rd_done_tag,
  input  logic [1:0]   rd_done_beats,
  input  logic         rd_done_error,
  input  logic         mmio_done_valid,
  input  logic [5:0]   mmio_done_tag,
  input  logic [1:0]   mmio_done_beats,
  input  logic         mmio_done_error,
  input  logic         wr_rsp_valid,
  input  logic [5:0]   wr_rsp_tag,
  input  logic         fail_rsp_valid,
  input  logic [5:0]   fail_rsp_tag,

  output logic         ctx_rd_en,
  output logic [5:0]   ctx_rd_tag,
  input  logic [15:0]  ctx_rd_capptag,
  input  logic [2:0]   ctx_rd_kind,
  input  logic [3:0]   ctx_rd_fail_code,
  input  logic [47:0]  ctx_rd_addr,

  output logic         buf_rd_en,
  output logic [6:0]   buf_rd_row,
  input  logic [255:0] buf_rd_data,

  input  logic [6:0]   eg_rsp_credits,
  input  logic [7:0]   eg_rdat_credits,
  output logic         eg_rsp_take,
  output logic         eg_rdat_take,

  output logic         tag_release,
  output logic [5:0]   tag_release_tag,

  output logic         tl_rsp_valid,
  output logic [63:0]  tl_rsp_flit,
  output logic         tl_rdat_valid,
  output logic [255:0] tl_rdat_flit,

  output logic         evt_error_addr_valid,
  output logic [47:0]  evt_error_addr
);

  localparam logic [7:0] OPCODE_RD_RESPONSE = 8'h01;
  localparam logic [7:0] OPCODE_RD_FAIL = 8'h02;
  localparam logic [7:0] OPCODE_WR_RESPONSE = 8'h04;
  localparam logic [7:0] OPCODE_WR_FAIL = 8'h05;
  localparam logic [3:0] CODE_AXI_ERROR = 4'h8;

  // ready events, {error, beats, tag}
  logic [3:0] event_valid;
  logic [8:0] event_entry [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 4'd0;
    end else begin
      event_valid <= {fail_rsp_valid, wr_rsp_valid, mmio_done_valid, rd_done_valid};
    end
  end

  always_ff @(posedge clk) begin
    event_entry[0] <= {rd_done_error, rd_done_beats, rd_done_tag};
    event_entry[1] <= {mmio_done_error, mmio_done_beats, mmio_done_tag};
    event_entry[2] <= {3'd0, wr_rsp_tag};
    event_entry[3] <= {3'd0, fail_rsp_tag};
  end

  // rank of each event among this cycle's events
  logic [1:0] event_rank [4];
  logic [2:0] event_total;

  always_comb begin
    event_total = 3'd0;
    for (int j = 0; j < 4; j++) begin
      event_rank[j] = event_total[1:0];
      event_total = event_total + {2'd0, event_valid[j]};
    end
  end

  // ready queue in four banks of 16, so that up to four events a cycle land in
  // different banks; a tag is queued at most once, so 64 entries cannot overflow
  logic [6:0] queue_wr_ptr;
  logic [6:0] queue_rd_ptr;
  logic [8:0] queue_store [4][16];
  logic       bank_write [4];
  logic [3:0] bank_row [4];
  logic [8:0] bank_entry [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] slot;

      slot = 2'(b) - queue_wr_ptr[1:0];
      bank_write[b] = {1'b0, slot} < event_total;
      bank_row[b] = queue_wr_ptr[5:2] + {3'd0, 2'(b) < queue_wr_ptr[1:0]};
      bank_entry[b] = 9'd0;
      for (int j = 0; j < 4; j++) begin
        if (event_valid[j] && event_rank[j] == slot) begin
          bank_entry[b] = bank_entry[b] | event_entry[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_write[b]) begin
        queue_store[b][bank_row[b]] <= bank_entry[b];
      end
    end
  end

  // head of the ready queue
  logic       head_valid;
  logic [8:0] head_entry;
  logic       head_load;
  logic       pop;
  logic       queued;

  assign queued = queue_wr_ptr != queue_rd_ptr;
  assign head_load = queued && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_wr_ptr <= 7'd0;
      queue_rd_ptr <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      queue_wr_ptr <= queue_wr_ptr + {4'd0, event_total};
      queue_rd_ptr <= queue_rd_ptr + {6'd0, head_load};
      head_valid <= head_load || (head_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= queue_store[queue_rd_ptr[1:0]][queue_rd_ptr[5:2]];
    end
  end

  // the credit counters see a take one cycle late, so the take in flight is
  // subtracted; while a second beat is read only a response without data may go
  logic [5:0] head_tag;
  logic [1:0] head_beats;
  logic       head_error;
  logic       second_beat;
  logic [2:0] rdat_needed;
  logic       rsp_credit_ok;
  logic       rdat_credit_ok;
  logic       s1_valid;
  logic [5:0] s1_tag;
  logic [1:0] s1_beats;
  logic       s1_error;

  assign head_tag = head_entry[5:0];
  assign head_beats = head_entry[7:6];
  assign head_error = head_entry[8];
  assign second_beat = s1_valid && s1_beats == 2'd2;
  assign rdat_needed = {1'b0, head_beats} + {2'd0, eg_rdat_take};
  assign rsp_credit_ok = eg_rsp_credits > {6'd0, eg_rsp_take};
  assign rdat_credit_ok = head_beats == 2'd0 || (!second_beat && eg_rdat_credits >= {5'd0, rdat_needed});
  assign pop = head_valid && rsp_credit_ok && rdat_credit_ok;

  // context and data reads
  assign ctx_rd_en = pop;
  assign ctx_rd_tag = head_tag;
  assign buf_rd_en = second_beat || (pop && head_beats != 2'd0);
  assign buf_rd_row = second_beat ? {s1_tag, 1'b1} : {head_tag, 1'b0};

  logic       s2_valid;
  logic [5:0] s2_tag;
  logic       data_arriving;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      data_arriving <= 1'b0;
      eg_rsp_take <= 1'b0;
      eg_rdat_take <= 1'b0;
      tag_release <= 1'b0;
    end else begin
      s1_valid <= pop;
      s2_valid <= s1_valid;
      data_arriving <= buf_rd_en;
      eg_rsp_take <= pop;
      eg_rdat_take <= buf_rd_en;
      tag_release <= s2_valid;
    end
  end

  // the tag is released in the cycle its last beat is on the pins
  always_ff @(posedge clk) begin
    s1_tag <= head_tag;
    s1_beats <= head_beats;
    s1_error <= head_error;
    s2_tag <= s1_tag;
    tag_release_tag <= s2_tag;
  end

  // response flit
  logic       kind_write;
  logic       kind_failed;
  logic       failed;
  logic [7:0] opcode;
  logic [3:0] code;

  assign kind_write = ctx_rd_kind == 3'd2 || ctx_rd_kind == 3'd4 || ctx_rd_kind == 3'd6;
  assign kind_failed = ctx_rd_kind == 3'd5 || ctx_rd_kind == 3'd6 || ctx_rd_kind == 3'd7;
  assign failed = s1_error || kind_failed;
  assign opcode = kind_write ? (failed ? OPCODE_WR_FAIL : OPCODE_WR_RESPONSE) : (failed ? OPCODE_RD_FAIL : OPCODE_RD_RESPONSE);
  assign code = s1_error ? CODE_AXI_ERROR : (kind_failed ? ctx_rd_fail_code : 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tl_rsp_valid <= 1'b0;
      tl_rdat_valid <= 1'b0;
    end else begin
      tl_rsp_valid <= s1_valid;
      tl_rdat_valid <= data_arriving;
    end
  end

  logic rsp_clk;
  logic rdat_clk;

  lpcb_clock_gate u_rsp_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(test_enable),
    .gated_clk  (rsp_clk)
  );

  lpcb_clock_gate u_rdat_gate (
    .clk        (clk),
    .enable     (data_arriving),
    .test_enable(test_enable),
    .gated_clk  (rdat_clk)
  );

  always_ff @(posedge rsp_clk) begin
    tl_rsp_flit <= {34'd0, code, s1_beats, ctx_rd_capptag, opcode};
  end

  always_ff @(posedge rdat_clk) begin
    tl_rdat_flit <= buf_rd_data;
  end

  // address of a response with code 0x8
  logic error_response;
  logic error_addr_clk;

  assign error_response = s1_valid && s1_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_error_addr_valid <= 1'b0;
    end else begin
      evt_error_addr_valid <= error_response;
    end
  end

  lpcb_clock_gate u_error_addr_gate (
    .clk        (clk),
    .enable     (error_response),
    .test_enable(test_enable),
    .gated_clk  (error_addr_clk)
  );

  always_ff @(posedge error_addr_clk) begin
    evt_error_addr <= ctx_rd_addr;
  end

endmodule
