set groups {}
foreach inst [macro_instances] {
    set found ""
    dict for {group pattern} $macro_groups {
        if {[string match $pattern [$inst getName]]} { set found $group; break }
    }
    if {$found eq ""} { stage_fail "macro [$inst getName] belongs to no group" }
    dict lappend groups $found $inst
}
foreach {group count} {line_buffer 9 tag_table 2 command_queue 2 response_buffer 4} {
    set have [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
    if {$have != $count} { stage_fail "$have macros in $group, $count planned" }
}

proc by_name {insts} {
    set named {}
    foreach inst $insts { lappend named [list [$inst getName] $inst] }
    return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

# x on the site grid, y on the M4 tracks that the macro pins sit on
proc site_up {x} { expr {54 * int(ceil($x / 54.0))} }
proc site_down {x} { expr {54 * int(floor($x / 54.0))} }
proc track_up {y} { expr {48 * int(ceil($y / 48.0))} }
proc track_down {y} { expr {48 * int(floor($y / 48.0))} }

proc put_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc soft_blockage {x0 y0 x1 y1} {
    global dbu
    create_blockage -soft -region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
}

set channel [expr {round($macro_channel * $dbu)}]
set core_low [[$block getCoreArea] yMin]
set core_high [[$block getCoreArea] yMax]
set small [[[lindex [dict get $groups line_buffer] 0] getMaster] getWidth]
set small_height [[[lindex [dict get $groups line_buffer] 0] getMaster] getHeight]
set large [[[lindex [dict get $groups response_buffer] 0] getMaster] getWidth]
set large_height [[[lindex [dict get $groups response_buffer] 0] getMaster] getHeight]
set small_pitch [track_up $small_height]
set large_pitch [track_up $large_height]

# line buffer: three stacks under the north edge of the west arm
# stack A faces the AXI4 write registers at the west edge, stacks B and C face each other across one channel
set stack_x {}
set x [site_up [expr {$core_low + $channel}]]
foreach orient {R0 MY R0} {
    lappend stack_x [list $x $orient]
    set x [site_up [expr {$x + $small + $channel}]]
}
set stack_top [track_down [expr {$core_high - $small_height}]]
set line_macros [by_name [dict get $groups line_buffer]]
set byte_valid [lsearch -inline -glob -all $line_macros $byte_valid_pattern]
set byte_valid [expr {[llength $byte_valid] == 1 ? [lindex $byte_valid 0] : [lindex $line_macros end]}]
set data_macros [lsearch -all -inline -not -exact $line_macros $byte_valid]
set slots [list {*}[lrange $data_macros 0 6] $byte_valid [lindex $data_macros 7]]
foreach inst $slots index {0 1 2 3 4 5 6 7 8} {
    lassign [lindex $stack_x [expr {$index / 3}]] x orient
    put_macro $inst $x [expr {$stack_top - ($index % 3) * $small_pitch}] $orient
}
set stack_bottom [expr {$stack_top - 2 * $small_pitch}]
foreach {left right} [list [lindex $stack_x 0 0] [lindex $stack_x 1 0] [lindex $stack_x 1 0] [lindex $stack_x 2 0]] {
    soft_blockage [expr {$left + $small}] $stack_bottom $right $core_high
}

# tag table and command queue: two columns in the south part of the west arm, facing one channel
set queue_x [site_up [expr {$core_low + $channel}]]
set table_x [site_up [expr {$queue_x + $small + $channel}]]
set pair_bottom [track_up [expr {$core_low + $channel}]]
foreach inst [by_name [dict get $groups command_queue]] row {0 1} {
    put_macro $inst $queue_x [expr {$pair_bottom + $row * $small_pitch}] MY
}
foreach inst [by_name [dict get $groups tag_table]] row {0 1} {
    put_macro $inst $table_x [expr {$pair_bottom + $row * $small_pitch}] R0
}
soft_blockage [expr {$queue_x + $small}] $pair_bottom $table_x [expr {$pair_bottom + $small_pitch + $small_height}]

# response buffer: two columns on the south edge under the notch, facing one channel that opens north
set middle [expr {round(($inner + $notch_side / 2.0) * $dbu)}]
set left_x [site_down [expr {$middle - $channel / 2 - $large}]]
set right_x [site_up [expr {$left_x + $large + $channel}]]
set buffer_bottom [track_up $core_low]
foreach inst [by_name [dict get $groups response_buffer]] slot {0 1 2 3} {
    set x [expr {$slot < 2 ? $left_x : $right_x}]
    set orient [expr {$slot < 2 ? "MY" : "R0"}]
    put_macro $inst $x [expr {$buffer_bottom + ($slot % 2) * $large_pitch}] $orient
}
soft_blockage [expr {$left_x + $large}] $buffer_bottom $right_x [expr {$buffer_bottom + $large_pitch + $large_height}]

foreach inst [by_name [macro_instances]] {
    lassign [$inst getLocation] x y
    puts [format "macro: %-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
