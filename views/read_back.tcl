source flow/lib.tcl

set out_dir $::env(VIEWS_DIR)
set report [open $out_dir/work/read_back_block.rpt w]
set failures 0

proc note {line} {
    global report
    puts $report $line
    flush $report
    puts $line
}

proc failure {line} {
    global failures
    incr failures
    note "FAIL $line"
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc microns {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# outline and pins of the database
set handle [open $out_dir/work/outline.txt]
foreach line [split [string trim [read $handle]] \n] { set outline([lindex $line 0]) [lrange $line 1 end] }
close $handle
set handle [open $out_dir/work/pins.txt]
set expected_order {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name layer x0 y0 x1 y1
    if {$name ni $expected_order} { lappend expected_order $name }
    dict lappend expected_shapes $name [list $layer $x0 $y0 $x1 $y1]
}
close $handle

# abstract
read_lef $tech_lef
read_lef $out_dir/lpcb.lef
set master [[ord::get_db] findMaster lpcb]
if {$master eq "NULL"} {
    failure "lpcb.lef: no macro lpcb"
} else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    note "lpcb.lef: macro [$master getName], class [$master getType], size [join $size { x }] um"
    lassign $outline(die) x0 y0 x1 y1
    if {$size != [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]} { failure "size is not the bounding box $outline(die)" }

    set handle [open $out_dir/lpcb.lef]
    set order [regexp -all -inline -line {^  PIN (\S+)$} [read $handle]]
    close $handle
    set order [lmap {line name} $order { set name }]
    note "  pins: [llength $order], database [llength $expected_order], same order [expr {$order eq $expected_order}]"
    if {$order ne $expected_order} { failure "pin order differs from the database" }

    set moved {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box]] }
        }
        if {![dict exists $expected_shapes $name] || [lsort $shapes] ne [lsort [dict get $expected_shapes $name]]} { lappend moved $name }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "$name [$mterm getSigType] on [lsort -unique [lmap shape $shapes { lindex $shape 0 }]], [llength $shapes] shapes"
            if {[lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ne "M9"} { failure "$name is not on M9 alone" }
        }
    }
    note "  pin shapes that differ from the database: [llength $moved]"
    if {[llength $moved]} { failure "[llength $moved] pins differ, first [lrange $moved 0 4]" }
    foreach line $supplies { note "  supply $line" }
    if {[llength $supplies] != 2} { failure "[llength $supplies] supply pins, VDD and VSS expected" }

    set layers {}
    set inside 0
    set outside 0
    foreach box [$master getObstructions] {
        set rect [microns $box]
        dict incr layers [[$box getTechLayer] getName]
        if {[overlap $rect $outline(notch)]} { incr inside }
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 < $x0 || $ry0 < $y0 || $rx1 > $x1 || $ry1 > $y1} { incr outside }
    }
    note "  obstructions: [llength [$master getObstructions]] rectangles on [dict size $layers] layers ([join [dict keys $layers] { }])"
    note "  notch $outline(notch): $inside obstructions enter it, $outside lie outside the bounding box"
    if {$inside || $outside} { failure "obstructions enter the notch or leave the bounding box" }
    if {![dict size $layers]} { failure "no obstructions" }
}

# timing models, one per corner
define_corners slow fast
set lef_signals [lsort [lmap name $expected_order { if {$name in {VDD VSS}} continue; set name }]]
foreach corner {slow fast} {
    read_liberty -corner $corner $out_dir/lpcb_$corner.lib
    set library [sta::find_liberty lpcb_$corner]
    if {$library eq "NULL"} { failure "lpcb_$corner.lib: no library lpcb_$corner"; continue }
    set cell [$library find_liberty_cell lpcb]
    if {$cell eq "NULL"} { failure "lpcb_$corner.lib: no cell lpcb"; continue }

    set bits {}
    set buses 0
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} { lappend supplies [$port name]; continue }
        if {![$port is_bus]} { lappend bits [$port name]; continue }
        incr buses
        set members [$port member_iterator]
        while {[$members has_next]} { lappend bits [[$members next] name] }
        $members finish
    }
    $ports finish

    set roles {}
    foreach arc_set [$cell timing_arc_sets] { dict incr roles [$arc_set role] }
    note "lpcb_$corner.lib: library lpcb_$corner, cell lpcb, [llength $bits] signal pins ($buses buses), supplies [join $supplies { }]"
    note "  arcs: [join [lmap {role count} $roles { string cat "$count $role" }] {, }]"
    if {[lsort $bits] ne $lef_signals} { failure "lpcb_$corner.lib: signal pins differ from the abstract's" }
    if {[lsort $supplies] ne {VDD VSS}} { failure "lpcb_$corner.lib: supplies are not VDD and VSS pg pins" }
    if {![dict size $roles]} { failure "lpcb_$corner.lib: no timing arcs" }
}

# the block in a wrapper, placed by its abstract and timed by its models
set handle [open $out_dir/lpcb.v]
set header [read $handle 200000]
close $handle
set declarations [regexp -all -inline -line {^ (input|output|inout) (\[\d+:\d+\] )?(\w+);$} $header]
set wrapper [open $out_dir/work/wrapper.v w]
set names [lmap {line direction range name} $declarations { set name }]
puts $wrapper "module lpcb_wrapper ([join $names {, }]);"
foreach {line direction range name} $declarations { puts $wrapper $line }
puts $wrapper "  lpcb u_lpcb ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out_dir/work/wrapper.v
link_design lpcb_wrapper
set instance [[ord::get_db_block] findInst u_lpcb]
note "wrapper: lpcb_wrapper links u_lpcb as [[$instance getMaster] getName], [llength [$instance getITerms]] pins, [llength $names] ports wired"

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports tl_cmd_valid]
set_output_delay -clock clk 0 [get_ports tl_cmd_credit]
# a path end is freed by the next search, so each figure is read at once
proc first_path {corner side args} {
    set paths [find_timing_paths -scenes $corner -path_delay $side {*}$args]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    return [list [expr {[$path data_arrival_time] * 1e12}] [expr {[$path slack] * 1e12}]]
}

set arrivals {}
foreach corner {slow fast} {
    set output [first_path $corner max -to [get_ports tl_cmd_credit]]
    set setup [first_path $corner max -from [get_ports tl_cmd_valid]]
    set hold [first_path $corner min -from [get_ports tl_cmd_valid]]
    if {![llength $output] || ![llength $setup] || ![llength $hold]} {
        failure "wrapper: no arc to tl_cmd_credit or from tl_cmd_valid at $corner"
        continue
    }
    dict set arrivals $corner [lindex $output 0]
    note [format "  %s: clk to tl_cmd_credit %.1f ps, tl_cmd_valid at 0 ps has %.1f ps setup and %.1f ps hold slack" \
        $corner [lindex $output 0] [lindex $setup 1] [lindex $hold 1]]
}
if {[dict size $arrivals] == 2 && [dict get $arrivals fast] >= [dict get $arrivals slow]} {
    failure "wrapper: the fast model is not faster than the slow one"
}

close $report
if {$failures} {
    puts "read-back: $failures failures, see $out_dir/work/read_back_block.rpt"
    exit 1
}
