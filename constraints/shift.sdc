# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# shift mode selects the scan inputs, opens every clock gate and takes the
# resets straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every port at 30% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

set clk_inputs [get_ports -filter "direction == input" {tl_* axi_* axil_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_en test_mode}]
set clk_outputs [get_ports -filter "direction == output" {tl_* axi_* axil_* scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set hclk_inputs [get_ports -filter "direction == input" {ahb_* scan_in[15]}]
set hclk_outputs [get_ports -filter "direction == output" {ahb_* scan_out[15]}]

set_input_delay {*}$on_clk -max 3000 $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max 3000 $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs
set_input_delay {*}$on_hclk -max 3000 $hclk_inputs
set_input_delay {*}$on_hclk -min 0 $hclk_inputs
set_output_delay {*}$on_hclk -max 3000 $hclk_outputs
set_output_delay {*}$on_hclk -min 0 $hclk_outputs

# resets
# with test_mode high the resets reach every register straight from their pins
# and are asserted asynchronously by the tester; one clk period bounds their wires,
# and hold has no meaning there
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# clock domain crossings
# no chain crosses between the domains, and the functional crossings keep the
# bound of functional mode, one clk period, with hold between unrelated clocks void
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
