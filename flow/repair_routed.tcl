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
source flow/routed_procs.tcl

# Driver-side buffers for the edit's loads on a slow net of a frozen driver, on
# paths into the changed registers. The edit's long branches loaded such nets
# after the frozen layout was closed. The limit is in ps at an edit cell's input.
set edit_slew_limit 150

proc buffer_edit_loads {registers cells margin slew_limit prefix} {
    set block [ord::get_db_block]
    set nets {}
    foreach path [register_paths $registers max slow $margin 100] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $slew_limit} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
            if {$driver eq "" || [get_full_name [get_cells -of_objects $driver]] in $cells} continue
            dict set nets [get_full_name $net] [get_full_name $driver]
        }
    }
    set count 0
    dict for {net driver} $nets {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            if {[get_full_name [get_cells -of_objects $pin]] in $cells} { lappend loads $pin }
        }
        if {![llength $loads]} continue
        lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
        set scale [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -load_pins $loads \
            -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    puts "eco: $count buffers ahead of the edit's loads on slow frozen nets"
    return $count
}

# Clock edits name the pin, its present net and its new one, so that a stale
# edit stops the stage.
proc move_clock_pin {pin from to} {
    set block [ord::get_db_block]
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} { stage_fail "clock edit: no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [string map {[ \\[ ] \\]} $from]} { stage_fail "clock edit: $pin is not on $from" }
    set target [$block findNet [string map {[ \\[ ] \\]} $to]]
    if {$target eq "NULL"} { stage_fail "clock edit: no net $to" }
    $iterm disconnect
    $iterm connect $target
}

# one buffer beside a group of clock pins, on their present net
proc buffer_clock_pins {pins cell name} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set net ""
    set xs {}
    set ys {}
    foreach pin $pins {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
        if {$iterm eq "NULL"} { stage_fail "clock edit: no pin $pin" }
        if {$net ne "" && [[$iterm getNet] getName] ne $net} { stage_fail "clock edit: $pins are on different nets" }
        set net [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set location [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($scale)}] \
        [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($scale)}]]
    set loads [lmap pin $pins { sta::find_pin $pin }]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net
}

# Guides of the changed nets come from the incremental global route opened
# before the edits. The detailed router then starts from the routed layout and
# works on the whole die. A pin that it finds no access to (DRT-1231) has its
# net's wire destroyed, and the router runs again.
proc reroute_die {round_dir attempts} {
    set block [ord::get_db_block]
    tee -file $round_dir/global_route.log [list global_route -end_incremental \
        -congestion_report_file $round_dir/congestion.rpt]
    set log $round_dir/detailed_route.log
    for {set attempt 0} {$attempt < $attempts} {incr attempt} {
        if {![catch {tee -file $log [list detailed_route -output_drc $round_dir/drc.rpt -save_guide_updates -verbose 1]} message]} {
            set markers [drc_markers $log]
            if {$markers} { stage_fail "detailed routing left $markers violations, see $round_dir/drc.rpt" }
            return
        }
        set handle [open $log]
        set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} [read $handle]] { set pin }]
        close $handle
        if {![llength $pins]} { stage_fail "detailed routing stopped: $message" }
        set released 0
        foreach pin [lsort -unique $pins] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { incr released [destroy_wires [list [$iterm getNet]]] }
        }
        puts "eco: DRT-1231 on [llength $pins] pins, $released wires destroyed"
        file rename -force $log $log.$attempt
    }
    stage_fail "detailed routing stopped with DRT-1231 in $attempts attempts"
}

# every failing endpoint, for the decision to run another round
proc open_misses {} {
    set count 0
    foreach corner {slow fast} {
        incr count [failing_endpoints max $corner]
        incr count [failing_endpoints min $corner]
        set misses [electrical_misses $corner [file join $::out_dir misses_$corner.rpt]]
        incr count [expr {[dict get $misses slew] + [dict get $misses capacitance]}]
    }
    return $count
}

# extracted timing of the routed database
extract_corners $::env(DETAIL_ROUTE_DB) $out_dir/before.spef
report_corners $out_dir/before.rpt
summary before $out_dir/before_electrical.rpt
puts "eco before: [drc_markers $::env(DETAIL_ROUTE_LOG)] violations left by detailed routing"

remove_fillers
set before [snapshot]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A functional change is a Tcl file of netlist edits with its new cells placed,
# sourced in place of the repair edits. Its repair stays on the cells and nets
# of the edit, so that the rest of the closed layout is left as it was.
set functional [expr {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set resized {}
set delay_cells 0
set rerouted 0
for {set round 1} {$round <= $rounds} {incr round} {
    set round_dir $out_dir/round$round
    file mkdir $round_dir
    set start [snapshot]
    global_route -start_incremental

    if {$functional} {
        if {$round == 1} {
            source $::env(ECO_EDIT_TCL)
            set registers [changed_registers [file join [file dirname $::env(ECO_EDIT_TCL)] registers.txt]]
            set edit_nets [lmap net [touched_nets $before] { $net getName }]
            puts "eco: [llength $registers] changed registers, [llength [edit_cells $before]] cells and [llength $edit_nets] nets in the edit"
            summary "after the edit" $round_dir/edit_electrical.rpt
            report_registers "after the edit" $registers

            # The edit's nets have no wires until this round is routed, so every net
            # is estimated from placement, and setup is repaired with the placement margin.
            estimate_parasitics -placement
            set margin $place_setup_margin
        } else {
            set margin 0
        }
        buffer_edit_loads $registers [edit_cells $before] $margin $::edit_slew_limit eco_buffer_$round
        set resized [dict merge $resized [repair_edit_setup $registers [edit_cells $before] 6 $margin $hold_margin]]
        set new_nets [lmap net [touched_nets $before] { $net getName }]
        incr delay_cells [repair_hold_extracted 2 $hold_margin 20 $hold_group_loads 10 hold_eco_$round \
            [lsearch -all -inline -regexp $new_nets {^(eco_|hold_eco)}]]
        report_registers "round $round after repair" $registers
    } else {
        if {$round == 1} { source flow/clock_edits.tcl }

        # Electrical repair runs ahead of hold repair, because it resized the new delay
        # cells and gave back 33 ps of hold when it ran after them.
        repair_design -max_utilization $max_utilization
        incr delay_cells [repair_hold_extracted 3 $hold_margin 60 $hold_group_loads 10 hold_eco_$round]
        set swapped [expr {[failing_endpoints max slow] ? [swap_to_slvt 4 $hold_margin] : 0}]
        puts "eco: $swapped cells swapped to SLVT"
    }
    summary "round $round before routing" $round_dir/edits_electrical.rpt

    legalize_changed $start
    check_placement -verbose
    set touched [touched_nets $start]
    if {![llength $touched]} {
        global_route -end_incremental
        puts "eco round $round: nothing changed"
        break
    }
    puts "eco round $round: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"
    incr rerouted [llength $touched]
    reroute_die $round_dir 3

    write_db $round_dir/lpcb.odb
    extract_corners $round_dir/lpcb.odb $round_dir/after.spef
    report_corners $round_dir/after.rpt
    summary "after round $round" $round_dir/after_electrical.rpt
    if {$functional} { report_registers "after round $round" $registers }
    if {$round < $rounds && ![open_misses]} break
}

# fill after routing, since the fillers carry only the rails; SLVT cells need
# the SLVT fillers beside them
filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }]]
global_connect

# checks
tee -file $out_dir/antenna.rpt -quiet { check_antennas }
set handle [open $out_dir/antenna.rpt]
set antenna [regexp -all -inline {Found (\d+) (?:net|pin) violations} [read $handle]]
close $handle
if {[llength $antenna] != 4 || [lindex $antenna 1] || [lindex $antenna 3]} {
    stage_fail "antenna check is not clean, see $out_dir/antenna.rpt"
}
check_macros
check_supplies $out_dir/supply

write_db $out_dir/lpcb.odb
write_def $out_dir/lpcb.def
report_cells $out_dir/cells.rpt
report_timing_summary $out_dir/timing.rpt
puts "eco: $delay_cells delay cells, $rerouted nets rerouted"
if {$functional} {
    puts [format "eco: %d cells added, %d spares reused, %d cells removed, %d resized" \
        [dict size $eco::added] [dict size $eco::reused] [dict size $eco::removed] [dict size $resized]]
}
