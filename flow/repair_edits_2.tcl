# second round, on the routed layout of the first
# After the first round, leaf 38 hangs on clknet_4_1_0_clk_regs, whose BUFx12
# then drove 46.1 fF at 58.3 ps of slew and 59.4 ps of delay at SS. Its 13
# leaves came late: the AXI port registers of leaf 38 stood 60.1 ps after the
# mean of the port registers at SS, against 58.8, and the input-port hold
# misses at FF (axi_rdata and axil_rdata into leaf 20's registers) and the
# worst hold path (into u_axi_master.u_ar.skid_valid) capture on its leaves.
resize_cell {clkbuf_4_1_0_clk_regs} {BUFx12_ASAP7_75t_L} {BUFx24_ASAP7_75t_L}
