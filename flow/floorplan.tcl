source flow/lib.tcl
source flow/pins.tcl
source flow/scan.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_verilog $::env(NETLIST)
link_design lpcb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# scan flops before sizing, so that the outline counts them
swap_scan_flops

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_side [expr {2.16 * ceil(sqrt($needed / (1.0 - $notch_share)) / 2.16)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, L of %.0f um2 at %.0f%%, box side %.2f um" \
    $cell_area $macro_area $needed [expr {100 * $target_utilization}] $derived_side]
if {$die_side eq ""} {
    set die_side $derived_side
    set notch_side [expr {$die_side * sqrt($notch_share)}]
}
set l_area [expr {$die_side * $die_side - $notch_side * $notch_side}]
puts [format "outline: box %.2f um, notch %.2f um, L %.0f um2, utilization of the L %.1f%%" \
    $die_side $notch_side $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

set inner [expr {$die_side - $notch_side}]
set core_top [expr {$die_side - $die_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $die_margin $die_margin $core_top $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# notch: no rows, no cells and no wires of ours
set row_limit [expr {round(($inner - $die_margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_limit || [$box xMax] <= $row_limit} continue
    set site_object [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($row_limit - $x) / [$site_object getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object $x $y $orient HORIZONTAL $sites [$site_object getWidth]
}
create_blockage -region [list [expr {$inner - $die_margin}] [expr {$inner - $die_margin}] $die_side $die_side]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($inner * $dbu)}] [expr {round($inner * $dbu)}] \
        [expr {round($die_side * $dbu)}] [expr {round($die_side * $dbu)}]
}

# pins
set corner_gap [expr {round($corner_clearance * $dbu)}]
set pin_depth [expr {round(0.24 * $dbu)}]
set die_dbu [expr {round($die_side * $dbu)}]
set inner_dbu [expr {round($inner * $dbu)}]
set by_edge {}
foreach item [planned_pins $block] {
    lassign $item edge group name
    dict lappend by_edge $edge [list $group $name]
}

proc put_pin {name layer_name along edge} {
    global block tech pin_depth die_dbu inner_dbu
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    switch $edge {
        west        { odb::dbBox_create $bpin $layer 0 [expr {$along - $half}] $pin_depth [expr {$along + $half}] }
        notch_west  { odb::dbBox_create $bpin $layer [expr {$inner_dbu - $pin_depth}] [expr {$along - $half}] $inner_dbu [expr {$along + $half}] }
        south       { odb::dbBox_create $bpin $layer [expr {$along - $half}] 0 [expr {$along + $half}] $pin_depth }
        notch_south { odb::dbBox_create $bpin $layer [expr {$along - $half}] [expr {$inner_dbu - $pin_depth}] [expr {$along + $half}] $inner_dbu }
    }
    $bpin setPlacementStatus FIRM
}

# on track: tracks start at 12 nm on M4 and M5, with a 48 nm pitch
proc on_track {position} {
    return [expr {12 + 48 * round(($position - 12) / 48.0)}]
}

# edges that fill from one end at an even pitch
foreach {edge layer start end} [list \
        notch_west $pin_layer_horizontal [expr {$inner_dbu + $corner_gap}] [expr {$die_dbu - $corner_gap}] \
        notch_south $pin_layer_vertical [expr {$inner_dbu + $corner_gap}] [expr {$die_dbu - $corner_gap}] \
        west $pin_layer_horizontal [expr {$die_dbu - $corner_gap}] $corner_gap] {
    set pins [dict get $by_edge $edge]
    set span [expr {abs($end - $start)}]
    set pitch [expr {48 * int($span / (48.0 * [llength $pins]))}]
    if {$pitch < 144} { stage_fail "[llength $pins] pins do not fit on the $edge edge" }
    set direction [expr {$end > $start ? 1 : -1}]
    set position $start
    foreach pin $pins {
        put_pin [lindex $pin 1] $layer [on_track $position] $edge
        incr position [expr {$direction * $pitch}]
    }
    puts "pins: $edge edge, [llength $pins] pins at [expr {$pitch / double($dbu)}] um"
}

# south edge: clocks and resets in the middle, AHB to the west, scan to the east
set pins [dict get $by_edge south]
set groups {}
foreach pin $pins { dict lappend groups [lindex $pin 0] [lindex $pin 1] }
set middle [expr {$die_dbu / 2}]
set clock_pitch [expr {round($clock_pin_pitch * $dbu)}]
set names [dict get $groups clocks]
set position [expr {$middle - $clock_pitch * ([llength $names] - 1) / 2}]
foreach name $names {
    put_pin $name $pin_layer_vertical [on_track $position] south
    incr position $clock_pitch
}
set dense 192
set names [dict get $groups ahb]
set position [expr {$middle - $clock_pitch * [llength [dict get $groups clocks]] / 2 - $clock_pitch - $dense * ([llength $names] - 1)}]
foreach name $names {
    put_pin $name $pin_layer_vertical [on_track $position] south
    incr position $dense
}
set position [expr {$middle + $clock_pitch * [llength [dict get $groups clocks]] / 2 + $clock_pitch}]
foreach name [dict get $groups scan] {
    put_pin $name $pin_layer_vertical [on_track $position] south
    incr position $dense
}

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} continue; $bterm getName }]
if {[llength $unplaced]} { stage_fail "ports outside the pin plan: [lrange $unplaced 0 9]" }

# macros
source flow/macros.tcl

# taps, then the grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pdn.tcl

# checks
check_macros
check_supplies $out_dir/supply 0
write_db $out_dir/lpcb.odb
