source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(ECO_ROUTE_DIR)
read_physical
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_ROUTE_NETS)]
set changed {}
foreach name [split [string trim [read $handle]] \n] { dict set changed $name 1 }
close $handle

# The die is cut down to the window given for these nets, since the detailed
# router's memory and run time follow the area routed and its pin access
# follows the cells kept. Global routing is kept to tiles near the changed
# nets, and the layout is kept one tile further, so that the detailed router
# finds every shape that it can meet. Everything beyond is removed.
set die [$block getDieArea]
if {[info exists ::env(ECO_ROUTE_WINDOW)]} {
    set window $::env(ECO_ROUTE_WINDOW)
} else {
    set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lassign $window left bottom right top
set tile [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set halo 2
set first_column [expr {$left / $tile}]
set first_row [expr {$bottom / $tile}]
set last_column [expr {($right - 1) / $tile}]
set last_row [expr {($top - 1) / $tile}]
array set open {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { stage_fail "changed net $name is not in the design" }
    set boxes [concat [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    if {![llength $boxes]} continue
    set x0 [expr {max($first_column, [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / $tile - $halo)}]
    set y0 [expr {max($first_row, [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / $tile - $halo)}]
    set x1 [expr {min($last_column, [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / $tile + $halo)}]
    set y1 [expr {min($last_row, [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / $tile + $halo)}]
    for {set column $x0} {$column <= $x1} {incr column} {
        for {set row $y0} {$row <= $y1} {incr row} { set open($column,$row) 1 }
    }
}
array set kept {}
foreach key [array names open] {
    lassign [split $key ,] column row
    for {set x [expr {max($first_column, $column - 1)}]} {$x <= min($last_column, $column + 1)} {incr x} {
        for {set y [expr {max($first_row, $row - 1)}]} {$y <= min($last_row, $row + 1)} {incr y} { set kept($x,$y) 1 }
    }
}

# the window shrinks to the kept tiles
set columns [lmap key [array names kept] { lindex [split $key ,] 0 }]
set rows [lmap key [array names kept] { lindex [split $key ,] 1 }]
set left [expr {max($left, [tcl::mathfunc::min {*}$columns] * $tile)}]
set bottom [expr {max($bottom, [tcl::mathfunc::min {*}$rows] * $tile)}]
set right [expr {min($right, ([tcl::mathfunc::max {*}$columns] + 1) * $tile)}]
set top [expr {min($top, ([tcl::mathfunc::max {*}$rows] + 1) * $tile)}]
puts "eco route: window $left $bottom $right $top, [array size open] tiles of $tile units open, [array size kept] kept"

proc kept {x0 y0 x1 y1} {
    global tile kept
    for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
        for {set row [expr {$y0 / $tile}]} {$row <= $y1 / $tile} {incr row} {
            if {[info exists kept($column,$row)]} { return 1 }
        }
    }
    return 0
}

set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    odb::dbInst_destroy $inst
    incr removed
}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {![kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { odb::dbBTerm_destroy $bterm }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {![kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { odb::dbObstruction_destroy $obstruction }
}

# The kept tiles reach past the window, which is not on the tile grid. A grid
# shape in that strip is destroyed rather than cut, since cutting it leaves a
# box of zero or negative width that crashes the router's design reader.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {![kept $x0 $y0 $x1 $y1] || $x0 >= $right || $y0 >= $top || $x1 <= $left || $y1 <= $bottom} {
                odb::dbSBox_destroy $box
            } elseif {![$box isVia] && ($x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top)} {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
                    [expr {min($x1, $right)}] [expr {min($y1, $top)}] [$box getWireShapeType]
                odb::dbSBox_destroy $box
            }
        }
    }
}

# The wire of a held net becomes special wiring, shape for shape, so that the
# router keeps clear of it and never rips it up. The path iterator skips the
# router's patches, so those are read from the raw wire after the patch opcode.
proc hold_net {net} {
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]

    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![kept [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $item]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x0 y0 x1 y1
            lassign [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] x0 y0 x1 y1
            if {[kept $x0 $y0 $x1 $y1]} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE }
        }
    }
    odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold_net $net
    incr held
}

puts "eco route: $removed cells removed, $held nets held, [dict size $changed] nets to route"
set window_box [odb::Rect]
$window_box init $left $bottom $right $top
$block setDieArea $window_box

# changed nets only, global routing closed outside the open tiles
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set route_layers {}
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} { lappend route_layers [[$tech findRoutingLayer $level] getName] }
set closed 0
for {set row [expr {$bottom / $tile}]} {$row <= ($top - 1) / $tile} {incr row} {
    set first -1
    for {set column [expr {$left / $tile}]} {$column <= ($right - 1) / $tile + 1} {incr column} {
        set is_open [expr {$column > ($right - 1) / $tile || [info exists open($column,$row)]}]
        if {!$is_open && $first < 0} { set first $column }
        if {$is_open && $first >= 0} {
            set region [lmap value [list [expr {max($first * $tile, $left)}] [expr {max($row * $tile, $bottom)}] \
                [expr {min($column * $tile, $right)}] [expr {min(($row + 1) * $tile, $top)}]] { expr {double($value) / $units} }]
            foreach layer $route_layers { set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0 }
            incr closed
            set first -1
        }
    }
}
puts "eco route: $closed runs of tiles closed to global routing"
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion
# A violation that is left after six iterations is against a held wire, which
# the stage releases, so the router is not given its full count.
tee -file $out_dir/detailed_route.log [list detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter 6]

# The routed wires go back as opcodes with names in place of database ids,
# one list per net, since the patched design lives in another session.
proc wire_opcodes {wire} {
    set opcodes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                lappend opcodes [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend opcodes [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_RULE {
                lappend opcodes [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
            } $odb::dbWireDecoder_POINT {
                lappend opcodes [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend opcodes [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend opcodes [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend opcodes [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend opcodes [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend opcodes [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend opcodes [list bterm [[$decoder getBTerm] getName]]
            } default {
                stage_fail "[[$wire getNet] getName]: wire opcode $opcode has no transfer"
            }
    }
    return $opcodes
}

set handle [open $out_dir/wires.tcl.part w]
set unrouted {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { stage_fail "changed net $name is not in the design" }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
        continue
    }
    puts $handle [list $name [wire_opcodes [$net getWire]]]
}
close $handle
file rename -force $out_dir/wires.tcl.part $out_dir/wires.tcl
if {[llength $unrouted]} { stage_fail "[llength $unrouted] changed nets left without wires: [lrange $unrouted 0 9]" }
puts "eco route: [drc_markers $out_dir/detailed_route.log] violations"
