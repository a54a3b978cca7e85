# hold misses, each net's failing loads put behind delay cells for a round, at most
# hold_group_loads nearby loads to a cell so that it drives them within its limits.
# During a round the new nets are estimated from their placement, which costs nothing
# per cell; with an estimate (-global_routing) the round's nets are then routed
# together and estimated again. insert_buffer under the routed estimate routed every
# new net on its own, about a minute each (global-route-4).
proc repair_hold_routed {rounds margin setup_floor estimate prefix} {
    set inserted 0
    set skipped 0
    set refused 0
    for {set round 0} {$round < $rounds} {incr round} {
        # path objects die at the next timing query, so names and slacks are copied first
        set failing {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max $margin] {
                set pin [$path pin]
                set name [get_full_name $pin]
                set needed [expr {$margin - [sta::time_sta_ui [$path slack]]}]
                if {![dict exists $failing $name] || [lindex [dict get $failing $name] 0] < $needed} {
                    dict set failing $name [list $needed $pin]
                }
            }
        }
        set loads {}
        dict for {name entry} $failing {
            lassign $entry needed pin
            # output ports take no delay cell here
            if {[$pin is_top_level_port]} { incr refused; continue }
            if {[get_property $pin slack_max] < $setup_floor} { incr skipped; continue }
            set net_object [get_nets -of_objects $pin]
            if {$net_object eq "NULL" || $net_object eq ""} { incr refused; continue }
            set net [get_full_name $net_object]
            if {[dict exists $loads $net]} {
                lassign [dict get $loads $net] worst pins
                dict set loads $net [list [expr {max($worst, $needed)}] [concat $pins [list $pin]]]
            } else {
                dict set loads $net [list $needed [list $pin]]
            }
        }
        puts "hold round $round: [dict size $loads] nets"
        if {![dict size $loads]} break
        if {$estimate ne ""} {
            global_route -start_incremental
            estimate_parasitics -placement
        }
        dict for {net entry} $loads {
            lassign $entry needed pins
            set cell [expr {$needed > 30 ? "HB4xp67_ASAP7_75t_L" : ($needed > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
            foreach group [load_groups $pins $::hold_group_loads] {
                # a load that insert_buffer refuses is reported and left
                if {[catch {insert_buffer -buffer_cell $cell -net $net -load_pins $group \
                        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted} message]} {
                    puts "hold: no delay cell on $net: $message"
                    incr refused
                    continue
                }
                incr inserted
            }
        }
        if {$estimate ne ""} {
            detailed_placement
            global_route -end_incremental
            estimate_parasitics $estimate
        }
    }
    puts "hold: $inserted delay cells, $skipped failing loads left for lack of setup slack, $refused ports or nets refused"
}


# loads in groups of at most size, in order along x then y
proc load_groups {pins size} {
    set keyed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend keyed [list $x $y $pin]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
    }
    return $groups
}
