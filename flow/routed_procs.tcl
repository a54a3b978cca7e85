# Extraction drops the router's patches from the database in memory, so it runs
# on a written database in a session of its own and the SPEF is read back here.
proc extract_corners {db spef} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/extract.tcl > $spef.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc failing_endpoints {side corner} {
    return [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
}

# pins over Liberty's slew, capacitance and fanout limits at one corner
proc electrical_misses {corner file} {
    tee -file $file -quiet [list report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators]
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind }
        if {$section ne "" && [string match *VIOLATED* $line]} { dict incr counts $section }
    }
    close $handle
    # the -violators list left out a pin that the worst-pin report shows over its
    # capacitance limit (route-13), so a violated worst pin counts at least one
    foreach kind {slew capacitance} {
        lassign [worst_electrical $kind $corner] pin slack
        if {$pin ne "" && $slack < 0 && ![dict get $counts $kind]} { dict set counts $kind 1 }
    }
    return $counts
}

# The worst pin and its slack against Liberty's slew or capacitance limit at one
# corner, from the worst-pin report, or nothing when no pin has a limit.
proc worst_electrical {kind corner} {
    with_output_to_variable text [list report_check_types -scenes $corner -max_$kind -verbose]
    if {![regexp -line {^Pin (\S+) } $text -> pin]} { return {} }
    if {![regexp -line {^Slack\s+(-?[0-9.]+)} $text -> slack]} { stage_fail "no slack in the worst $kind report of $pin" }
    return [list $pin $slack]
}

# The worst slack of the worst path of each group, in ps. After the rounds'
# edits, sta::worst_slack_scene kept a stale figure: on route-12's second round
# it read -1300.9 ps of setup where the worst path of every group read -67.2 ps,
# and -1019.1 ps at FF with no failing endpoint.
proc worst_path_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { stage_fail "no $side path at the $corner corner" }
    return $worst
}

proc summary {label file} {
    foreach corner {slow fast} {
        set worst_setup [worst_path_slack max $corner]
        set worst_hold [worst_path_slack min $corner]
        set misses [electrical_misses $corner [file rootname $file]_$corner.rpt]
        puts [format "eco %s, %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew, %d capacitance, %d fanout" \
            $label $corner $worst_setup [failing_endpoints max $corner] $worst_hold [failing_endpoints min $corner] \
            [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
    }
}

# Cells on failing paths take their SLVT twin, whose layout and pins are the
# LVT cell's. Cells short of hold slack keep theirs.
proc swap_to_slvt {rounds hold_floor} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                dict set candidates [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
            }
        }
        set count 0
        set block [ord::get_db_block]
        dict for {name pin} $candidates {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|TAP|FILL|TIE)} $base]} continue
            set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
            if {$twin eq ""} continue
            set hold [get_property [get_pins $pin] slack_min]
            if {$hold ne "" && $hold < $hold_floor} continue
            replace_cell [get_cells $name] $twin
            incr count
        }
        puts "eco round $round: [dict size $candidates] cells on failing paths, $count swapped to SLVT"
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}

# Delay cells for hold repair, weakest first, with the median delay of each at
# SS on the final database of route-11 (ps); at FF each gives 14.0, 18.8 and
# 32.6 ps. A load takes the cell its hold need calls for, or the strongest weaker
# one, only where its setup slack at SS covers that cell's delay there and the
# reserve. A fixed setup floor of 60 ps left a load of route-11 at -4.4 ps of
# hold with 46.2 ps of setup to spare, where one HB1xp67 costs 32.8 ps, and it let
# an HB4xp67 (70 ps) onto a load with 60 ps.
set ::hold_delay_cells {HB1xp67_ASAP7_75t_L 32.8 HB2xp67_ASAP7_75t_L 44.7 HB4xp67_ASAP7_75t_L 70.0}

proc hold_wanted_cell {needed} {
    return [expr {$needed > 30 ? "HB4xp67_ASAP7_75t_L" : ($needed > 15 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L")}]
}

proc hold_cell_cost {cell} {
    return [dict get $::hold_delay_cells $cell]
}

proc hold_delay_cell {needed setup_slack reserve} {
    set wanted [hold_wanted_cell $needed]
    set fitting ""
    foreach {cell cost} $::hold_delay_cells {
        if {$setup_slack >= $cost + $reserve} { set fitting $cell }
        if {$cell eq $wanted} break
    }
    return $fitting
}

# A load whose setup slack at SS can't pay for its hold cell takes it from its
# worst setup path: the combinational cell with the longest delay on that path
# takes its SLVT twin or a larger SLVT cell of its function, and the path is read
# again, until the slack reaches wanted ps or limit cells have changed. A cell
# whose own hold slack is below hold_floor keeps its master, as in swap_to_slvt,
# so a cell on the load's failing hold path is never sped up. On route-12's
# second round a load at -1.8 ps of hold had 42.3 ps of setup where its HB1xp67
# needed 42.8, with an AOI22x1 on its setup path taking 91 ps into 15.8 fF.
proc recover_setup_for_hold {pin_name wanted hold_floor {limit 4}} {
    set block [ord::get_db_block]
    set changed 0
    while {$changed < $limit} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin slack_max] >= $wanted} break
        set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1] 0]
        if {$path eq ""} break
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
                lappend stages [list [expr {$arrival - $previous}] [get_full_name $point_pin]]
            }
            set previous $arrival
        }
        set done 0
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lassign $stage delay out_pin
            set hold [get_property [get_pins $out_pin] slack_min]
            if {$hold ne "" && $hold < $hold_floor} continue
            set name [get_full_name [get_cells -of_objects [get_pins $out_pin]]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF|ICG|HB|TAP|FILL|TIE|DHL|DLL)} [$master getName]]} continue
            set stronger [stronger_master $master]
            if {$stronger eq "NULL"} continue
            set lib_cell [lindex [get_lib_cells -quiet */[$stronger getName]] 0]
            if {$lib_cell eq ""} continue
            replace_cell [get_cells $name] $lib_cell
            puts [format "hold setup recovery: %s from %s to %s (%.1f ps on the path to %s)" \
                $name [$master getName] [$stronger getName] $delay $pin_name]
            incr changed
            set done 1
            break
        }
        if {!$done} break
    }
    return $changed
}

# Hold misses on the extracted parasitics. Each net's failing loads are put behind
# delay cells in groups of nearby loads, at most group_size to a cell and within
# group_span um, so that no cell breaks Liberty's slew or capacitance limit.
proc repair_hold_extracted {rounds margin setup_reserve group_size group_span prefix {only_nets {}}} {
    set inserted 0
    set skipped 0
    set refused 0
    for {set round 0} {$round < $rounds} {incr round} {
        # path objects die at the next timing query, so names and slacks are copied first
        set failing {}
        set recovered 0
        # the loads left short of setup slack are those of the last round read
        set skipped 0
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 \
                    -endpoint_path_count 1 -slack_max $margin] {
                set name [get_full_name [$path pin]]
                set needed [expr {$margin - [sta::time_sta_ui [$path slack]]}]
                if {![dict exists $failing $name] || [dict get $failing $name] < $needed} {
                    dict set failing $name $needed
                }
            }
        }
        # loads by net and delay cell, so that a group never takes a cell that
        # one of its loads can't afford
        set loads {}
        dict for {name needed} $failing {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [$pin is_top_level_port]} { incr refused; continue }
            set cell [hold_delay_cell $needed [get_property $pin slack_max] $setup_reserve]
            if {$cell eq ""} {
                # the load's setup path gives up its slowest stages first, and the
                # load is tried again in the next round, if there is one; an ECO's
                # repair, held to its own nets, changes no frozen cell for this
                set sped 0
                if {$round < $rounds - 1 && ![llength $only_nets]} {
                    set wanted [expr {[hold_cell_cost [hold_wanted_cell $needed]] + $setup_reserve}]
                    set sped [recover_setup_for_hold $name $wanted $margin]
                }
                incr recovered $sped
                if {!$sped} { incr skipped }
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { incr refused; continue }
            if {[llength $only_nets] && [get_full_name $net] ni $only_nets} { incr refused; continue }
            dict lappend loads [list [get_full_name $net] $cell] [list $needed $pin]
        }
        puts "hold round $round: [dict size $loads] nets and cells, $recovered cells sped up on setup paths"
        if {![dict size $loads] && !$recovered} break
        dict for {key entries} $loads {
            lassign $key net cell
            foreach group [nearby_groups $entries $group_size $group_span] {
                set pins [lmap entry $group { lindex $entry 1 }]
                # insert_buffer appends a number to the names, and crashes without them
                if {[catch {insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
                        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted} message]} {
                    puts "hold: no delay cell on $net: $message"
                    incr refused
                    continue
                }
                incr inserted
            }
        }
    }
    puts "hold: $inserted delay cells, $skipped failing loads left for lack of setup slack, $refused ports or nets refused"
    if {[llength $only_nets] && $refused} { puts "hold: loads outside the edit are left as they were" }
    return $inserted
}

# Loads in order along x, a new group started at size loads or where the next load
# lies more than span um from the group's first. The database names the pins with
# escaped brackets, so they are found through the timer.
proc nearby_groups {entries size span} {
    set reach [expr {round($span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach entry $entries {
        lassign [[sta::sta_to_db_pin [lindex $entry 1]] getAvgXY] found x y
        lappend keyed [list $x $y $entry]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $item x y entry
        if {[llength $group] && ([llength $group] >= $size || abs($x - $x0) + abs($y - $y0) > $reach)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} { lassign [list $x $y] x0 y0 }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

# Registers of the edit, as instances of the routed database. A changed register
# keeps its frozen instance and a new one takes its name from the edit.
proc changed_registers {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    set found {}
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] key kind group cells name frozen
        # the database keeps the netlist's escaped brackets
        set inst [$block findInst [string map {[ \\[ ] \\]} [expr {$frozen eq "-" ? $name : $frozen}]]]
        if {$inst eq "NULL"} { stage_fail "register $key of the edit is not in the design" }
        lappend found $inst
    }
    close $handle
    return $found
}

# cells that the edit added, renamed or took from the spares
proc edit_cells {before} {
    set cells [lindex $before 0]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict exists $eco::reused $name]} { lappend found $name }
    }
    return $found
}

proc register_pins {registers} {
    set pins {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq "NULL" || $pin eq ""} { stage_fail "no timing pin for [$inst getName]" }
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc register_paths {registers side corner slack count} {
    return [find_timing_paths -to [register_pins $registers] -path_delay $side -scenes $corner \
        -group_path_count $count -endpoint_path_count 1 -slack_max $slack -sort_by_slack]
}

# path objects die at the next timing query, so each is read at once
proc report_registers {label registers} {
    foreach corner {slow fast} {
        set line [format "eco %s, %s: changed registers" $label $corner]
        foreach {side kind} {max setup min hold} {
            set path [lindex [register_paths $registers $side $corner 1e30 1] 0]
            append line [format " %s %.1f ps at %s" $kind [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
        puts $line
    }
}

# The next stronger master of the same function with the same pins, SLVT
# before a larger size, among the masters that the flow allows. The function
# is the master's name without its drive strength and flavour. The frozen
# flow's rounds call this too, without the ECO's procedures.
proc stronger_master {master} {
    global flow_dont_use
    set suffix {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_S?[LR]$}
    set name [$master getName]
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { return $twin }
    }
    set function [regsub $suffix $name ""]
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    set best NULL
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            set other_name [$other getName]
            if {![string match *_ASAP7_75t_SL $other_name] || [regsub $suffix $other_name ""] ne $function} continue
            set barred 0
            foreach pattern $flow_dont_use { if {[string match $pattern $other_name]} { set barred 1 } }
            if {$barred || [lsort [lmap term [$other getMTerms] { $term getName }]] ne $pins} continue
            if {[$other getWidth] <= [$master getWidth]} continue
            if {$best eq "NULL" || [$other getWidth] < [$best getWidth]} { set best $other }
        }
    }
    return $best
}

# Setup on paths into the changed registers, by SLVT swaps and sizing of the
# edit's own cells. A cell short of hold slack keeps its master.
proc repair_edit_setup {registers cells rounds margin hold_floor} {
    set block [ord::get_db_block]
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates {}
        foreach path [register_paths $registers max slow $margin 100] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name [get_cells -of_objects $pin]]
                if {$name in $cells} { dict set candidates $name [get_full_name $pin] }
            }
        }
        set count 0
        dict for {name pin_name} $candidates {
            set pin [sta::find_pin $pin_name]
            set inst [$block findInst $name]
            set master [stronger_master [$inst getMaster]]
            if {$master eq "NULL"} continue
            set hold [get_property $pin slack_min]
            if {$hold ne "" && $hold < $hold_floor} continue
            replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */[$master getName]] 0]
            dict set resized $name [$master getName]
            incr count
        }
        puts "eco setup round $round: [dict size $candidates] edit cells on paths within $margin ps, $count resized"
        if {!$count} break
    }
    dict for {name master} $resized { puts "eco: resized $name $master" }
    return $resized
}

# master, location and orientation of each cell, and the pins of each net
proc snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc same_layout {master other} {
    return [expr {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} $other ""]}]
}

# New and resized cells are left free to move, and every other cell is locked,
# so that the legalizer cannot shift routed cells to make room.
proc legalize_changed {before} {
    set cells [lindex $before 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {![same_layout [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $locked] cells locked during legalization"
}

# nets with new or lost pins, and the nets of new, resized or moved cells
proc touched_nets {before} {
    lassign $before cells nets
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name]} {
            set was [dict get $cells $name]
            if {[lrange $was 1 end] eq [lrange $now 1 end] && [same_layout [lindex $was 0] [lindex $now 0]]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    return [dict values $touched]
}

# Signal nets that join two or more pins and have no wire. The incremental global
# route drops the wires of every net on a cell whose master changed, an SLVT swap
# too, although the swap keeps the layout and touched_nets leaves its nets out
# (71 nets of a round with SLVT swaps alone went to the GDS open, runs/clean-4.rst).
proc unwired_nets {} {
    set unwired {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unwired $net }
    }
    return $unwired
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Clock pins over the slew limit at the typical corner, listed by
# flow/clock_slew.tcl on the database that the round starts from. The listed
# register and clock gate pins of each net are gathered in clusters at most $span
# um across, and each cluster gets one buffer beside it on its net, so that its
# edge comes over a short wire from a near driver. A net whose every load is
# listed, such as a register file clock pin behind its own tap, takes a stronger
# driver instead. Buffer inputs are listed and left, because a buffer ahead of a
# tree buffer would delay its whole branch; so is a pin that an earlier edit of
# the round moved to another net.
proc repair_clock_slew {list cell span prefix} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set handle [open $list]
    set lines [split [read $handle] \n]
    close $handle
    set clusters {}
    set skipped 0
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 7} { stage_fail "$list: cannot read '$line'" }
        lassign $fields kind inst_name pin_name net_name slew x y
        if {$kind eq "tree"} { incr skipped; continue }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { stage_fail "$list: no cell $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} { incr skipped; continue }
        set placed 0
        set members [expr {[dict exists $clusters $net_name] ? [dict get $clusters $net_name] : {}}]
        for {set i 0} {$i < [llength $members]} {incr i} {
            lassign [lindex $members $i] seed_x seed_y pins
            if {abs($x - $seed_x) <= $span && abs($y - $seed_y) <= $span} {
                lset members $i 2 [concat $pins [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend members [list $x $y [list $iterm]] }
        dict set clusters $net_name $members
    }
    set count 0
    set resized 0
    dict for {net_name members} $clusters {
        # a net whose every load is listed takes a stronger driver, where a
        # buffer would only add a stage
        set net [$block findNet $net_name]
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set listed 0
        foreach member $members { incr listed [llength [lindex $member 2]] }
        if {$listed == [llength $loads] && $driver ne ""} {
            set master [[$driver getMaster] getName]
            set stronger [stronger_clock_buffer $master]
            if {$stronger ne ""} {
                replace_cell [timing_instance $driver] [lindex [get_lib_cells */$stronger] 0]
                puts "clock slew: $listed pins of $net_name, driver [$driver getName] from $master to $stronger"
                incr resized
                continue
            }
        }
        foreach member $members {
            set iterms [lindex $member 2]
            set xs {}
            set ys {}
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found px py
                lappend xs $px
                lappend ys $py
            }
            set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $scale}] \
                [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $scale}]]
            set loads [lmap iterm $iterms { timing_pin $iterm }]
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
                -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
            puts [format "clock slew: %d pins of %s behind %s_%d at (%.1f, %.1f)" [llength $iterms] $net_name $prefix $count {*}$location]
            incr count
        }
    }
    puts "clock slew: $count buffers inserted, $resized drivers resized, $skipped listed pins left to the next reading"
    return [expr {$count + $resized}]
}

# clock pins over a slew limit at the typical corner, read in a session of its own
proc clock_slew_list {db spef limit_ps file} {
    set ::env(SLEW_DB) $db
    set ::env(SLEW_SPEF) $spef
    set ::env(SLEW_LIMIT_PS) $limit_ps
    set ::env(SLEW_OUT) $file
    if {[catch { exec openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/clock_slew.tcl > $file.log 2>@1 } message]} {
        stage_fail "clock slew reading failed ($message), see $file.log"
    }
    if {![file exists $file]} { stage_fail "clock slew reading wrote no list, see $file.log" }
    puts [exec tail -1 $file.log]
}

# A driver that no stronger cell replaces keeps the nearer half of its loads
# and drives the farther half through a buffer placed among them, or drives its
# only load through a buffer halfway along the wire. On route-12 a BUFx24 drove
# 75 select inputs over 25 um by 15 um, and its farthest read 320.1 ps at SS.
# Returns the buffer's name, or nothing for a net without loads.
proc split_slow_net {inst name} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} { return "" }
    set net [$output getNet]
    lassign [$output getAvgXY] found x0 y0
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [timing_pin $load]]
    }
    if {![llength $loads]} { return "" }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $loads] == 1} {
        # one load at the end of a long wire: a repeater halfway along it
        set far $loads
        lassign [lindex $loads 0] distance x y
        set location [list [expr {($x + $x0) / 2.0 / $units}] [expr {($y + $y0) / 2.0 / $units}]]
    } else {
        set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $far {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        set location [list [expr {$sum_x / double([llength $far]) / $units}] [expr {$sum_y / double([llength $far]) / $units}]]
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0] -net [get_nets -of_objects [timing_pin $output]] \
        -load_pins [lmap entry $far { lindex $entry 3 }] -location $location -buffer_name $name -net_name ${name}_net
    return $name
}

# Drivers over their capacitance limit, or within margin fF of it, at either
# corner, worst first: a stronger cell of the same function if there is one, or
# else the farther loads behind a buffer. A changed driver's net keeps its
# extracted wire until rerouting, so its reading can't show the change: the
# repair stops when the worst pin is one it has changed, and the next round
# reads it again. On route-13 an AOI21x1 (SLVT) read 23.23 fF against 23.04 at
# SS, with its one load at the end of the wire.
proc repair_capacitance {margin prefix} {
    set block [ord::get_db_block]
    set seen {}
    set changed 0
    while {1} {
        set worst {}
        foreach corner {slow fast} {
            set reading [worst_electrical capacitance $corner]
            if {[llength $reading] && (![llength $worst] || [lindex $reading 1] < [lindex $worst 1])} { set worst $reading }
        }
        if {![llength $worst] || [lindex $worst 1] >= $margin} break
        lassign $worst pin slack
        set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {[dict exists $seen $pin]} {
            puts [format "capacitance: %s, changed, reads %.2f fF of slack until it is rerouted" $pin $slack]
            break
        }
        dict set seen $pin 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} { stage_fail "capacitance: no cell $name" }
        set master [$inst getMaster]
        set stronger [stronger_master $master]
        if {$stronger ne "NULL" && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            replace_cell [timing_instance $inst] [lindex [get_lib_cells */[$stronger getName]] 0]
            puts [format "capacitance: %s at %.2f fF of slack, %s to %s" $pin $slack [$master getName] [$stronger getName]]
        } else {
            set buffer [split_slow_net $inst ${prefix}_$changed]
            if {$buffer eq ""} {
                puts [format "capacitance: %s at %.2f fF of slack, no stronger cell and no load" $pin $slack]
                break
            }
            puts [format "capacitance: %s at %.2f fF of slack, its farther loads behind %s" $pin $slack $buffer]
        }
        incr changed
    }
    puts "capacitance: $changed drivers changed"
    return $changed
}

# drivers whose loads see an edge over the ceiling at the slow corner, in ps
proc size_slow_drivers {ceiling prefix} {
    set block [ord::get_db_block]
    set slow {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set slew [get_property [timing_pin $load] slew_max]
                if {$slew > $ceiling} {
                    dict set slow [$inst getName] [list $inst $slew [[$load getInst] getName]]
                    break
                }
            }
        }
    }
    set resized 0
    set split 0
    dict for {name entry} $slow {
        lassign $entry inst slew load
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF[HL]|DFF[HL])x([0-9])_(.*)$} $master -> family drive rest]} {
            # a flop takes the next drive strength of its own family
            set name_stronger ${family}x[expr {$drive + 1}]_$rest
            set stronger [lindex [get_lib_cells -quiet */$name_stronger] 0]
        } else {
            # other cells take their SLVT twin, or a larger SLVT cell of the same function
            set found [stronger_master [$inst getMaster]]
            set name_stronger [expr {$found eq "NULL" ? "" : [$found getName]}]
            set stronger [expr {$name_stronger eq "" ? "" : [lindex [get_lib_cells -quiet */$name_stronger] 0]}]
        }
        if {$stronger eq ""} {
            # the strongest cell already: its farther loads go behind a buffer
            set buffer [split_slow_net $inst ${prefix}_$split]
            puts [format "slow drivers: %s (%s) drives %s at %.1f ps, no stronger cell; %s" $name $master $load $slew \
                [expr {$buffer eq "" ? "not split" : "its farther loads behind $buffer"}]]
            if {$buffer ne ""} { incr split }
            continue
        }
        replace_cell [timing_instance $inst] $stronger
        puts [format "slow drivers: %s from %s to %s, %s saw %.1f ps" $name $master $name_stronger $load $slew]
        incr resized
    }
    puts "slow drivers: [dict size $slow] drivers over $ceiling ps at the slow corner, $resized resized, $split nets split"
}
