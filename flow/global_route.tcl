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

# hold misses on the routed estimate, each net's failing loads put behind one
# delay cell for a round, with the routes of the new nets estimated once a round.
# repair_timing -hold routes every new net on its own, about a minute each here.
proc repair_hold_routed {rounds margin setup_floor} {
    set inserted 0
    set skipped 0
    for {set round 0} {$round < $rounds} {incr round} {
        # path objects die at the next timing query, so names and slacks are copied first
        set failing {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max $margin] {
                set name [get_full_name [$path pin]]
                set needed [expr {$margin - [sta::time_sta_ui [$path slack]]}]
                if {![dict exists $failing $name] || [dict get $failing $name] < $needed} { dict set failing $name $needed }
            }
        }
        set loads {}
        dict for {name needed} $failing {
            set pin [get_pins $name]
            if {[get_property $pin slack_max] < $setup_floor} { incr skipped; continue }
            set net [get_full_name [get_nets -of_objects $pin]]
            if {[dict exists $loads $net]} {
                lassign [dict get $loads $net] worst pins
                dict set loads $net [list [expr {max($worst, $needed)}] [concat $pins [list $name]]]
            } else {
                dict set loads $net [list $needed [list $name]]
            }
        }
        puts "hold round $round: [dict size $loads] nets"
        if {![dict size $loads]} break
        dict for {net entry} $loads {
            lassign $entry needed pins
            set cell [expr {$needed > 30 ? "HB4xp67_ASAP7_75t_L" : ($needed > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
            insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
                -buffer_name hold_route_$inserted -net_name hold_route_net_$inserted
            incr inserted
        }
        estimate_parasitics -global_routing
    }
    puts "hold: $inserted delay cells on the routed estimate, $skipped failing loads left for lack of setup slack"
}

# repair on the routed estimate, then route again
# repair runs outside incremental routing, which legalized after every move
# and took over 40 minutes for 50 hold cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
report_corners $out_dir/setup_repair.rpt
repair_hold_routed 4 $hold_margin 60
detailed_placement
tee -file $out_dir/global_route_repair.log [list global_route -congestion_iterations $congestion_iterations \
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
