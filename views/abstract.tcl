source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(VIEWS_DIR)
set work_dir $out_dir/work
read_physical
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlists
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out_dir/lpcb.v
write_verilog -include_pwr_gnd $out_dir/lpcb_power.v

# outline and pins as the database holds them, for the read-back
set die [$block getDieArea]
set notch [notch_outline]
set handle [open $work_dir/outline.txt w]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $handle "notch [lmap value $notch { expr {$value / double($dbu)} }]"
set instances [$block getInsts]
puts $handle "instances [llength $instances]"
puts $handle "logic [llength [lmap inst $instances { if {[[$inst getMaster] getName] in $physical_only} continue; set inst }]]"
close $handle

set handle [open $work_dir/pins.txt w]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $handle [list [$bterm getName] [[$box getTechLayer] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
close $handle

# abstract
# the notch obstructions are dropped from this session's copy first, because
# they would count as occupied layers (Pad among them) and cover the notch
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# every obstruction clipped to the two arms of the L
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
lassign [lmap value $notch { expr {$value / double($dbu)} }] notch_x notch_y
set arms [list [list $x0 $y0 $notch_x $y1] [list $notch_x $y0 $x1 $notch_y]]

set source [open $work_dir/abstract.lef]
set target [open $out_dir/lpcb.lef w]
set in_obs 0
while {[gets $source line] >= 0} {
    if {[string trim $line] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [string trim $line] eq "END"} { set in_obs 0 }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent rx0 ry0 rx1 ry1]} {
        puts $target $line
        continue
    }
    foreach arm $arms {
        lassign $arm ax0 ay0 ax1 ay1
        set cx0 [expr {max($rx0, $ax0)}]
        set cy0 [expr {max($ry0, $ay0)}]
        set cx1 [expr {min($rx1, $ax1)}]
        set cy1 [expr {min($ry1, $ay1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} { puts $target "${indent}RECT  $cx0 $cy0 $cx1 $cy1 ;" }
    }
}
close $source
close $target
