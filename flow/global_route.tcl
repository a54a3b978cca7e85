source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set_flow_dont_use

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $out_dir/global_route.log [list global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose]
write_guides $out_dir/route.guide
estimate_parasitics -global_routing
report_corners $out_dir/route.rpt

# repair on the routed estimate, then reroute only what moved
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_hold_leftovers $hold_leftover_cell $hold_leftover_rounds hold_route
unset_dont_use [get_lib_cells {*/BUF* */HB*}]
set_flow_dont_use
detailed_placement
tee -file $out_dir/global_route_repair.log [list global_route -end_incremental \
    -congestion_report_file $out_dir/congestion_repair.rpt -allow_congestion -verbose]

# checks
check_constraints $out_dir/unconstrained.log
check_macros
global_connect
check_supplies $out_dir/supply
write_db $out_dir/lpcb.odb
estimate_parasitics -global_routing
report_corners $out_dir/corners.rpt
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt

foreach log {global_route global_route_repair} {
    set overflow [route_overflow $out_dir/$log.log]
    puts "global route: $overflow overflow in $log"
}
if {$overflow} { stage_fail "global routing left $overflow overflow, see $out_dir/congestion_repair.rpt" }

# picture last, since a command after save_image failed with STA-0564 in this release
save_image -width 900 -display_option {Nets/Power false} $out_dir/layout.png
