# port registers of the AXI valid and response channels
# Leaf 38 hung 64 um off its level-4 net at the west edge, so its 14 port
# registers were clocked 99 ps after the mean of the port registers at SS
# (signoff-2). Its input goes to the level-4 net of the west column.
move_clock_pin {clkbuf_leaf_38_clk_regs/A} {clknet_4_6_0_clk_regs} {clknet_4_1_0_clk_regs}

# Clock pins far from their drivers, over the 60 ps clock slew limit at TT in
# signoff-2, were named here for that layout. Every round now reads its own
# layout's clock pins at the typical corner instead (flow/clock_slew.tcl and
# repair_clock_slew in flow/routed_procs.tcl).
