source flow/platform.tcl
source flow/settings.tcl
source flow/pins.tcl
source flow/scan.tcl

set failures 0
proc verdict {item problems {note ""}} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL  $item"
        foreach problem [lrange $problems 0 19] { puts "      $problem" }
        if {[llength $problems] > 20} { puts "      ... [expr {[llength $problems] - 20}] more" }
    } else {
        puts "PASS  $item$note"
    }
}

proc stage_fail {message} { error $message }

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  database: no database to check (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [format %.3f [expr {$value / double($dbu)}]] }
puts "checking $::env(CHECK_DB)"

# outline: a box with a square notch at its northeast corner
set die [$block getDieArea]
set box_side [$die dx]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        dict set notch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set problems {}
if {[$die dx] != [$die dy]} { lappend problems "the box is [um [$die dx]] by [um [$die dy]] um, not square" }
set routing_layers [lmap layer [$tech getLayers] { if {[$layer getType] ne "ROUTING"} continue; $layer getName }]
foreach layer $routing_layers {
    if {![dict exists $notch $layer]} { lappend problems "no obstruction on $layer in the notch" }
}
if {![dict size $notch]} {
    verdict "outline" [list "no notch obstruction found"]
    exit 1
}
lassign [lindex [dict values $notch] 0] notch_x notch_y
set notch_side [expr {[$die xMax] - $notch_x}]
set share [expr {double($notch_side) * $notch_side / ($box_side * $box_side)}]
if {[$die yMax] - $notch_y != $notch_side} { lappend problems "the notch is not square" }
if {abs($share - $notch_share) > 0.01} { lappend problems [format "the notch takes %.1f%% of the box, %.0f%% planned" [expr {100 * $share}] [expr {100 * $notch_share}]] }
verdict "outline" $problems [format ": box %s um, notch %s um (%.1f%%)" [um $box_side] [um $notch_side] [expr {100 * $share}]]

# utilization of the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set l_area [expr {(double($box_side) * $box_side - double($notch_side) * $notch_side) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set problems {}
if {$utilization < $target_utilization - 0.02 || $utilization > $utilization_ceiling} {
    lappend problems [format "%.1f%% of the L, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization - 0.02)}] [expr {100 * $utilization_ceiling}]]
}
verdict "utilization of the L" $problems [format ": %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2; %.1f%% of the box)" \
    [expr {100 * $utilization}] $cell_area $macro_area $l_area [expr {100 * ($cell_area + $macro_area) * $dbu * $dbu / (double($box_side) * $box_side)}]]

# keep-outs: nothing of ours in the notch
set problems {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend problems "instance [$inst getName] in the notch" }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x - round($die_margin * $dbu) && [$box yMax] > $notch_y - round($die_margin * $dbu)} {
        lappend problems "row [$row getName] reaches into the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend problems "[$net getName] has a special wire in the notch" }
        }
    }
}
# routing guides reach past the notch edge by up to a global-routing tile, so the
# routed wires are judged in check_layout.tcl, shape by shape
verdict "notch kept empty" $problems

# macros: orientation, channels and pin edges
set core [$block getCoreArea]
set flush [expr {round(0.27 * $dbu)}]
set channel [expr {round(12.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set problems {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] stands in [$inst getOrient]" }
}
if {[llength $macros] != 17} { lappend problems "[llength $macros] macros, 17 planned" }
verdict "macro orientation R0 or MY" $problems

# the gap from a macro side to the next obstacle in that direction
proc side_gap {inst side} {
    global macros core
    set box [$inst getBBox]
    switch $side {
        west  { set gap [expr {[$box xMin] - [$core xMin]}] }
        east  { set gap [expr {[$core xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}] }
        north { set gap [expr {[$core yMax] - [$box yMax]}] }
    }
    set edge core
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set across_y [expr {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]}]
        set across_x [expr {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]}]
        switch $side {
            west  { set distance [expr {$across_y && [$obox xMax] <= [$box xMin] ? [$box xMin] - [$obox xMax] : inf}] }
            east  { set distance [expr {$across_y && [$obox xMin] >= [$box xMax] ? [$obox xMin] - [$box xMax] : inf}] }
            south { set distance [expr {$across_x && [$obox yMax] <= [$box yMin] ? [$box yMin] - [$obox yMax] : inf}] }
            north { set distance [expr {$across_x && [$obox yMin] >= [$box yMax] ? [$obox yMin] - [$box yMax] : inf}] }
        }
        if {$distance < $gap} { set gap $distance; set edge [$other getName] }
    }
    return [list $gap $edge]
}

set problems {}
set narrowest inf
foreach inst $macros {
    set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
    foreach side {west east} {
        lassign [side_gap $inst $side] gap edge
        if {$edge eq "core"} {
            if {$gap > $flush && $gap < $channel} { lappend problems "[$inst getName] stands [um $gap] um from the core edge on its $side side" }
        } elseif {$gap < $channel} {
            lappend problems "[$inst getName] has a [um $gap] um channel to $edge on its $side side"
        } else {
            set narrowest [expr {min($narrowest, $gap)}]
        }
        if {$side eq $pin_side && $gap < $channel} { lappend problems "the pins of [$inst getName] face a [um $gap] um gap" }
    }
    foreach side {south north} {
        lassign [side_gap $inst $side] gap edge
        if {$gap > $flush && $gap < $channel} { lappend problems "[$inst getName] has a [um $gap] um gap to $edge on its $side side" }
    }
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend problems "[$inst getName] lies in the notch" }
}
verdict "macro channels and pin edges" $problems [expr {$narrowest < inf ? ": narrowest channel [um $narrowest] um" : ""}]

# every channel between macros facing each other is kept free of the placer
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set problems {}
foreach inst $macros {
    lassign [side_gap $inst east] gap edge
    if {$edge eq "core" || $gap >= 2 * $channel} continue
    set box [$inst getBBox]
    set middle_x [expr {[$box xMax] + $gap / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach area $soft {
        if {[$area xMin] <= $middle_x && $middle_x <= [$area xMax] && [$area yMin] <= $middle_y && $middle_y <= [$area yMax]} { set covered 1 }
    }
    if {!$covered} { lappend problems "no soft blockage in the channel east of [$inst getName]" }
}
verdict "soft blockages in the channels" $problems

# pins: sides and order of the pin plan
set edge_of {}
set position {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { dict set edge_of [$bterm getName] "unplaced"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} { set edge west; set along [expr {-$y}] } \
    elseif {[$box yMin] == 0} { set edge south; set along $x } \
    elseif {[$box xMax] == $notch_x && $y > $notch_y} { set edge notch_west; set along $y } \
    elseif {[$box yMax] == $notch_y && $x > $notch_x} { set edge notch_south; set along $x } \
    else { set edge "elsewhere"; set along 0 }
    dict set edge_of [$bterm getName] $edge
    dict set position [$bterm getName] $along
    dict set layer_of [$bterm getName] [[$box getTechLayer] getName]
}
set problems {}
set order {}
foreach item [planned_pins $block] {
    lassign $item edge group name
    if {[dict get $edge_of $name] ne $edge} { lappend problems "$name is on the [dict get $edge_of $name] edge, planned on $edge" }
    dict lappend order $edge [list $name [dict get $position $name] $group]
}
set planned [lmap item [planned_pins $block] { lindex $item 2 }]
foreach name [dict keys $edge_of] {
    if {$name ni $planned} { lappend problems "$name is outside the pin plan" }
}
dict for {edge pins} $order {
    set last -inf
    foreach pin $pins {
        lassign $pin name along
        if {$along <= $last} { lappend problems "$name breaks the planned order on the $edge edge" }
        set last $along
    }
}
verdict "pin sides and order" $problems

# pin regions: write channels north, read channels south, clocks in the middle of the south edge
set half [expr {$box_side / 2}]
set problems {}
foreach item [planned_pins $block] {
    lassign $item edge group name
    set along [dict get $position $name]
    if {$group eq "axi_write" && -$along < $half} { lappend problems "$name lies in the south half of the west edge" }
    if {$group eq "axi_read" && -$along > $half} { lappend problems "$name lies in the north half of the west edge" }
    if {$group eq "clocks" && abs($along - $half) > round(10 * $dbu)} { lappend problems "$name is [um [expr {$along - $half}]] um from the middle of the south edge" }
}
verdict "pin regions" $problems

# routing layers: signal pins and wires within the signal layers, supply pins on the top supply layer
lassign $signal_layers lowest highest
set allowed [lrange $routing_layers [lsearch $routing_layers $lowest] [lsearch $routing_layers $highest]]
set problems {}
set handle [open signoff/lpcb.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {top_layer = "(\w+)"} $limits -> top_layer] || $top_layer ne $highest} {
    lappend problems "the flow routes signals up to $highest, the specification's top layer is [expr {[info exists top_layer] ? $top_layer : {not found}}]"
}
if {![regexp {top_supply_layer = "(\w+)"} $limits -> top_supply]} { lappend problems "no top supply layer in the specification's limits" }
dict for {name layer} $layer_of {
    if {$layer ni $allowed} { lappend problems "pin $name on $layer" }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $top_supply} { lappend problems "supply pin of [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
if {!$supply_pins} { lappend problems "no supply pins" }
# decoder opcodes: PATH JUNCTION SHORT VWIRE (0 to 3) start a path on a layer,
# POINT and POINT_EXT (4, 5) extend it, VIA and TECH_VIA (6, 7) change its layer,
# END_DECODE is 12. A path may start on M1 at a pin and leave it by a via at
# once, so a layer below the lowest counts only where a wire runs on it; any
# wire or via landing above the highest counts.
set highest_index [lsearch $routing_layers $highest]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set found ""
    while {[set op [$decoder next]] != 12} {
        if {$op <= 3 || $op == 6 || $op == 7} {
            set layer [[$decoder getLayer] getName]
            if {[lsearch $routing_layers $layer] > $highest_index} { set found $layer }
            if {$op <= 3} { set last {} }
        } elseif {$op == 4 || $op == 5} {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {[llength $last] && $point ne $last && $layer ni $allowed} { set found $layer }
            set last $point
        }
        if {$found ne ""} break
    }
    if {$found ne ""} { lappend problems "[$net getName] routed on $found" }
}
verdict "routing layers" $problems [format ": signals on %s to %s, %d supply pins on %s, %s" $lowest $highest $supply_pins $top_supply \
    [expr {$routed ? "$routed routed nets" : "no signal wires yet"}]]

# the next scan input behind a net, through repeaters
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# scan chains
set flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
set stitched 0
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set problems {}
if {!$stitched} {
    puts "N/A   scan chains: not yet applicable, no chain is stitched in this database ([llength $flops] scan flip-flops)"
} else {
    set domains {}
    foreach flop $flops { dict set domains $flop [clock_source $flop] }
    set firsts [dict keys [synchroniser_pairs $domains]]
    set seen {}
    set lengths {}
    for {set index 0} {$index < $clock_chains + 1} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set next [next_in_chain [$bterm getNet]]
        set length 0
        set chain_domains {}
        set last ""
        while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
            set flop [lindex $next 0 1]
            if {[dict exists $seen $flop]} { lappend problems "chain $index loops at [$flop getName]"; break }
            dict set seen $flop $index
            dict set chain_domains [dict get $domains $flop] 1
            incr length
            set last $flop
            set next [next_in_chain [[$flop findITerm QN] getNet]]
        }
        if {[llength $next] != 1 || [lindex $next 0] ne [list port "scan_out\[$index\]"]} {
            lappend problems "chain $index does not end on scan_out\[$index\] after $length flip-flops"
        }
        if {$last ne "" && $last in $firsts} { lappend problems "chain $index ends on the synchroniser first stage [$last getName]" }
        set expected [expr {$index == $clock_chains ? "hclk" : "clk"}]
        if {[dict keys $chain_domains] ne [list $expected]} { lappend problems "chain $index holds [join [dict keys $chain_domains] {, }] flip-flops, $expected planned" }
        lappend lengths $length
    }
    if {[dict size $seen] != [llength $flops]} { lappend problems "[expr {[llength $flops] - [dict size $seen]}] scan flip-flops on no chain" }
    set clock_lengths [lrange $lengths 0 end-1]
    set shortest [tcl::mathfunc::min {*}$clock_lengths]
    set longest [tcl::mathfunc::max {*}$clock_lengths]
    if {$shortest == 0 || $longest > 1.1 * $shortest} { lappend problems "clk chains from $shortest to $longest flip-flops, more than 10% apart" }
    verdict "scan chains" $problems ": lengths [join $lengths { }]"
}

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
