# spare cells for the credit-return ECO
set spare_prefix spare_
set spare_groups {
    credit {u_credit.*}
    line_buffer {u_line_buffer.stage_* u_line_buffer.*.u_ram.wr_*}
}
set spare_set {
    SDFHx1_ASAP7_75t_L 10
    NAND2x1_ASAP7_75t_L 6
    NOR2x1_ASAP7_75t_L 6
    AND2x2_ASAP7_75t_L 10
    AND3x1_ASAP7_75t_L 2
    OR3x1_ASAP7_75t_L 2
    OR4x1_ASAP7_75t_L 1
    INVx2_ASAP7_75t_L 4
    XOR2x1_ASAP7_75t_L 4
    XNOR2x1_ASAP7_75t_L 4
    AO22x1_ASAP7_75t_L 3
    AOI22x1_ASAP7_75t_L 3
    AO21x1_ASAP7_75t_L 2
    OA21x2_ASAP7_75t_L 2
    BUFx4_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spares_per_tie 4
set spare_row_step 3
set spare_gap_sites 2

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lvt masters that the flow allows
set spare_masters {}
foreach master [concat [dict keys $spare_set] $spare_tie] {
    if {![string match *_ASAP7_75t_L $master]} { stage_fail "spare cell $master is not LVT" }
    foreach pattern $flow_dont_use {
        if {[string match $pattern $master]} { stage_fail "spare cell $master is barred by $pattern" }
    }
    set object [$db findMaster $master]
    if {$object eq "NULL"} { stage_fail "no master $master for the spare cells" }
    dict set spare_masters $master $object
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# each group sits at the median place of the registers that the ECO joins,
# so that a stray register far from the rest does not pull it away
set anchors {}
foreach {group patterns} $spare_groups {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} { stage_fail "no register matches $patterns for the $group spares" }
    dict set anchors $group [list [median $xs] [median $ys]]
}

# macro boxes with their halo, which a row of spares must clear
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# a row of spares centred on x, moved east or west off any macro it would overlap
proc clear_of_macros {x y width height} {
    global macro_boxes
    set left [expr {$x - $width / 2}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $left + $width && $y < $y1 && $y0 < $y + $height} {
            set left [expr {abs($x - $x1) < abs($x - $x0) ? $x1 : $x0 - $width}]
        }
    }
    return $left
}

# cells in rows, one tie cell leading each row
# spare flops are scan flops on scan_en, with SI left open and a net on QN for
# the stitching that follows, so the chains take them in and the ECO's
# registers need no stitching
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set site_step [site_width]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {$spare_gap_sites * $site_step}]
set tie_master [dict get $spare_masters $spare_tie]
set spare_total 0
set held {}
foreach {group anchor} $anchors {
    lassign $anchor anchor_x anchor_y
    set cells {}
    dict for {master count} $spare_set {
        for {set index 0} {$index < $count} {incr index} { lappend cells $master }
    }
    set rows [expr {([llength $cells] + $spares_per_tie - 1) / $spares_per_tie}]
    set counters {}
    set ties 0
    for {set row 0} {$row < $rows} {incr row} {
        set members [lrange $cells [expr {$row * $spares_per_tie}] [expr {($row + 1) * $spares_per_tie - 1}]]
        set width [$tie_master getWidth]
        foreach master $members { incr width [expr {$gap + [[dict get $spare_masters $master] getWidth]}] }
        set y [expr {$anchor_y + ($row - $rows / 2) * $spare_row_step * $row_height}]
        set x [clear_of_macros $anchor_x $y $width $row_height]

        set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${group}_tielo_$ties]
        set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tie_$ties]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [expr {[$tie_master getWidth] + $gap}]
        incr ties

        lappend held $tie $tie_net
        foreach master $members {
            set kind [string tolower [lindex [split $master _] 0]]
            set number [expr {[dict exists $counters $kind] ? [dict get $counters $kind] : 0}]
            dict set counters $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block [dict get $spare_masters $master] ${spare_prefix}${group}_${kind}_$number]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable_net
                } elseif {$pin ne "SI"} {
                    $iterm connect $tie_net
                }
            }
            if {[is_flop $inst]} {
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [expr {[[$inst getMaster] getWidth] + $gap}]

            # The tree builder must reach a flop's clock pin, and a dont_touch
            # instance refuses the connection (ODB-0370), so flops stay free.
            if {![is_flop $inst]} { lappend held $inst }
        }
    }
    incr spare_total [llength $cells]
    puts [format "spares: %s, %d cells and %d tie cells at (%.2f, %.2f) um" $group [llength $cells] $ties \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}

# global_connect skips a dont_touch instance (ODB-0383), so supplies go first
global_connect
foreach object $held { $object setDoNotTouch 1 }
puts "spares: $spare_total cells in [dict size $anchors] groups"
