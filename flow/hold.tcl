# hold misses, each net's failing loads put behind one delay cell for a round; with
# an estimate (-global_routing) the parasitics are estimated again once a round,
# and with none the new nets are timed with their pins alone.
# repair_timing -hold at global routing routed every new net on its own, about a minute each.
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
        dict for {net entry} $loads {
            lassign $entry needed pins
            set cell [expr {$needed > 30 ? "HB4xp67_ASAP7_75t_L" : ($needed > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
            # a load that insert_buffer refuses is reported and left
            if {[catch {insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
                    -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted} message]} {
                puts "hold: no delay cell on $net: $message"
                incr refused
                continue
            }
            incr inserted
        }
        if {$estimate ne ""} { estimate_parasitics $estimate }
    }
    puts "hold: $inserted delay cells, $skipped failing loads left for lack of setup slack, $refused ports or nets refused"
}

