source flow/lib.tcl
source flow/hold.tcl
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

# repair on the routed estimate, then route again
# repair runs outside incremental routing, which legalized after every move
# and took over 40 minutes for 50 hold cells
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin -max_utilization $max_utilization
report_corners $out_dir/setup_repair.rpt
# the routed estimate takes the earlier stages' margin. 10 ps more asked for delay
# cells on 9,145 nets after the tree of clock-tree-3, whose worst fast hold here was -17.1 ps
repair_hold_routed 4 $hold_margin 60 -global_routing hold_route
detailed_placement
tee -file $out_dir/global_route_repair.log [list global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out_dir/congestion_repair.rpt -allow_congestion -verbose]

# the nets that the repair changed were estimated from their placement, and the
# second route gave back about 100 ps of the repair (global-route-3); a second
# setup round on the new routes takes most of the rest
estimate_parasitics -global_routing
set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
puts [format "global route: setup %.1f ps after the second route" $worst]
if {$worst < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
    repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin -max_utilization $max_utilization
    report_corners $out_dir/setup_repair_2.rpt
    detailed_placement
    tee -file $out_dir/global_route_repair.log [list global_route -congestion_iterations $congestion_iterations \
        -congestion_report_file $out_dir/congestion_repair.rpt -allow_congestion -verbose]
}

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
