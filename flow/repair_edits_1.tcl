# port registers of the AXI valid and response channels
# Leaf 38 hung 64 um off its level-4 net at the west edge, so its 14 port
# registers were clocked 99 ps after the mean of the port registers at SS
# (signoff-2). Its input goes to the level-4 net of the west column.
move_clock_pin {clkbuf_leaf_38_clk_regs/A} {clknet_4_6_0_clk_regs} {clknet_4_1_0_clk_regs}

# clock pins far from their drivers
# Each was over the 60 ps clock slew limit at TT in signoff-2, at the far end
# of a net from a level-1 or level-4 buffer, or of a gated leaf net whose
# registers were placed 35 um from the rest.
move_clock_pin {u_line_buffer.g_data[1].u_ram.wr_data[26]$_DFF_P_/CLK} \
    {clknet_1_1__leaf_u_line_buffer.stage_clk} {clknet_leaf_12_u_line_buffer.stage_clk}
buffer_clock_pins {{u_ingress.cmd_rd_ptr[2]$_SDFFE_PN0P_/CLK}} BUFx4_ASAP7_75t_L clkbuf_edit_0
buffer_clock_pins {{u_merge.g_line[21].addr[10]$_DFF_P_/CLK} {u_merge.g_line[21].addr[11]$_DFF_P_/CLK}} \
    BUFx4_ASAP7_75t_L clkbuf_edit_1
buffer_clock_pins {{u_merge.g_line[20].addr[11]$_DFF_P_/CLK}} BUFx4_ASAP7_75t_L clkbuf_edit_2
