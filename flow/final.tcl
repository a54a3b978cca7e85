source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(DETAIL_ROUTE_DB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_flow_dont_use

# database, layout and netlist before extraction, which drops the router's patches
write_db $out_dir/lpcb.odb
write_def $out_dir/lpcb.def
write_verilog $out_dir/lpcb.v
write_verilog -include_pwr_gnd $out_dir/lpcb_power.v

# extracted timing, the parasitics read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/lpcb.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/lpcb.spef }
report_corners $out_dir/corners.rpt
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt
tee -file $out_dir/electrical.rpt -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
