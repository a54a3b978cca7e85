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

# Extraction drops the router's patches from the database in memory, so it runs
# on a written database in a session of its own and the SPEF is read back here.
proc extract_corners {db spef} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/extract.tcl > $spef.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc failing_endpoints {side corner} {
    return [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
}

# pins over Liberty's slew, capacitance and fanout limits at one corner
proc electrical_misses {corner file} {
    tee -file $file -quiet [list report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators]
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind }
        if {$section ne "" && [string match *VIOLATED* $line]} { dict incr counts $section }
    }
    close $handle
    return $counts
}

proc summary {label file} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set worst_setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set worst_hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set misses [electrical_misses $corner [file rootname $file]_$corner.rpt]
        puts [format "eco %s, %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew, %d capacitance, %d fanout" \
            $label $corner $worst_setup [failing_endpoints max $corner] $worst_hold [failing_endpoints min $corner] \
            [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
    }
}

# Cells on failing paths take their SLVT twin, whose layout and pins are the
# LVT cell's. Cells short of hold slack keep theirs.
proc swap_to_slvt {rounds hold_floor} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                dict set candidates [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
            }
        }
        set count 0
        set block [ord::get_db_block]
        dict for {name pin} $candidates {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|TAP|FILL|TIE)} $base]} continue
            set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
            if {$twin eq ""} continue
            set hold [get_property [get_pins $pin] slack_min]
            if {$hold ne "" && $hold < $hold_floor} continue
            replace_cell [get_cells $name] $twin
            incr count
        }
        puts "eco round $round: [dict size $candidates] cells on failing paths, $count swapped to SLVT"
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}

# Hold misses on the extracted parasitics. Each net's failing loads are put behind
# delay cells in groups of nearby loads, at most group_size to a cell and within
# group_span um, so that no cell breaks Liberty's slew or capacitance limit.
proc repair_hold_extracted {rounds margin setup_floor group_size group_span prefix {only_nets {}}} {
    set inserted 0
    set skipped 0
    set refused 0
    for {set round 0} {$round < $rounds} {incr round} {
        # path objects die at the next timing query, so names and slacks are copied first
        set failing {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max $margin] {
                set name [get_full_name [$path pin]]
                set needed [expr {$margin - [sta::time_sta_ui [$path slack]]}]
                if {![dict exists $failing $name] || [dict get $failing $name] < $needed} {
                    dict set failing $name $needed
                }
            }
        }
        set loads {}
        dict for {name needed} $failing {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [$pin is_top_level_port]} { incr refused; continue }
            if {[get_property $pin slack_max] < $setup_floor} { incr skipped; continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { incr refused; continue }
            if {[llength $only_nets] && [get_full_name $net] ni $only_nets} { incr refused; continue }
            dict lappend loads [get_full_name $net] [list $needed $pin]
        }
        puts "hold round $round: [dict size $loads] nets"
        if {![dict size $loads]} break
        dict for {net entries} $loads {
            foreach group [nearby_groups $entries $group_size $group_span] {
                set needed [tcl::mathfunc::max {*}[lmap entry $group { lindex $entry 0 }]]
                set pins [lmap entry $group { lindex $entry 1 }]
                set cell [expr {$needed > 30 ? "HB4xp67_ASAP7_75t_L" : ($needed > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
                # insert_buffer appends a number to the names, and crashes without them
                if {[catch {insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
                        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted} message]} {
                    puts "hold: no delay cell on $net: $message"
                    incr refused
                    continue
                }
                incr inserted
            }
        }
    }
    puts "hold: $inserted delay cells, $skipped failing loads left for lack of setup slack, $refused ports or nets refused"
    if {[llength $only_nets] && $refused} { puts "hold: loads outside the edit are left as they were" }
    return $inserted
}

# Loads in order along x, a new group started at size loads or where the next load
# lies more than span um from the group's first. The database names the pins with
# escaped brackets, so they are found through the timer.
proc nearby_groups {entries size span} {
    set reach [expr {round($span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach entry $entries {
        lassign [[sta::sta_to_db_pin [lindex $entry 1]] getAvgXY] found x y
        lappend keyed [list $x $y $entry]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $item x y entry
        if {[llength $group] && ([llength $group] >= $size || abs($x - $x0) + abs($y - $y0) > $reach)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} { lassign [list $x $y] x0 y0 }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

# Registers of the edit, as instances of the routed database. A changed register
# keeps its frozen instance and a new one takes its name from the edit.
proc changed_registers {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set found {}
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] key kind group cells name frozen
        # the database keeps the netlist's escaped brackets
        set inst [$block findInst [string map {[ \\[ ] \\]} [expr {$frozen eq "-" ? $name : $frozen}]]]
        if {$inst eq "NULL"} { stage_fail "register $key of the edit is not in the design" }
        lappend found $inst
    }
    close $handle
    return $found
}

# cells that the edit added, renamed or took from the spares
proc edit_cells {before} {
    set cells [lindex $before 0]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict exists $eco::reused $name]} { lappend found $name }
    }
    return $found
}

proc register_pins {registers} {
    set pins {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq "NULL" || $pin eq ""} { stage_fail "no timing pin for [$inst getName]" }
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc register_paths {registers side corner slack count} {
    return [find_timing_paths -to [register_pins $registers] -path_delay $side -scenes $corner \
        -group_path_count $count -endpoint_path_count 1 -slack_max $slack -sort_by_slack]
}

# path objects die at the next timing query, so each is read at once
proc report_registers {label registers} {
    foreach corner {slow fast} {
        set line [format "eco %s, %s: changed registers" $label $corner]
        foreach {side kind} {max setup min hold} {
            set path [lindex [register_paths $registers $side $corner 1e30 1] 0]
            append line [format " %s %.1f ps at %s" $kind [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
        puts $line
    }
}

# The next stronger master of the same function with the same pins, SLVT
# before a larger size, among the masters that the flow allows.
proc stronger_master {master} {
    global flow_dont_use
    set name [$master getName]
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { return $twin }
    }
    set function [regsub $eco::master_suffix $name ""]
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    set best NULL
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            set other_name [$other getName]
            if {![string match *_ASAP7_75t_SL $other_name] || [regsub $eco::master_suffix $other_name ""] ne $function} continue
            set barred 0
            foreach pattern $flow_dont_use { if {[string match $pattern $other_name]} { set barred 1 } }
            if {$barred || [lsort [lmap term [$other getMTerms] { $term getName }]] ne $pins} continue
            if {[$other getWidth] <= [$master getWidth]} continue
            if {$best eq "NULL" || [$other getWidth] < [$best getWidth]} { set best $other }
        }
    }
    return $best
}

# Setup on paths into the changed registers, by SLVT swaps and sizing of the
# edit's own cells. A cell short of hold slack keeps its master.
proc repair_edit_setup {registers cells rounds margin hold_floor} {
    set block [ord::get_db_block]
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates {}
        foreach path [register_paths $registers max slow $margin 100] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name [get_cells -of_objects $pin]]
                if {$name in $cells} { dict set candidates $name [get_full_name $pin] }
            }
        }
        set count 0
        dict for {name pin_name} $candidates {
            set pin [sta::find_pin $pin_name]
            set inst [$block findInst $name]
            set master [stronger_master [$inst getMaster]]
            if {$master eq "NULL"} continue
            set hold [get_property $pin slack_min]
            if {$hold ne "" && $hold < $hold_floor} continue
            replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */[$master getName]] 0]
            dict set resized $name [$master getName]
            incr count
        }
        puts "eco setup round $round: [dict size $candidates] edit cells on paths within $margin ps, $count resized"
        if {!$count} break
    }
    dict for {name master} $resized { puts "eco: resized $name $master" }
    return $resized
}

# master, location and orientation of each cell, and the pins of each net
proc snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc same_layout {master other} {
    return [expr {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} $other ""]}]
}

# New and resized cells are left free to move, and every other cell is locked,
# so that the legalizer cannot shift routed cells to make room.
proc legalize_changed {before} {
    set cells [lindex $before 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {![same_layout [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $locked] cells locked during legalization"
}

# nets with new or lost pins, and the nets of new, resized or moved cells
proc touched_nets {before} {
    lassign $before cells nets
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name]} {
            set was [dict get $cells $name]
            if {[lrange $was 1 end] eq [lrange $now 1 end] && [same_layout [lindex $was 0] [lindex $now 0]]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    return [dict values $touched]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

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
