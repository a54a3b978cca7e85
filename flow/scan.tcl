# the kit's scan_replace fails on asap7, so the swap is done on the database
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { stage_fail "no scan twin for [[$inst getMaster] getName]" }
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF(?!ASRHQN)}]]
    if {$plain} { stage_fail "$plain flip-flops left without a scan twin" }
    puts "scan: $count flip-flops swapped to SDFH"
    return $count
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return ""
}

# a synchroniser's first stage is known by its register name in the lpcb_sync wrapper,
# and its second stage is the one flip-flop that it feeds through the synchronous reset gate
proc synchroniser_pairs {domains} {
    global synchroniser_first_stage
    set pairs {}
    dict for {flop domain} $domains {
        if {![string match $synchroniser_first_stage [$flop getName]]} continue
        set sinks [flops_fed $flop 2]
        if {[llength $sinks] != 1} { stage_fail "synchroniser stage [$flop getName] feeds [llength $sinks] flip-flops" }
        dict set pairs $flop [lindex $sinks 0]
    }
    return $pairs
}

# flip-flops whose D pin the given flip-flop reaches through at most depth gates
proc flops_fed {flop depth} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} { lappend found $inst }
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# serpentine order over horizontal bands, so that neighbours in a chain are neighbours on the die
proc location_order {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# a synchroniser's second stage follows its first, and no chain ends on a first stage
proc keep_pairs {order pairs} {
    set seconds [dict values $pairs]
    set result {}
    foreach flop $order {
        if {$flop in $seconds} continue
        lappend result $flop
        if {[dict exists $pairs $flop]} { lappend result [dict get $pairs $flop] }
    }
    return $result
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq $net} return
    $bterm disconnect
    $bterm connect $net
    remove_dangling $old
}

# a net left without loads takes its driver with it, back to the tie cell
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver $iterm
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[llength [$inst getITerms]] > 0 && ![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dangling $input }
}

# chains 0 to 14 split the clk flip-flops evenly, chain 15 holds the hclk domain
proc stitch_scan_chains {clock_chains band} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set source [clock_source $inst]
        if {$source ni {clk hclk}} { stage_fail "[$inst getName] is clocked from '$source'" }
        dict set domains $inst $source
    }
    set pairs [synchroniser_pairs $domains]
    set clk_flops [location_order [dict keys [dict filter $domains value clk]] $band]
    set hclk_flops [location_order [dict keys [dict filter $domains value hclk]] $band]

    set chains {}
    set total [llength $clk_flops]
    for {set chain 0} {$chain < $clock_chains} {incr chain} {
        set first [expr {$chain * $total / $clock_chains}]
        set last [expr {($chain + 1) * $total / $clock_chains - 1}]
        lappend chains [keep_pairs [lrange $clk_flops $first $last] $pairs]
    }
    lappend chains [keep_pairs $hclk_flops $pairs]

    set index 0
    foreach chain $chains {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            [$block findBTerm "scan_in\[$index\]"] connect $previous
        }
        foreach flop $chain {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        connect_port $block "scan_out\[$index\]" $previous
        puts "scan: chain $index, [llength $chain] flip-flops"
        incr index
    }
    puts "scan: [dict size $pairs] synchroniser first stages kept ahead of their second stage"
}
