namespace eval eco {
    variable master_suffix {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_S?[LR]$}
}

proc eco::begin {} {
    variable block [ord::get_db_block]
    variable nets {}
    variable registers {}
    variable replaced {}
    variable tie_nets {}
    variable reused {}
    variable added {}
    variable removed {}
    variable rows {}
    variable anchors {}
    variable count 0
    variable spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend spares $inst }
    }
}

proc eco::function_of {master} {
    variable master_suffix
    return [regsub $master_suffix [$master getName] ""]
}

proc eco::find_inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco::new_net {} {
    variable block
    variable count
    incr count
    return [odb::dbNet_create $block eco_net_$count]
}

# A spare logic cell is free while its output is open and every input sits on a
# spare tie net. A spare scan flop was stitched into a chain with the rest, so
# it is free while D sits on a spare tie net and QN feeds nothing but the chain.
proc eco::spare_free {inst} {
    if {[function_of [$inst getMaster]] eq "SDFH"} {
        set d [[$inst findITerm D] getNet]
        if {$d eq "NULL" || ![tie_net $d]} { return 0 }
        set qn [[$inst findITerm QN] getNet]
        return [expr {$qn eq "NULL" || [chain_only $qn]}]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            if {$net eq "NULL" || ![tie_net $net]} { return 0 }
        }
    }
    return 1
}

proc eco::tie_net {net} {
    return [string match spare_*_tie_* [$net getName]]
}

# loads on SI pins and scan_out ports only, through the buffers and delay cells
# that port buffering and hold repair put on the chain
proc eco::chain_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![chain_only [$output getNet]]} { return 0 }
        }
    }
    return 1
}

proc eco::pick_spare {group function pins} {
    variable block
    variable reused
    variable spares
    set found {}
    foreach inst $spares {
        set name [$inst getName]
        if {![string match spare_${group}_* $name] || [string match *_tielo_* $name]} continue
        if {[function_of [$inst getMaster]] ne $function || [dict exists $reused $name]} continue
        set fits 1
        foreach pin $pins {
            if {[$inst findITerm $pin] eq "NULL"} { set fits 0 }
        }
        if {$fits && [spare_free $inst]} { lappend found $name }
    }
    if {![llength $found]} { return NULL }
    return [$block findInst [lindex [lsort -dictionary $found] 0]]
}

# The spare and its tie net are dont_touch, which refuses any change of pins,
# so both are cleared first. The tie net is marked again in eco::finish. Only
# inputs on a tie net are let go, and never SE or SI, so a scan flop keeps its
# place in the chain.
proc eco::release {inst} {
    variable tie_nets
    variable reused
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![tie_net $net]} continue
        $net setDoNotTouch 0
        dict set tie_nets [$net getName] $net
        $iterm disconnect
    }
    dict set reused [$inst getName] [[$inst getMaster] getName]
}

# The new register keeps the chain net on QN, which then carries the new loads
# as well, so the chain and its length stay those of the frozen layout.
proc eco::new_register {key group name} {
    variable registers
    set inst [pick_spare $group SDFH {CLK D SE SI QN}]
    if {$inst eq "NULL"} { error "eco: no free spare scan flop in group $group for $key" }
    set spare [$inst getName]
    release $inst
    $inst rename $name
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [new_net] }
    dict set registers $key $inst
    puts "eco: register $key on spare $spare, renamed $name, QN on [[$output getNet] getName]"
}

# An existing net, found through the first of the given pins whose instance is
# still there. Repair has put buffers between many drivers and their far loads,
# and a new load on the driver side would add its wire to a critical net, so the
# net of the buffer nearest to the group's spares is taken.
proc eco::source {id group kind args} {
    variable block
    variable nets
    variable registers
    switch $kind {
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
        register {
            lassign $args key pin
            set net [[[dict get $registers $key] findITerm $pin] getNet]
        }
        pin {
            set net NULL
            foreach candidate $args {
                lassign $candidate name pin
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set net [[$inst findITerm $pin] getNet]
                break
            }
        }
        default {
            error "eco: source $id of kind $kind is not handled"
        }
    }
    if {$net eq "NULL"} { error "eco: no net for source $id ($kind $args)" }
    dict set nets $id [nearest_tap $net $group]
}

proc eco::nearest_tap {net group} {
    lassign [anchor $group] anchor_x anchor_y
    set best $net
    set best_distance [tap_distance $net $anchor_x $anchor_y]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                lappend queue $next
                set distance [tap_distance $next $anchor_x $anchor_y]
                if {$distance < $best_distance} {
                    set best $next
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc eco::tap_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found driver_x driver_y
        return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    return 0
}

proc eco::cell {group master_name pins} {
    variable block
    variable nets
    variable added
    variable count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [pick_spare $group [function_of $master] [dict keys $pins]]
    if {$inst ne "NULL"} {
        release $inst
    } else {
        incr count
        set inst [odb::dbInst_create $block $master eco_${group}_$count]
        place $inst $group
        dict set added [$inst getName] $master_name
    }
    dict for {pin id} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set net [new_net]
            dict set nets $id $net
        } else {
            set net [dict get $nets $id]
        }
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
}

proc eco::connect_d {kind target id} {
    variable nets
    variable registers
    variable replaced
    if {$kind eq "new"} {
        set inst [dict get $registers $target]
    } else {
        set inst [find_inst $target]
    }
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        $d disconnect
        if {$kind ne "new"} { lappend replaced $old }
    }
    $d connect [dict get $nets $id]
}

# frozen logic left without loads, back to registers, macros and spares
proc eco::sweep {} {
    variable replaced
    foreach net $replaced { sweep_net $net }
}

proc eco::sweep_net {net} {
    variable removed
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] \
            || [string match spare_* [$inst getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} continue
        if {[$iterm isOutputSignal] && $other ne $net} {
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} return
        }
        if {[$iterm isInputSignal] && ![$other isSpecial]} { lappend inputs $other }
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
    dict set removed [$inst getName] $master
    puts "eco: removed [$inst getName] $master"
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    foreach input [lsort -unique $inputs] { sweep_net $input }
}

# free sites nearest to the group's spares, off macros, their halo and blockages
proc eco::place {inst group} {
    variable block
    variable rows
    if {![dict size $rows]} { load_rows }
    lassign [anchor $group] anchor_x anchor_y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {index row} $rows {
        lassign $row y x0 x1 step orient spans
        set distance_y [expr {abs($y - $anchor_y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        set left $x0
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
            lassign $span start end
            set right [expr {min($start, $x1)}]
            set x [expr {$x0 + (($left - $x0 + $step - 1) / $step) * $step}]
            if {$x + $width <= $right} {
                set target [expr {max($x, min($anchor_x, $right - $width))}]
                set target [expr {$x0 + (($target - $x0) / $step) * $step}]
                if {$target < $x} { set target $x }
                set distance [expr {abs($target - $anchor_x) + $distance_y}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $index $target $y $orient]
                }
            }
            set left [expr {max($left, $end)}]
        }
    }
    if {![llength $best]} { error "eco: no free site for [$inst getName]" }
    lassign $best distance index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set row [dict get $rows $index]
    lset row 5 end+1 [list $x [expr {$x + $width}]]
    dict set rows $index $row
}

proc eco::anchor {group} {
    variable anchors
    variable spares
    if {![dict exists $anchors $group]} {
        set xs {}
        set ys {}
        foreach inst $spares {
            if {![string match spare_${group}_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} { error "eco: no spares of group $group" }
        dict set anchors $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return [dict get $anchors $group]
}

proc eco::load_rows {} {
    variable block
    variable rows
    set bottoms {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        lappend bottoms [$box yMin]
    }
    set first [tcl::mathfunc::min {*}$bottoms]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $first) / $height}]
        set entry [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
        if {[dict exists $rows $index]} {
            # rows of the L's two arms share a height, so their spans are kept apart by a blockage
            set other [dict get $rows $index]
            lset entry 1 [expr {min([lindex $other 1], [$box xMin])}]
            lset entry 2 [expr {max([lindex $other 2], [$box xMax])}]
            lset entry 5 [list [list [expr {min([lindex $other 2], [$box xMax])}] [expr {max([lindex $other 1], [$box xMin])}]]]
        }
        dict set rows $index $entry
    }
    set halo 0
    if {[info exists ::macro_halo]} { set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}] }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set low [expr {max(0, ($y0 - $first) / $height)}]
        set high [expr {($y1 - $first + $height - 1) / $height - 1}]
        for {set index $low} {$index <= $high} {incr index} {
            if {![dict exists $rows $index]} continue
            set row [dict get $rows $index]
            lset row 5 end+1 [list $x0 $x1]
            dict set rows $index $row
        }
    }
}

proc eco::finish {} {
    variable tie_nets
    variable reused
    variable added
    variable removed
    dict for {name net} $tie_nets {
        if {[llength [$net getITerms]] > 1} { $net setDoNotTouch 1 }
    }
    global_connect
    dict for {name master} $reused { puts "eco: reused $name $master" }
    dict for {name master} $added { puts "eco: added $name $master" }
    puts "eco: [dict size $reused] spares reused, [dict size $added] cells added, [dict size $removed] cells removed"
}
