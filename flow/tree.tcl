# clock arrival at a pin after the tree, early corner, in ps
proc early_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_min_rise]
}

# buffers of each macro clock's ungated tree as tap candidates, and the arrival that
# each macro clock pin is planned at: the read clock at its registers' mean arrival,
# the write clock ahead of it by the planned lead
proc ungated_taps {macro_clocks} {
    global macro_write_clock_lead macro_tap_delay
    set block [ord::get_db_block]
    set taps {}
    foreach entry $macro_clocks {
        set clock [lindex $entry 1]
        if {[dict exists $taps $clock]} continue
        set candidates {}
        set pending [list [$block findNet $clock]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                set arrival [early_arrival [$inst getName]/[[$output getMTerm] getName]]
                if {$arrival eq ""} continue
                lassign [$inst getLocation] x y
                lappend candidates [list [$output getNet] $arrival $x $y]
                lappend pending [$output getNet]
            }
        }
        set arrivals {}
        foreach inst [$block getInsts] {
            if {![is_flop $inst] || [clock_source $inst] ne $clock} continue
            set arrival [early_arrival [$inst getName]/CLK]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} { stage_fail "no register arrival on $clock" }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set read [expr {$mean - $macro_tap_delay}]
        dict set taps $clock candidates $candidates
        dict set taps $clock target rclk $read
        dict set taps $clock target wclk [expr {$read - $macro_write_clock_lead}]
        puts [format "macro clock: %s registers at %.1f ps on average, %d tap candidates" $clock $mean [llength $candidates]]
    }
    return $taps
}

# the scan flip-flop whose SI the net reaches, through repeaters
proc scan_load {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set found [scan_load [[$inst getFirstOutput] getNet]]
            if {$found ne "NULL"} { return $found }
        }
    }
    return NULL
}

# Each chain is reordered by clock leaf once the tree is built, so that a shift path
# runs within a leaf or from a later leaf to an earlier one. Leaves are taken in
# arrival steps, latest first, and swept by position within a step. The first and
# last flip-flop of a chain keep their ports, and a synchroniser pair stays together.
proc order_chains_by_leaf {step} {
    global synchroniser_first_stage
    set block [ord::get_db_block]
    set moves 0
    set chain 0
    while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set flops {}
        set flop [scan_load [$bterm getNet]]
        while {$flop ne "NULL"} {
            if {$flop in $flops} { stage_fail "scan chain $chain loops at [$flop getName]" }
            lappend flops $flop
            set flop [scan_load [[$flop findITerm QN] getNet]]
        }
        set units {}
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set flop [lindex $flops $i]
            if {[string match $synchroniser_first_stage [$flop getName]] && $i + 1 < [llength $flops]} {
                lappend units [list $flop [lindex $flops [incr i]]]
            } else {
                lappend units [list $flop]
            }
        }
        if {[llength $units] < 4} { incr chain; continue }

        # leaves by their mean arrival over this chain's flip-flops
        set leaves {}
        foreach unit [lrange $units 1 end-1] {
            set flop [lindex $unit 0]
            set leaf [[[$flop findITerm CLK] getNet] getName]
            set arrival [early_arrival [$flop getName]/CLK]
            if {$arrival eq ""} { stage_fail "no clock arrival at [$flop getName]" }
            lassign [$flop getLocation] x y
            dict lappend leaves $leaf [list $unit $arrival $x]
        }
        set steps {}
        dict for {leaf members} $leaves {
            set total 0.0
            set sum_x 0.0
            foreach member $members {
                set total [expr {$total + [lindex $member 1]}]
                set sum_x [expr {$sum_x + [lindex $member 2]}]
            }
            set count [llength $members]
            set bucket [expr {int(floor($total / $count / $step))}]
            dict lappend steps $bucket [list [expr {$sum_x / $count}] $members]
        }

        # the sweep turns at each step, so consecutive leaves stay close
        set order [list [lindex $units 0]]
        set direction 1
        foreach bucket [lsort -integer -decreasing [dict keys $steps]] {
            set sweep [lsort -real -index 0 [dict get $steps $bucket]]
            if {$direction < 0} { set sweep [lreverse $sweep] }
            foreach item $sweep {
                set sorted [lsort -real -index 2 [lindex $item 1]]
                if {$direction < 0} { set sorted [lreverse $sorted] }
                foreach member $sorted { lappend order [lindex $member 0] }
            }
            set direction [expr {-$direction}]
        }
        lappend order [lindex $units end]
        set ordered {}
        foreach unit $order { lappend ordered {*}$unit }
        if {[llength $ordered] != [llength $flops]} { stage_fail "scan chain $chain lost flip-flops in reordering" }

        for {set i 1} {$i < [llength $ordered]} {incr i} {
            set flop [lindex $ordered $i]
            set source [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
            set si [$flop findITerm SI]
            set old [$si getNet]
            if {$old eq $source} continue
            $si disconnect
            $si connect $source
            remove_dangling $old
            incr moves
        }
        puts "scan: chain $chain, [llength $ordered] flip-flops on [dict size $leaves] clock leaves"
        incr chain
    }
    puts "scan: $moves scan inputs reconnected in leaf order"
}
