# The second half of the placement stage (flow/place.tcl): mirroring on the
# legalized database read afresh, then the stage's checks and its database.
source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(MIRROR_DB)
read_constraints constraints/flow.sdc $out_dir/constraints_mirror.log
set_parasitic_model
set_flow_dont_use

optimize_mirroring
tee -file $out_dir/placement.rpt -quiet { check_placement -verbose }

# checks
check_constraints $out_dir/unconstrained.log
check_macros
global_connect
check_supplies $out_dir/supply
estimate_parasitics -placement
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt
write_db $out_dir/lpcb.odb
