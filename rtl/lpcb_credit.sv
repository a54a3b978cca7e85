module lpcb_credit (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       cmd_pop,
  input  logic       dat_pop,
  input  logic       cmd_arrive,
  input  logic       dat_arrive,
  output logic       cmd_link_credit,
  output logic       dat_link_credit,
  output logic       tl_cmd_credit,
  output logic       tl_dat_credit,

  input  logic       tl_rsp_credit,
  input  logic       tl_rdat_credit,
  input  logic       eg_rsp_take,
  input  logic       eg_rdat_take,
  output logic [6:0] eg_rsp_credits,
  output logic [7:0] eg_rdat_credits
);

  // start-up wait, longer than the skew between the two sides' reset release
  logic [3:0] wait_count;
  logic       wait_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= 4'd0;
      wait_done <= 1'b0;
    end else begin
      if (!wait_done) begin
        wait_count <= wait_count + 4'd1;
      end
      if (wait_count == 4'd14) begin
        wait_done <= 1'b1;
      end
    end
  end

  // initial credits, one per cycle, postponed in a cycle that returns a popped entry
  logic [3:0] cmd_initial;
  logic [3:0] dat_initial;
  logic       cmd_initial_send;
  logic       dat_initial_send;

  assign cmd_initial_send = wait_done && cmd_initial != 4'd0 && !cmd_pop;
  assign dat_initial_send = wait_done && dat_initial != 4'd0 && !dat_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_initial <= 4'd8;
      dat_initial <= 4'd8;
      tl_cmd_credit <= 1'b0;
      tl_dat_credit <= 1'b0;
    end else begin
      if (cmd_initial_send) begin
        cmd_initial <= cmd_initial - 4'd1;
      end
      if (dat_initial_send) begin
        dat_initial <= dat_initial - 4'd1;
      end
      tl_cmd_credit <= cmd_pop || cmd_initial_send;
      tl_dat_credit <= dat_pop || dat_initial_send;
    end
  end

  // credits held by the link, to find flits sent without one
  // a pulse on the pin in cycle t is counted at the end of t, and a flit
  // sent in cycle t is seen in the input register in t+1, so the link may
  // spend a credit in the cycle it receives it.
  logic [3:0] cmd_held;
  logic [3:0] dat_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_held <= 4'd0;
      dat_held <= 4'd0;
    end else begin
      cmd_held <= cmd_held + {3'd0, tl_cmd_credit} - {3'd0, cmd_arrive};
      dat_held <= dat_held + {3'd0, tl_dat_credit} - {3'd0, dat_arrive};
    end
  end

  assign cmd_link_credit = cmd_held != 4'd0;
  assign dat_link_credit = dat_held != 4'd0;

  // egress credits granted by the link
  logic rsp_grant;
  logic rdat_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_grant <= 1'b0;
      rdat_grant <= 1'b0;
      eg_rsp_credits <= 7'd0;
      eg_rdat_credits <= 8'd0;
    end else begin
      rsp_grant <= tl_rsp_credit;
      rdat_grant <= tl_rdat_credit;
      eg_rsp_credits <= eg_rsp_credits + {6'd0, rsp_grant} - {6'd0, eg_rsp_take};
      eg_rdat_credits <= eg_rdat_credits + {7'd0, rdat_grant} - {7'd0, eg_rdat_take};
    end
  end

  held_command_credits : assert property (@(posedge clk) disable iff (!reset_n)
    cmd_held <= 4'd8 && dat_held <= 4'd8);

  egress_take_without_credit : assert property (@(posedge clk) disable iff (!reset_n)
    !(eg_rsp_take && eg_rsp_credits == 7'd0) && !(eg_rdat_take && eg_rdat_credits == 8'd0));

  egress_credit_limit : assert property (@(posedge clk) disable iff (!reset_n)
    eg_rsp_credits <= 7'd64 && eg_rdat_credits <= 8'd128);

endmodule
