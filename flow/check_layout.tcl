source flow/lib.tcl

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

proc finish {} {
    global failures
    if {$failures} {
        puts "check_layout: $failures items failed"
        exit 1
    }
    puts "check_layout: all items passed"
    exit 0
}

proc stage_fail {message} { error $message }

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# inputs
set corner [setting CHECK_CORNER ""]
set database [setting CHECK_DB build/flow/final/lpcb.odb]
set spef [setting CHECK_SPEF build/flow/final/lpcb.spef]
set report_dir [setting CHECKS_DIR build/checks]
set kit_corners {slow SS fast FF typical TT}
set problems {}
if {![dict exists $kit_corners $corner]} { lappend problems "CHECK_CORNER is '$corner', not slow, fast or typical" }
if {![file exists $database]} { lappend problems "no database $database (CHECK_DB)" }
if {$spef ne "" && ![file exists $spef]} { lappend problems "no parasitics $spef (CHECK_SPEF, empty for placement estimates)" }
verdict "inputs" $problems ": $database at the $corner corner"
if {[llength $problems]} { finish }

# The macros' write clocks are planned ahead of their read clocks by
# macro_write_clock_lead (40 ps at the fast corner, where the tree stage plans
# the taps). At the slow corner the same buffers and wires give 1.65 times that,
# the ratio of the register tree's mean insertion delay between the corners
# (396.3 and 240.5 ps on route-7). The spread budget counts each write clock at
# its arrival plus this planned lead (Specification, section Clock tree).
set write_clock_term wclk
set write_clock_lead [dict create fast $macro_write_clock_lead slow [expr {1.65 * $macro_write_clock_lead}]]

# sign-off's clock slew limit at the typical corner, to which the register files'
# clock pins are held too
set macro_clock_slew_limit 60

# test overrides, to see each check fail: CHECK_SLVT_CEILING (share), CHECK_SPREAD_LIMIT_PS
# (every clock), CHECK_WRITE_LEAD_PS (the planned write-clock lead at this corner) and
# CHECK_MACRO_SLEW_LIMIT_PS (register-file clock pins at the typical corner)
set problems {}
set slvt_ceiling [setting CHECK_SLVT_CEILING $slvt_ceiling]
if {![string is double -strict $slvt_ceiling]} { lappend problems "SLVT ceiling '$slvt_ceiling' is not a number" }
if {[info exists ::env(CHECK_SPREAD_LIMIT_PS)]} {
    if {![string is double -strict $::env(CHECK_SPREAD_LIMIT_PS)]} { lappend problems "spread limit '$::env(CHECK_SPREAD_LIMIT_PS)' is not a number" }
    set clock_spread_limit [dict map {clock limit} $clock_spread_limit { set ::env(CHECK_SPREAD_LIMIT_PS) }]
    puts "NOTE  spread limit overridden to $::env(CHECK_SPREAD_LIMIT_PS) ps"
}
if {[info exists ::env(CHECK_WRITE_LEAD_PS)]} {
    if {![string is double -strict $::env(CHECK_WRITE_LEAD_PS)]} { lappend problems "write-clock lead '$::env(CHECK_WRITE_LEAD_PS)' is not a number" }
    if {[dict exists $write_clock_lead $corner]} { dict set write_clock_lead $corner $::env(CHECK_WRITE_LEAD_PS) }
    puts "NOTE  planned write-clock lead overridden to $::env(CHECK_WRITE_LEAD_PS) ps"
}
if {[info exists ::env(CHECK_SLVT_CEILING)]} { puts "NOTE  SLVT ceiling overridden to $slvt_ceiling" }
set macro_clock_slew_limit [setting CHECK_MACRO_SLEW_LIMIT_PS $macro_clock_slew_limit]
if {![string is double -strict $macro_clock_slew_limit]} { lappend problems "register-file clock slew limit '$macro_clock_slew_limit' is not a number" }
if {[info exists ::env(CHECK_MACRO_SLEW_LIMIT_PS)]} { puts "NOTE  register-file clock slew limit overridden to $macro_clock_slew_limit ps" }
if {[llength $problems]} {
    verdict "overrides" $problems
    finish
}

# one corner per session, because the arrivals of several loaded corners mix
define_corners $corner
set loading {
    foreach flavour $vt_flavours {
        foreach library [cell_libraries [dict get $kit_corners $corner] $flavour] { read_liberty $library }
    }
    foreach library $macro_libraries { read_liberty $library }
    read_db $database
}
if {[catch $loading message]} {
    verdict "loading" [list $message]
    finish
}
set block [ord::get_db_block]

# slvt share of the placed standard cells
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set problems {}
if {$unplaced} { lappend problems "$unplaced standard cells are not placed" }
if {!$cells} {
    lappend problems "no placed standard cells"
    set share 0.0
} else {
    set share [expr {double($slvt) / $cells}]
}
if {$share > $slvt_ceiling} { lappend problems [format "%.2f%% SLVT, above the ceiling of %.2f%%" [expr {100 * $share}] [expr {100 * $slvt_ceiling}]] }
verdict [format "SLVT share: %d of %d cells, %.2f%%" $slvt $cells [expr {100 * $share}]] $problems [format " (ceiling %.0f%%)" [expr {100 * $slvt_ceiling}]]

# nothing of ours in the notch: cells, pins, special wires and every routed shape
# read from the wire encoding, not the guides. A shape that only touches the notch edge
# is outside. RECT patches of the encoding are not decoded, since their rectangle is
# not readable from Tcl in this release.
set problems {}
if {[catch { notch_outline } notch]} {
    verdict "notch kept empty" [list $notch]
    finish
}
lassign $notch notch_x notch_y
set shifted [setting CHECK_NOTCH_SHIFT 0]
if {![string is double -strict $shifted]} {
    verdict "notch kept empty" [list "notch shift '$shifted' is not a number"]
    finish
}
if {$shifted != 0} {
    puts "NOTE  notch moved $shifted um south and west"
    set notch_x [expr {$notch_x - round($shifted * [$block getDbUnitsPerMicron])}]
    set notch_y [expr {$notch_y - round($shifted * [$block getDbUnitsPerMicron])}]
}
proc in_notch {x0 y0 x1 y1} {
    global notch_x notch_y
    return [expr {$x1 > $notch_x && $y1 > $notch_y}]
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend problems "cell [$inst getName]" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend problems "pin [$bterm getName]" }
        }
    }
}

# decoder opcodes: PATH JUNCTION SHORT VWIRE start a path on a layer, POINT and
# POINT_EXT extend it, VIA and TECH_VIA stand at the last point, END_DECODE is 12
set wires 0
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set layer [expr {[$box isVia] ? "a via" : [[$box getTechLayer] getName]}]
                lappend problems "special wire of [$net getName] on $layer"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set half 0
    set last {}
    set found ""
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                set half [expr {[[$decoder getLayer] getWidth] / 2}]
                set last {}
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                incr shapes
                if {[llength $last]} {
                    lassign $last lx ly
                    set box [list [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
                        [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
                } else {
                    set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
                }
                if {[in_notch {*}$box]} { set found "wire on [[$decoder getLayer] getName] at ($x, $y)" }
                set last [list $x $y]
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                incr shapes
                foreach box [$via getBoxes] {
                    if {[in_notch [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
                        set found "via [$via getName] at ($x, $y)"
                    }
                }
                set half [expr {[[$decoder getLayer] getWidth] / 2}]
            }
        }
        if {$found ne ""} break
    }
    if {$found ne ""} { lappend problems "[$net getName]: $found" }
}
if {!$wires} { lappend problems "no routed net, so nothing was measured" }
verdict "notch kept empty" $problems ": $wires routed nets and $shapes shapes measured"

# functional mode, with the port budgets referred to the built tree
set ::clock_tree_built 1
file mkdir $report_dir
if {[catch { read_constraints constraints/func.sdc $report_dir/layout_constraints_$corner.log } message]} {
    verdict "functional constraints" [list $message]
    finish
}

# parasitics
if {$spef eq ""} {
    puts "NOTE  parasitics are estimated from the placement, not extracted: every figure below is an estimate"
    set_parasitic_model
    estimate_parasitics -placement
} else {
    set report $report_dir/layout_spef_$corner.log
    set failed [catch { tee -file $report -quiet [list read_spef $spef] } message]
    set handle [open $report]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} [read $handle]]
    close $handle
    if {$failed && ![llength $warnings]} { lappend warnings $message }
    verdict "parasitics from $spef" $warnings
    if {[llength $warnings]} { finish }
}

# insertion delay and spread at every register and macro clock pin
if {[catch { ::clock_arrival::latencies } arrivals]} {
    verdict "clock arrivals" [list $arrivals]
    finish
}
set sinks [lmap pin [sta::all_registers -clock_pins] {
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
    set pin
}]

# the timer lists no macro write clock as a register pin, because it has no arc to an output
foreach master $macro_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *]] {
        if {[get_name $pin] ni $macro_clock_terms || $pin in $sinks} continue
        lappend sinks $pin
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] { dict set arrivals $clock $pin $corners }
    }
}
set spread_clocks {clk hclk}
if {![dict exists $write_clock_lead $corner]} {
    puts "NOTE  clock spread and insertion are not judged at the $corner corner, because their limits and the planned write-clock lead are set for the slow and fast corners"
    set spread_clocks {}
}
foreach clock $spread_clocks {
    set problems {}
    set item "clock $clock at $corner"
    if {![llength [get_clocks -quiet $clock]]} {
        verdict $item [list "no clock $clock in constraints/func.sdc"]
        continue
    }
    if {![[lindex [get_clocks $clock] 0] is_propagated]} { lappend problems "the clock is ideal" }

    # a built tree leaves nothing but buffers and inverters on the port net
    set bterm [$block findBTerm $clock]
    set direct 0
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
            if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} { incr direct }
        }
    }
    if {$direct} { lappend problems "$direct clock pins hang on the $clock port net, so no clock tree is built" }

    # each value: arrival with a write clock's planned lead added, arrival, pin
    set values {}
    set seen {}
    set write_clocks 0
    if {[dict exists $arrivals $clock]} {
        dict for {pin corners} [dict get $arrivals $clock] {
            set lead 0.0
            if {[get_name $pin] eq $write_clock_term
                && [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                set lead [dict get $write_clock_lead $corner]
                incr write_clocks
            }
            dict for {name seconds} $corners {
                dict set seen $name 1
                set arrival [expr {$seconds * 1e12}]
                lappend values [list [expr {$arrival + $lead}] $arrival [get_full_name $pin]]
            }
        }
    }
    if {[llength $values] && [dict keys $seen] ne [list $corner]} { lappend problems "arrivals at the corners [dict keys $seen], $corner only expected" }
    if {![llength $values]} {
        lappend problems "no register clock pin has an arrival"
        verdict $item $problems
        continue
    }
    # the spread over the planned figures, the insertion over the arrivals
    set values [lsort -real -index 0 $values]
    lassign [lindex $values 0] low low_arrival earliest
    lassign [lindex $values end] high high_arrival latest
    set spread [expr {$high - $low}]
    set times [lsort -real [lmap value $values { lindex $value 1 }]]
    set first [lindex $times 0]
    set last [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append item [format ": %d sinks, arrivals min %.1f, mean %.1f, max %.1f ps" [llength $times] $first $mean $last]
    append item [format "; %d write clocks counted %.1f ps later, spread %.1f ps" $write_clocks [dict get $write_clock_lead $corner] $spread]

    set note ""
    foreach {limits figure label} [list $clock_spread_limit $spread spread $insertion_limit $last insertion] {
        if {![dict exists $limits $clock] || ![string is double -strict [dict get $limits $clock]]} {
            lappend problems "no $label limit for $clock in flow/settings.tcl"
            continue
        }
        set limit [dict get $limits $clock]
        if {$figure > $limit} { lappend problems [format "%s %.1f ps over the limit of %s ps" $label $figure $limit] }
        lappend note "$label limit $limit ps"
    }
    if {[llength $problems]} {
        lappend problems [format "earliest %.1f ps (arrival %.1f) at %s" $low $low_arrival $earliest] \
            [format "latest %.1f ps (arrival %.1f) at %s" $high $high_arrival $latest]
    }
    verdict $item $problems " ([join $note {, }])"
}

# clock pins that no clock reaches drop out of the figures above
set clocked {}
dict for {clock pins} $arrivals { foreach pin [dict keys $pins] { dict set clocked $pin 1 } }
set problems {}
foreach pin $sinks {
    if {![dict exists $clocked $pin]} { lappend problems "no clock at [get_full_name $pin]" }
}
if {![llength $sinks]} { lappend problems "no register clock pins" }
verdict "every register and macro clock pin clocked" $problems ": [llength $sinks] pins"

# lowest and highest transition index of a Liberty file's timing tables, per cell
# and pin in ps, narrowed over every table indexed by that pin
proc transition_ranges {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    set scale ""
    set templates {}
    set found {}
    set stack {}
    foreach {token group argument close key value complex values} [regexp -all -inline \
            {(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;} $text] {
        if {$group ne ""} {
            lappend stack [dict create group $group name [string trim $argument "\" "] attributes {} tables {}]
            continue
        }
        if {![llength $stack]} { error "$file: unbalanced group" }
        set frame [lindex $stack end]
        if {$close eq ""} {
            if {$key ne ""} {
                dict set frame attributes $key [string trim $value "\" \t\n"]
            } else {
                dict set frame attributes $complex [string trim $values "\" \t\n"]
            }
            lset stack end $frame
            continue
        }
        set stack [lrange $stack 0 end-1]
        set attributes [dict get $frame attributes]
        switch [dict get $frame group] {
            library {
                if {![dict exists $attributes time_unit] || ![regexp {^(\d+)(ns|ps)$} [dict get $attributes time_unit] -> count unit]} {
                    error "$file: no time_unit in ns or ps"
                }
                set scale [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
            }
            lu_table_template {
                dict set templates [dict get $frame name] $attributes
            }
            timing {
                # the cell and the pin that own this timing group
                set cell ""
                set owner ""
                foreach outer [lreverse $stack] {
                    if {$owner eq "" && [dict get $outer group] in {pin bus}} { set owner [dict get $outer name] }
                    if {[dict get $outer group] eq "cell"} { set cell [dict get $outer name]; break }
                }
                set related [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : ""}]
                foreach table [dict get $frame tables] {
                    lassign $table kind template table_attributes
                    if {![dict exists $templates $template]} continue
                    set axes [dict merge [dict get $templates $template] $table_attributes]
                    foreach axis {1 2 3} {
                        if {![dict exists $axes variable_$axis]} continue
                        switch [dict get $axes variable_$axis] {
                            input_net_transition - related_pin_transition { set pins $related }
                            constrained_pin_transition { set pins $owner }
                            default { continue }
                        }
                        if {![dict exists $axes index_$axis]} { error "$file: $cell/$owner $kind has no index_$axis" }
                        set index [lsort -real [regexp -all -inline {[-+0-9.eE]+} [dict get $axes index_$axis]]]
                        foreach pin $pins {
                            lappend found [list $cell $pin [lindex $index 0] [lindex $index end]]
                        }
                    }
                }
            }
            default {
                if {[llength $stack] && [dict get [lindex $stack end] group] eq "timing"} {
                    set parent [lindex $stack end]
                    dict lappend parent tables [list [dict get $frame group] [dict get $frame name] $attributes]
                    lset stack end $parent
                }
            }
        }
    }
    if {[llength $stack] || $scale eq ""} { error "$file: unbalanced groups or no library group" }

    # narrowest range over the tables, in ps
    set ranges {}
    foreach entry $found {
        lassign $entry cell pin low high
        set low [expr {$low * $scale}]
        set high [expr {$high * $scale}]
        if {[dict exists $ranges $cell $pin]} {
            lassign [dict get $ranges $cell $pin] old_low old_high tables
            dict set ranges $cell $pin [list [expr {max($low, $old_low)}] [expr {min($high, $old_high)}] [incr tables]]
        } else {
            dict set ranges $cell $pin [list $low $high 1]
        }
    }
    return $ranges
}

# register-file clock pins within the transition range of their Liberty tables, and
# within the sign-off slew limit at the typical corner
set problems {}
set ranges {}
foreach library $macro_libraries {
    if {[catch { transition_ranges $library } found]} {
        lappend problems "cannot read the clock transition range: $found"
        continue
    }
    dict for {master terms} $found {
        dict for {term range} $terms {
            if {$master in $macro_masters && $term in $macro_clock_terms} { dict set ranges $master $term [concat $range [list $library]] }
        }
    }
}
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set slews {}
foreach master $macro_masters {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} { lappend problems "no $master in the database" }
    foreach term $macro_clock_terms {
        set low ""
        set high ""
        if {[dict exists $ranges $master $term]} {
            lassign [dict get $ranges $master $term] low high
        } else {
            lappend problems "no timing table of $master is indexed by the $term transition"
        }
        set count 0
        foreach pin [get_pins -quiet -of_objects $cells] {
            if {[get_name $pin] ne $term} continue
            incr count
            set rise [expr {[get_property $pin slew_max_rise] * $to_ps}]
            set fall [expr {[get_property $pin slew_max_fall] * $to_ps}]
            lappend slews [list [expr {max($rise, $fall)}] $rise $fall [get_full_name $pin] $master $low $high]
        }
        if {$count != [llength $cells]} { lappend problems "$count $term pins on [llength $cells] $master macros" }
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry $slews {
    lassign $entry slew rise fall pin master low high
    if {$high ne "" && ($slew > $high || $slew < $low)} {
        lappend problems [format "%s: %.1f ps, outside the %.0f to %.0f ps characterized for %s" $pin $slew $low $high $master]
    } elseif {$corner eq "typical" && $slew > $macro_clock_slew_limit} {
        lappend problems [format "%s: %.1f ps, over the limit of %s ps" $pin $slew $macro_clock_slew_limit]
    }
}
set item "register-file clock pin slew at $corner"
if {[llength $slews]} {
    append item [format ": %d pins, %.1f to %.1f ps" [llength $slews] [lindex $slews end 0] [lindex $slews 0 0]]
}
set characterized {}
dict for {master terms} $ranges {
    dict for {term range} $terms { lappend characterized [format "%.0f to %.0f ps" {*}[lrange $range 0 1]] }
}
set note " (characterized [join [lsort -unique $characterized] {, }]"
if {![llength $characterized]} { set note " (characterized range not read" }
if {$corner eq "typical"} {
    append note ", limit $macro_clock_slew_limit ps)"
} else {
    append note ", the $macro_clock_slew_limit ps limit applies at the typical corner)"
}
if {![llength $slews]} { lappend problems "no register-file clock pin found" }
verdict $item $problems $note
dict for {master terms} $ranges {
    dict for {term range} $terms {
        lassign $range low high tables library
        puts [format "  %s %s characterized %.1f to %.1f ps in %d timing tables of %s" $master $term $low $high $tables $library]
    }
}
puts "  slew ps (rise, fall), pin, master, worst first"
foreach entry $slews {
    lassign $entry slew rise fall pin master
    puts [format "  %6.1f (%.1f, %.1f) %s %s" $slew $rise $fall $pin $master]
}

finish
