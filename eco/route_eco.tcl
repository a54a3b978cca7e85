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

# The changed nets are routed in scratch sessions that read the patched design
# as DEF and hold every other net as special wiring, and their new wires are
# copied back here. A session keeps the layout only on tiles near its nets,
# and the router's memory follows that area, so the nets are routed in groups
# of at most 1,250 kept tiles (about 9,000 um2). Each session sees
# the wires of the ones before.
proc net_box {net margin} {
    set boxes [concat [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    if {![llength $boxes]} { return "" }
    return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
}

# nets in bands of an eighth of the die, in serpentine order, cut into groups
# by the tiles that their sessions keep
proc route_groups {nets tile margin limit} {
    set die [[ord::get_db_block] getDieArea]
    set band [expr {[$die dy] / 8}]
    set keyed {}
    foreach net $nets {
        set box [net_box $net $margin]
        if {$box eq ""} continue
        lassign $box x0 y0 x1 y1
        set row [expr {(($y0 + $y1) / 2 - [$die yMin]) / $band}]
        set x [expr {($x0 + $x1) / 2}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $net $box]
    }
    set groups {}
    set nets {}
    array set tiles {}
    foreach item [lsort -command compare_keys $keyed] {
        lassign $item row x net box
        lassign [lmap value $box { expr {max(0, $value) / $tile} }] x0 y0 x1 y1
        set added {}
        for {set column $x0} {$column <= $x1} {incr column} {
            for {set row $y0} {$row <= $y1} {incr row} {
                if {![info exists tiles($column,$row)]} { lappend added $column,$row }
            }
        }
        if {[llength $nets] && [array size tiles] + [llength $added] > $limit} {
            lappend groups [group_window $nets $margin]
            set nets {}
            array unset tiles
            array set tiles {}
            for {set column $x0} {$column <= $x1} {incr column} {
                for {set row $y0} {$row <= $y1} {incr row} { lappend added $column,$row }
            }
        }
        foreach key $added { set tiles($key) 1 }
        lappend nets $net
    }
    if {[llength $nets]} { lappend groups [group_window $nets $margin] }
    return $groups
}

proc group_window {nets margin} {
    set die [[ord::get_db_block] getDieArea]
    set boxes [lmap net $nets { net_box $net $margin }]
    set window [list [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]])}] \
        [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]])}] \
        [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]])}] \
        [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]])}]]
    return [dict create window $window nets $nets]
}

proc compare_keys {a b} {
    foreach index {0 1} {
        set difference [expr {[lindex $a $index] - [lindex $b $index]}]
        if {$difference} { return [expr {$difference < 0 ? -1 : 1}] }
    }
    return 0
}

# Held wires are fixed, so a new cell or wire that cannot clear one leaves a
# violation that the router never removes. After its last iteration, every
# held net named in the violations is released into the group (its wire is
# destroyed here), and the group is routed again. A changed pin without an
# access point (DRT-1231) releases the net of that pin in the same way.
proc reroute {nets out_dir attempts} {
    set block [ord::get_db_block]
    set tile [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
    set routed 0
    set index 0
    foreach group [route_groups $nets $tile [expr {3 * $tile}] 1250] {
        set window [dict get $group window]
        set changed {}
        foreach net [dict get $group nets] { dict set changed [$net getName] $net }
        set route_dir $out_dir/route/$index
        incr index
        file mkdir $route_dir
        set ::env(ECO_ROUTE_DIR) $route_dir
        set ::env(ECO_ROUTE_DEF) $out_dir/route/patched.def
        set ::env(ECO_ROUTE_NETS) $route_dir/nets.txt
        set ::env(ECO_ROUTE_WINDOW) $window
        set markers -1
        for {set attempt 0} {$attempt < $attempts} {incr attempt} {
            write_def $out_dir/route/patched.def
            set handle [open $route_dir/nets.txt w]
            puts $handle [join [dict keys $changed] \n]
            close $handle

            set log $route_dir/log
            if {[catch {exec openroad -no_init -threads $::env(FLOW_THREADS) -exit eco/eco_route.tcl > $log 2>@1}]} {
                set handle [open $log]
                set names [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} [read $handle]] { set pin }]
                close $handle
                if {![llength $names]} {
                    puts [exec tail -20 $log]
                    stage_fail "changed nets not routed, see $log"
                }
                set released {}
                foreach pin $names {
                    set iterm [$block findITerm $pin]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
                }
                puts "eco: DRT-1231 on [llength $names] pins"
            } else {
                puts [exec grep -E {^eco route} $log]
                set markers [drc_markers $route_dir/detailed_route.log]
                if {!$markers} break
                set handle [open $route_dir/drc.rpt]
                set released [lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] { set name }]
                close $handle
            }
            set added 0
            foreach name [lsort -unique $released] {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} continue
                dict set changed $name $net
                destroy_wires [list $net]
                incr added
            }
            if {!$added} { stage_fail "window $window cannot be routed clean, see $route_dir" }
            puts "eco: $added held nets released into the group"
            file rename -force $log $log.$attempt
            if {[file exists $route_dir/drc.rpt]} { file rename -force $route_dir/drc.rpt $route_dir/drc.rpt.$attempt }
        }
        if {$markers} { stage_fail "window $window not routed clean in $attempts attempts, see $route_dir" }
        incr routed [load_wires $route_dir/wires.tcl]
    }
    return $routed
}

# Wires written by the scratch session as opcode lists are encoded again here.
# Names stand in for layers, vias, rules and pins, whose ids differ between
# the two sessions.
proc load_wires {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $file]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign $line name opcodes
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
        set start {}
        foreach opcode $opcodes {
            set arguments [lassign $opcode kind]
            if {$kind in {path junction rule}} {
                switch $kind {
                    path { set start [list [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1]] }
                    junction { set start [list [dict get $junctions [lindex $arguments 0]] [lindex $arguments 1]] }
                    rule {
                        set rule [$block findNonDefaultRule [lindex $arguments 0]]
                        lappend start [$rule getLayerRule [lindex $start 0]]
                    }
                }
                continue
            }
            if {[llength $start]} {
                $encoder newPath {*}$start
                set start {}
            }
            switch $kind {
                point {
                    lassign $arguments x y id
                    dict set junctions $id [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $arguments x y extension id
                    dict set junctions $id [$encoder addPoint $x $y $extension]
                }
                tech_via {
                    lassign $arguments via id
                    dict set junctions $id [$encoder addTechVia [$tech findVia $via]]
                }
                via {
                    lassign $arguments via id
                    set found [$block findVia $via]
                    if {$found eq "NULL"} { stage_fail "$name: via $via is not in the design" }
                    dict set junctions $id [$encoder addVia $found]
                }
                rect { $encoder addRect {*}$arguments }
                iterm { $encoder addITerm [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]] }
                bterm { $encoder addBTerm [$block findBTerm [lindex $arguments 0]] }
            }
        }
        $encoder end
        incr count
    }
    close $handle
    return $count
}

# extracted timing of the routed database
extract_corners $::env(DETAIL_ROUTE_DB) $out_dir/before.spef
report_corners $out_dir/before.rpt
summary before $out_dir/before_electrical.rpt
puts "eco before: [drc_markers $::env(DETAIL_ROUTE_LOG)] violations left by detailed routing"

remove_fillers
set before [snapshot]

# A functional change is a Tcl file of netlist edits with its new cells placed,
# sourced in place of the repair edits. Its repair stays on the cells and nets
# of the edit, so that the rest of the closed layout is left as it was.
set functional [expr {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""}]
if {$functional} {
    source $::env(ECO_EDIT_TCL)
    set registers [changed_registers [file join [file dirname $::env(ECO_EDIT_TCL)] registers.txt]]
    set edit_cells [edit_cells $before]
    set edit_nets [lmap net [touched_nets $before] { $net getName }]
    set new_nets [lsearch -all -inline -glob $edit_nets eco_net_*]
    puts "eco: [llength $registers] changed registers, [llength $edit_cells] cells and [llength $edit_nets] nets in the edit"
    summary "after the edit" $out_dir/edit_electrical.rpt
    tee -file $out_dir/edit_setup.rpt -quiet { report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} }
    report_registers "after the edit" $registers

    # The new nets have no parasitics until the second extraction, so setup is
    # repaired with the placement margin.
    set resized [repair_edit_setup $registers $edit_cells 6 $place_setup_margin $hold_margin]
    report_registers "after setup repair" $registers

    set delay_cells [repair_hold_extracted 2 $hold_margin 20 $hold_group_loads 10 hold_eco $new_nets]
    summary "after the local repair" $out_dir/setup_electrical.rpt
    report_registers "after the local repair" $registers
} else {
    # Electrical repair runs ahead of hold repair, because it resized the new delay
    # cells and gave back 33 ps of hold when it ran after them.
    repair_design -max_utilization $max_utilization
    summary "after electrical repair" $out_dir/design_electrical.rpt

    # The new nets have no parasitics until the second extraction and are timed
    # with their pin loads alone, hence the margin.
    repair_hold_extracted 3 $hold_margin 60 $hold_group_loads 10 hold_eco
    summary "after hold repair" $out_dir/hold_electrical.rpt

    # setup, by twins first and then by sizing
    set swapped [expr {[failing_endpoints max slow] ? [swap_to_slvt 4 $hold_margin] : 0}]
    puts "eco: $swapped cells swapped to SLVT"
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -repair_tns 100 \
            -max_utilization $max_utilization
    }
    if {[failing_endpoints min fast] + [failing_endpoints min slow]} {
        repair_hold_extracted 2 $hold_margin 60 $hold_group_loads 10 hold_eco_late
    }
    summary "after setup repair" $out_dir/setup_electrical.rpt
}

# placement of the changes
legalize_changed $before
check_placement -verbose
set touched [touched_nets $before]
puts "eco: [llength $touched] nets touched, [destroy_wires $touched] wires destroyed"

# routing of the changed nets alone
set rerouted [reroute $touched $out_dir 3]
puts "eco: $rerouted changed nets routed"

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

# database and layout ahead of extraction, which drops the router's patches
write_db $out_dir/lpcb.odb
write_def $out_dir/lpcb.def
report_cells $out_dir/cells.rpt

# extracted timing of the result
extract_corners $out_dir/lpcb.odb $out_dir/after.spef
report_corners $out_dir/after.rpt
report_timing_summary $out_dir/timing.rpt
summary after $out_dir/electrical.rpt

if {$functional} {
    report_registers after $registers
    puts [format "eco: %d cells added, %d spares reused, %d cells removed, %d resized, %d delay cells, %d nets rerouted" \
        [dict size $eco::added] [dict size $eco::reused] [dict size $eco::removed] [dict size $resized] $delay_cells $rerouted]
}
