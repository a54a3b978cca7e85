source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(DETAIL_ROUTE_DB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set_flow_dont_use
set block [ord::get_db_block]

# extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

extract_corners $out_dir/before.spef
report_corners $out_dir/before.rpt

# failing endpoints at either corner
proc failing_endpoints {side} {
    set count 0
    foreach corner {slow fast} {
        incr count [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
    }
    return $count
}

# where each cell stands, to find what the repair touched
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# the repair legalizes after every few moves under incremental routing, so it
# runs only on a short list of misses; a long list goes back to the earlier stages
set eco_endpoint_limit 200
set setup_misses [failing_endpoints max]
set hold_misses [failing_endpoints min]
set markers [drc_markers $::env(DETAIL_ROUTE_LOG)]
puts "eco: $setup_misses setup and $hold_misses hold endpoints failing, $markers routing violations"
set repair [expr {$setup_misses + $hold_misses > 0 && $setup_misses + $hold_misses <= $eco_endpoint_limit}]
if {$setup_misses + $hold_misses > $eco_endpoint_limit} {
    puts "eco: more than $eco_endpoint_limit failing endpoints, no repair on the routed database"
}

if {$repair || $markers} {
    remove_fillers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set before [cell_states]
    if {$repair} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
        set_dont_use [get_lib_cells {*/BUF* */HB*}]
        unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
        repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
        unset_dont_use [get_lib_cells {*/BUF* */HB*}]
        set_flow_dont_use
        detailed_placement
    }

    # nets of every new, resized or moved cell lose their wires and are routed again
    set after [cell_states]
    set touched {}
    set changed 0
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    puts "eco: $changed cells changed or added, [dict size $touched] nets to route again"
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    tee -file $out_dir/global_route.log [list global_route -end_incremental -allow_congestion -verbose]
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    tee -file $out_dir/detailed_route.log [list detailed_route -output_drc $out_dir/drc.rpt -verbose 1]
    filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }]]
    global_connect
    set markers [drc_markers $out_dir/detailed_route.log]
}

# checks
tee -file $out_dir/antenna.rpt -quiet { check_antennas -report_violating_nets }
check_macros
check_supplies $out_dir/supply
write_db $out_dir/lpcb.odb
if {$repair || $markers} { extract_corners $out_dir/after.spef }
report_corners $out_dir/corners.rpt
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt
puts "eco route: $markers violations"
if {$markers} { stage_fail "routing left $markers violations, see $out_dir/drc.rpt" }
