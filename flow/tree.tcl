# the timing pin of a database pin; the timing names read brackets unescaped
proc timing_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach form [list $name [string map {\\ ""} $name]] {
        set pin [sta::find_pin $form]
        if {$pin ne "" && $pin ne "NULL"} { return $pin }
    }
    stage_fail "no timing pin for $name"
}

# the timing instance of a database cell
proc timing_instance {inst} {
    set name [$inst getName]
    foreach form [list $name [string map {\\ ""} $name]] {
        set found [sta::find_instance $form]
        if {$found ne "" && $found ne "NULL"} { return $found }
    }
    stage_fail "no timing instance for $name"
}

# clock arrival at a pin after the tree, early corner, in ps
proc early_arrival {name} {
    foreach form [list $name [string map {\\ ""} $name]] {
        set pin [sta::find_pin $form]
        if {$pin ne "" && $pin ne "NULL"} { return [get_property $pin arrival_min_rise] }
    }
    return ""
}

# the edge at a cell's output in ps, slow corner
proc output_slew {inst} {
    return [get_property [timing_pin [$inst getFirstOutput]] slew_max]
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
        dict set taps $clock plan rclk $mean
        dict set taps $clock plan wclk [expr {$mean - $macro_write_clock_lead}]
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

# the next clock buffer of about twice the drive, or "" past the largest
proc stronger_clock_buffer {master} {
    set sizes {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(S?L)$} $master -> size flavour]} { return "" }
    set drives [lmap name $sizes { regsub -all {[^0-9]} $name "" }]
    set drive [regsub -all {[^0-9]} $size ""]
    foreach name $sizes value $drives {
        if {$value > $drive} { return ${name}_ASAP7_75t_$flavour }
    }
    return ""
}

# the net at the top of a run of repeaters: a clock port's net, or a clock gate's output
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return [$net getName] }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    stage_fail "no tree root above [$net getName]"
}

proc location_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance_um {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# leaf buffers (driving register or clock gate clock pins) and the buffers that feed them
proc tree_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set feed [driver_iterm $input]
        if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
                lappend leaves [list $inst [$feed getInst]]
                break
            }
        }
    }
    return $leaves
}

# the shortest hop from a place to a net's driver or any of its loads but one
proc attach_distance {net place skip} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        set distance [distance_um [location_um $inst] $place]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# The tree builder can hang a leaf far off its feed's net while the net of another
# feed of the same ungated or gated tree, arriving within the window, passes much
# nearer. Such a leaf (the AXI4 port registers' leaf stood 64 um off its net at
# the west edge, and its registers were clocked 99 ps after the mean of the port
# registers at the slow corner) joins the nearest such net instead.
proc move_far_leaves {reach window} {
    set leaves [tree_leaves]
    set feeds {}
    foreach entry $leaves {
        set feed [lindex $entry 1]
        set name [$feed getName]
        if {[dict exists $feeds $name]} continue
        set output [$feed getFirstOutput]
        set arrival [get_property [timing_pin $output] arrival_min_rise]
        dict set feeds $name [list $feed [tree_root [$output getNet]] $arrival [$output getNet]]
    }
    set moved {}
    foreach entry $leaves {
        lassign $entry leaf feed
        lassign [dict get $feeds [$feed getName]] - root arrival net
        set here [location_um $leaf]
        set distance [attach_distance $net $here $leaf]
        if {$distance <= $reach} continue
        set best ""
        dict for {name other} $feeds {
            lassign $other candidate other_root other_arrival other_net
            if {$other_net eq $net || $other_root ne $root || abs($other_arrival - $arrival) > $window} continue
            set other_distance [attach_distance $other_net $here $leaf]
            if {$other_distance > $distance / 2 || ($best ne "" && $other_distance >= [lindex $best 1])} continue
            set best [list $candidate $other_distance $other_net]
        }
        if {$best eq ""} {
            puts [format "clock leaves: %s stands %.1f um off %s, no net of %s within %.0f ps passes nearer" \
                [$leaf getName] $distance [$net getName] $root $window]
            continue
        }
        lassign $best target target_distance target_net
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $target_net
        puts [format "clock leaves: %s moves from %s (%.1f um off) to %s (%.1f um off) on %s" [$leaf getName] \
            [$net getName] $distance [$target_net getName] $target_distance $root]
        dict set moved [$target getName] $target
    }
    puts "clock leaves: [dict size $moved] feeds took leaves from nets farther off"
    return [dict values $moved]
}

# A feed that took leaves and now drives a slower edge than the slowest feed had
# before the moves takes the next stronger buffer, so that its leaves keep time.
proc size_feeds {feeds ceiling} {
    set resized 0
    foreach feed $feeds {
        for {set step 0} {$step < 3} {incr step} {
            set slew [output_slew $feed]
            if {$slew <= $ceiling} break
            set master [[$feed getMaster] getName]
            set stronger [stronger_clock_buffer $master]
            if {$stronger eq ""} break
            replace_cell [timing_instance $feed] [lindex [get_lib_cells */$stronger] 0]
            estimate_parasitics -placement
            puts [format "clock feeds: %s from %s to %s, its edge %.1f ps over %.1f at the slow corner" \
                [$feed getName] $master $stronger $slew $ceiling]
            incr resized
        }
    }
    puts "clock feeds: $resized feeds resized"
}

# slowest edge among the feeds of leaf buffers, in ps at the slow corner
proc feed_slew_ceiling {} {
    set worst 0.0
    foreach entry [tree_leaves] {
        set feed [lindex $entry 1]
        set slew [output_slew $feed]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
