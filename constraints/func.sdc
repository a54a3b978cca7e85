# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# functional mode holds the test pins low; the flow's own constraints set
# lpcb_test_pins_free to leave them free, so that shift paths are repaired too
if {![info exists ::lpcb_test_pins_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation, and more on the macros, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]
# the flow's constraints load both corners in one session and count from the
# register that sign-off picks at the slow corner (constraints/flow.sdc)
if {[info commands ::lpcb_slow_reference] ne ""} {
    set on_clk [::lpcb_slow_reference clk]
    set on_hclk [::lpcb_slow_reference hclk]
}

# transaction layer
set tl_inputs [get_ports -filter "direction == input" tl_*]
set tl_outputs [get_ports -filter "direction == output" tl_*]
set_input_delay {*}$on_clk -max 470 $tl_inputs
set_input_delay {*}$on_clk -min 0 $tl_inputs
set_output_delay {*}$on_clk -max 470 $tl_outputs
set_output_delay {*}$on_clk -min 0 $tl_outputs

# axi4 and axi4-lite
set axi_inputs [get_ports -filter "direction == input" {axi_* axil_*}]
set axi_outputs [get_ports -filter "direction == output" {axi_* axil_*}]
set_input_delay {*}$on_clk -max 645 $axi_inputs
set_input_delay {*}$on_clk -min 0 $axi_inputs
set_output_delay {*}$on_clk -max 645 $axi_outputs
set_output_delay {*}$on_clk -min 0 $axi_outputs

# ahb-lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$on_hclk -max 1100 $ahb_inputs
set_input_delay {*}$on_hclk -min 0 $ahb_inputs
set_output_delay {*}$on_hclk -max 1100 $ahb_outputs
set_output_delay {*}$on_hclk -min 0 $ahb_outputs

# scan and test pins, 30% of the period of their clock
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$on_clk -max 353 $clk_scan_inputs
set_input_delay {*}$on_clk -min 0 $clk_scan_inputs
set_output_delay {*}$on_clk -max 353 $clk_scan_outputs
set_output_delay {*}$on_clk -min 0 $clk_scan_outputs
set_input_delay {*}$on_hclk -max 750 [get_ports {scan_in[15]}]
set_input_delay {*}$on_hclk -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$on_hclk -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$on_hclk -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$on_clk -max 353 $test_inputs
set_input_delay {*}$on_clk -min 0 $test_inputs

# resets
# rst_n and hrst_n are asserted asynchronously and released through two-stage
# synchronizers; one clk period bounds their wires, and hold has no meaning there
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# clock domain crossings
# the register handshake crosses between clk and hclk through synchronizers, with its
# address and data held while the request is pending; one clk period keeps the bits of
# a held word settling together, and hold between unrelated clocks has no meaning
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
