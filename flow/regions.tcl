# Global placement seeded at the inner corner.
#
# The Specification's floorplan puts the ingress FIFOs, decode and the merge
# line table and decision around the inner corner of the L. Left to itself,
# global placement put the command FIFO slots and the decoded input register
# in the south arm and the line table in the west arm, so the decision path
# crossed about 100 um twice (runs/route-17.rst). Here a first global
# placement holds the decision's registers in an exclusive box under the inner
# corner; the box is then released and a second global placement starts from
# the first one's positions without its initial placement, so the decision's
# logic may join its registers while they keep their side of the die
# (runs/seed-1.rst).

# registers and clock gates whose names match corner_region_members
proc corner_region_members {} {
    global corner_region_members
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $corner_region_members {
            if {[string match $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} { stage_fail "no register matches the corner region" }
    return $members
}

# The box spans the south arm between the macros west and east of the corner,
# with its top on the notch's south edge, and has as many rows as the members
# need at corner_region_density. An L of two boxes around the corner was
# tried, and global_placement bins a region over its bounding box, which left
# it a negative free area.
proc corner_region_box {member_area} {
    global macro_halo macro_channel corner_region_density
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [notch_box] corner
    set halo [expr {round($macro_halo * $dbu)}]
    set channel [expr {round($macro_channel * $dbu)}]
    set core [$block getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box yMin] >= $corner} continue
        set facing_east [expr {[$inst getOrient] eq "MY"}]
        if {[$box xMax] <= $corner} {
            set edge [expr {[$box xMax] + ($facing_east ? $channel : $halo)}]
            if {$edge > $left} { set left $edge }
        } else {
            set edge [expr {[$box xMin] - ($facing_east ? $halo : $channel)}]
            if {$edge < $right} { set right $edge }
        }
    }
    set site_step [site_width]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set left [expr {[$core xMin] + $site_step * int(ceil(double($left - [$core xMin]) / $site_step))}]
    set right [expr {[$core xMin] + $site_step * int(floor(double($right - [$core xMin]) / $site_step))}]
    set needed [expr {$member_area / $corner_region_density * $dbu * $dbu}]
    set rows [expr {int(ceil($needed / ($right - $left) / $row_height))}]
    set bottom [expr {$corner - $rows * $row_height}]

    # each macro keeps its halo, and its pin side keeps the channel
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set facing_east [expr {[$inst getOrient] eq "MY"}]
        set x0 [expr {[$box xMin] - ($facing_east ? $halo : $channel)}]
        set x1 [expr {[$box xMax] + ($facing_east ? $channel : $halo)}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x0 < $right && $left < $x1 && $y0 < $corner && $bottom < $y1} {
            stage_fail "the corner region reaches [$inst getName]"
        }
    }
    return [list $left $bottom $right $corner]
}

# Global placement counts every placement blockage against a region, wherever
# the blockage is, and the notch and the channels left the box a negative free
# area and a diverged placement. The blockages are lifted for the first global
# placement alone. The notch has no rows, so its blockage changes nothing
# there, and each channel is held by a fixed block of its own size, read from
# a LEF so that the timer knows its master. Returns what
# restore_placement_blockages needs.
proc lift_placement_blockages {out_dir} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lifted {}
    set channel_sizes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend lifted [list [$blockage isSoft] $corners]
        if {[$blockage isSoft]} { lappend channel_sizes $corners }
        odb::dbBlockage_destroy $blockage
    }
    set lef [open $out_dir/channels.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    set names {}
    foreach corners $channel_sizes {
        lassign $corners x0 y0 x1 y1
        set name channel_keepout_[llength $names]
        lappend names $name
        puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
        puts $lef [format "  SIZE %.3f BY %.3f ;\nEND %s" [expr {($x1 - $x0) / double($dbu)}] \
            [expr {($y1 - $y0) / double($dbu)}] $name]
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef $out_dir/channels.lef
    set cells {}
    foreach corners $channel_sizes name $names {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] $name]
        $cell setLocation {*}[lrange $corners 0 1]
        $cell setPlacementStatus FIRM
        lappend cells $cell
    }
    return [list $cells $lifted]
}

proc restore_placement_blockages {held} {
    set block [ord::get_db_block]
    lassign $held cells lifted
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach item $lifted {
        lassign $item soft corners
        set blockage [odb::dbBlockage_create $block {*}$corners]
        if {$soft} { $blockage setSoft }
    }
}

proc seeded_global_placement {out_dir} {
    global corner_region_type place_density seed_overflow
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members [corner_region_members]
    set member_area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set box [corner_region_box $member_area]
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block corner]
    $region setRegionType $corner_region_type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region corner]
    foreach inst $members { $group addInst $inst }
    set box_area [expr {double($right - $left) * ($top - $bottom) / ($dbu * $dbu)}]
    puts [format "region: corner box (%.2f, %.2f) to (%.2f, %.2f) um, %s" {*}[lmap value $box \
        { expr {$value / double($dbu)} }] $corner_region_type]
    puts [format "region: %d members, %.0f um2 of cells in %.0f um2, %.1f%%" [llength $members] \
        $member_area $box_area [expr {100 * $member_area / $box_area}]]

    set held [lift_placement_blockages $out_dir]
    global_placement -timing_driven -density $place_density
    restore_placement_blockages $held

    # The release. Incremental mode does nothing once every cell is placed, so
    # the second placement starts from the first one's positions by skipping
    # the initial placement, and runs to an overflow of 0.05 (the first one
    # stops at 0.10). Its first iterations pull the cells together again and
    # move the small registers most: the line table's state and the tag free
    # list went about 80 um east, while the slots and the line addresses kept
    # to the corner. A run with a tenfold initial density penalty ended global
    # routing 19 ps worse (runs/seed-1.rst, runs b2 and b3).
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    write_db $out_dir/seed.odb
    puts "region: released, placement continues from $out_dir/seed.odb"
    global_placement -skip_initial_place -timing_driven -density $place_density -overflow $seed_overflow
}
