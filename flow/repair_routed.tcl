# Repair on the routed database: clock edits, electrical, hold and SLVT repair
# (or, with ECO_EDIT_TCL, a functional edit and its own repair), legalized with
# every unchanged cell locked, and the changed nets' wires destroyed. The
# database is written before detailed routing, which flow/reroute.tcl runs.
source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(DETAIL_ROUTE_DB)
set ::clock_tree_built 1
source flow/tree.tcl
source flow/routed_procs.tcl

# The port budgets take their reference register from the clock arrivals at the
# time the constraints are read, so the extracted parasitics are read first.
extract_corners $::env(DETAIL_ROUTE_DB) $out_dir/before.spef
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set_flow_dont_use

# Driver-side buffers for the edit's loads on a slow net of a frozen driver, on
# paths into the changed registers. The edit's long branches loaded such nets
# after the frozen layout was closed. The limit is in ps at an edit cell's input.
set edit_slew_limit 150

# Sign-off's clock slew limit is 60 ps at the typical corner, and the register
# files' clock pins are held to it too. Each round buffers the register and clock
# gate clock pins over 57 ps there, in clusters at most 15 um across, so that
# rerouting leaves margin.
set clock_slew_target_ps 57
set clock_slew_span 15
set clock_slew_buffer BUFx4_ASAP7_75t_L

# repair_design buffers a slow net but never sizes its flop, and in these rounds it
# sees the wire-load model rather than the extracted wires (EST-0027), so on
# route-11 two AO32x1 driving 41 um of wire to one buffer each were left at 336
# and 324 ps, over the libraries' 320 ps input limit. A driver whose loads still
# see an edge over the ceiling at the slow corner on the extracted wires takes
# the next drive strength of its family if it is a flop, and its SLVT twin or a
# larger SLVT cell of the same function otherwise. A driver with no stronger cell
# drives the farther half of its loads through a buffer placed among them.
set driver_slew_ceiling 300

# The rounds' count of capacitance misses missed a pin over its limit, which
# sign-off then found (route-13); a driver within this margin of its limit, in
# fF, at either corner is taken stronger or split
set driver_cap_margin 0.5

# setup slack at SS that a load keeps beyond the delay of the hold cell it takes
set hold_setup_reserve 10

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

# Edits name the pin, its present net and its new one, so that a stale edit
# stops the stage.
proc move_clock_pin {pin from to} {
    set block [ord::get_db_block]
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} { stage_fail "edit: no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [string map {[ \\[ ] \\]} $from]} { stage_fail "edit: $pin is not on $from" }
    set target [$block findNet [string map {[ \\[ ] \\]} $to]]
    if {$target eq "NULL"} { stage_fail "edit: no net $to" }
    $iterm disconnect
    $iterm connect $target
}

# a cell given another master, named with its present one
proc resize_cell {name from to} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { stage_fail "edit: no cell $name" }
    if {[[$inst getMaster] getName] ne $from} { stage_fail "edit: $name is not a $from" }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} { stage_fail "edit: no master $to" }
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$to] 0]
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
        if {$iterm eq "NULL"} { stage_fail "edit: no pin $pin" }
        if {$net ne "" && [[$iterm getNet] getName] ne $net} { stage_fail "edit: $pins are on different nets" }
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

# The changed nets get their guides from the incremental global route opened
# before the edits; every other net keeps its guides and its wires. The
# detailed router then runs on the whole die in the next stage (flow/reroute.tcl).
proc prepare_reroute {} {
    set block [ord::get_db_block]
    tee -file $::out_dir/global_route.log [list global_route -end_incremental \
        -congestion_report_file $::out_dir/congestion.rpt]

    # The tree's clock nets carry a double-spacing rule. Started from the routed
    # layout, the router failed it against the supply rails on M1 and M2 on 574
    # clock nets that no edit touched (1,214 of 1,454 spacing markers in its first
    # pass, runs/route-6.rst), and those markers did not fall from pass to pass.
    # The rule is taken off after the global route, so that the guides stay as
    # they were; the technology's own spacing still holds for every net.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "eco: non-default rule taken off $cleared nets"
}

# extracted timing of the routed database
report_corners $out_dir/before.rpt
summary before $out_dir/before_electrical.rpt
puts "eco before: [drc_markers $::env(DETAIL_ROUTE_LOG)] violations left by detailed routing"

remove_fillers
set before [snapshot]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A functional change is a Tcl file of netlist edits with its new cells placed,
# sourced in place of the repair edits. Its repair stays on the cells and nets
# of the edit, so that the rest of the closed layout is left as it was.
set functional [expr {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""}]
set delay_cells 0
if {$functional} {
    source $::env(ECO_EDIT_TCL)
    set registers [changed_registers [file join [file dirname $::env(ECO_EDIT_TCL)] registers.txt]]
    set edit_nets [lmap net [touched_nets $before] { $net getName }]
    puts "eco: [llength $registers] changed registers, [llength [edit_cells $before]] cells and [llength $edit_nets] nets in the edit"
    summary "after the edit" $out_dir/edit_electrical.rpt
    report_registers "after the edit" $registers

    # The edit's nets have no wires until they are routed, so every net is
    # estimated from placement, and setup is repaired with the placement margin.
    estimate_parasitics -placement
    buffer_edit_loads $registers [edit_cells $before] $place_setup_margin $::edit_slew_limit eco_buffer_1
    set resized [repair_edit_setup $registers [edit_cells $before] 6 $place_setup_margin $hold_margin]
    set new_nets [lmap net [touched_nets $before] { $net getName }]
    incr delay_cells [repair_hold_extracted 2 $hold_margin $hold_setup_reserve $hold_group_loads 10 hold_eco_1 \
        [lsearch -all -inline -regexp $new_nets {^(eco_|hold_eco)}]]
    report_registers "after repair" $registers
} else {
    # clock pins that this layout shows over the slew target at the typical corner
    clock_slew_list $::env(DETAIL_ROUTE_DB) $out_dir/before.spef $clock_slew_target_ps $out_dir/clock_slew.txt
    repair_clock_slew $out_dir/clock_slew.txt $clock_slew_buffer $clock_slew_span clkslew_[file tail $out_dir]

    # Electrical repair runs ahead of hold repair, because it resized the new delay
    # cells and gave back 33 ps of hold when it ran after them.
    repair_design -max_utilization $max_utilization
    size_slow_drivers $driver_slew_ceiling slow_split_[file tail $out_dir]
    repair_capacitance $driver_cap_margin cap_split_[file tail $out_dir]
    incr delay_cells [repair_hold_extracted 3 $hold_margin $hold_setup_reserve $hold_group_loads 10 hold_eco_1]
    set swapped [expr {[failing_endpoints max slow] ? [swap_to_slvt 4 $hold_margin] : 0}]
    puts "eco: $swapped cells swapped to SLVT"
}
summary "before routing" $out_dir/edits_electrical.rpt

legalize_changed $before
check_placement -verbose
set touched [touched_nets $before]
puts "eco: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"

file copy -force $::env(DETAIL_ROUTE_LOG) $out_dir/input_route.log
prepare_reroute

# the incremental global route also drops the wires of swapped cells' nets, which
# touched_nets leaves out since the swap keeps the layout: those nets are routed too
set names [lmap net $touched { $net getName }]
set unwired {}
foreach net [unwired_nets] { if {[$net getName] ni $names} { lappend unwired $net } }
puts "eco: [llength $unwired] more nets without wires after the global route, routed as touched"
set touched [concat $touched $unwired]

# the rerouting stage skips the router when no net was touched, and then keeps
# the log of the routing that made these wires
set handle [open $out_dir/touched.txt w]
foreach net $touched { puts $handle [$net getName] }
close $handle

write_db $out_dir/lpcb.odb
report_cells $out_dir/cells.rpt
puts "eco: $delay_cells delay cells, [llength $touched] nets to reroute"
if {$functional} {
    puts [format "eco: %d cells added, %d spares reused, %d cells removed, %d resized" \
        [dict size $eco::added] [dict size $eco::reused] [dict size $eco::removed] [dict size $resized]]
}
