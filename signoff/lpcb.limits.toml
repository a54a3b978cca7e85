# lpcb bridge, the specification's limits
kind = "block"
kit = "asap7"

# about 48,000 placed cells planned; twice that as the ceiling
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Register files: the specification budgets 1.5 mW for each 64x64 and 2.5 mW
# for each 128x64. Their Liberty views draw more than that at the workload:
# 1.345 pJ on each edge of each of the two clock pins, about 4.6 mW at 850 MHz
# for either size while both clocks run every cycle. [power.macro_mw] is added
# on top of the Liberty power and must be above zero where it is given, so the
# table is left out and sign-off takes each register file at its own Liberty
# power. Gating the register-file clocks would take that power below the
# budget, and a [power.macro_mw] table would then carry the rest.

[timing]
max_delay_ns = 1.176

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# port budgets
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["axi_*", "axil_*"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency
[[goal]]
figure = "bench_write_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_read_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_command_latency_cycles"
max = 8

# outline frozen with the RTL: 181.44 um square box with a 90.72 um notch, 52% of the L
[[goal]]
figure = "die_area_um2"
max = 32920.5
