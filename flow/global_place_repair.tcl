# the second session of the global placement stage: spares, scan chains, tie
# cells, port buffers and electrical repair on the global placement, legalized
source flow/lib.tcl
source flow/scan.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $out_dir/global.odb
read_constraints constraints/flow.sdc $out_dir/constraints_repair.log
set_parasitic_model
set_flow_dont_use

source flow/spares.tcl

# chains by location, then port buffers and electrical repair, legalized
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
stitch_scan_chains $clock_chains [expr {round($chain_band * $dbu)}]
# synthesis leaves one tie cell for each constant, and a tie cell driving loads
# across the die had 6 ns of slew on its net; each load gets its own, beside it
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout [lindex [get_lib_pins */$port] 0]
}
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# checks
check_constraints $out_dir/unconstrained.log
check_macros
global_connect
check_supplies $out_dir/supply
estimate_parasitics -placement
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt
write_db $out_dir/lpcb.odb
