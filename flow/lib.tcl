source flow/platform.tcl
source flow/settings.tcl

proc stage_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc cell_lefs {} {
    global platform_dir vt_flavours
    set files {}
    foreach flavour $vt_flavours {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    return $files
}

proc read_physical {} {
    global tech_lef macro_lefs
    read_lef $tech_lef
    foreach lef [concat [cell_lefs] $macro_lefs] { read_lef $lef }
}

# slow corner for setup, fast corner for hold
proc read_timing {} {
    global vt_flavours macro_libraries
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach flavour $vt_flavours {
            foreach library [cell_libraries $kit_corner $flavour] {
                read_liberty -corner $corner $library
            }
        }
        foreach library $macro_libraries { read_liberty -corner $corner $library }
    }
}

proc set_flow_dont_use {} {
    global flow_dont_use
    set cells {}
    foreach pattern $flow_dont_use { lappend cells {*}[get_lib_cells */$pattern -quiet] }
    set_dont_use $cells
}

proc set_parasitic_model {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl

    # M8 and M9 carry only the grid, and the power checks need a resistance on them
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

    # signal wires before routing: the kit's resistance, and 1.2 times its capacitance per um,
    # since the extracted wire capacitance of the first full pass was 1.22 times the placement
    # estimate summed over a sample of its nets above 3 fF (runs/route-3.rst)
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.2 * 1.73323E-01}]

    # clock nets are estimated on M5, where the tree is routed
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# every warning while reading the constraints is an object that matched nothing
proc read_constraints {sdc report} {
    tee -file $report -quiet [list read_sdc $sdc]
    set handle [open $report]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} [read $handle]]
    close $handle
    if {[llength $warnings]} {
        foreach line $warnings { puts $line }
        stage_fail "$sdc: [llength $warnings] constraint warnings, see $report"
    }
}

proc check_constraints {report} {
    tee -file $report -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops }
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts [join [lrange [split $text \n] 0 20] \n]
        stage_fail "timing setup is not clean, see $report"
    }
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# orientation, placement status, grid, inside the outline, clear of the notch and of each other
proc check_macros {} {
    global macro_masters
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set notch [notch_box]
    set site_width [site_width]
    set errors {}
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master ni $macro_masters} { lappend errors "$name: master $master is not a planned macro" }
        if {[$inst getOrient] ni {R0 MY}} { lappend errors "$name: orientation [$inst getOrient], only R0 and MY keep the pins on a long edge" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend errors "$name: status [$inst getPlacementStatus], not fixed" }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend errors "$name: outside the core"
        }
        if {$x1 > [lindex $notch 0] && $y1 > [lindex $notch 1]} { lappend errors "$name: in the notch" }
        if {($x0 - [$core xMin]) % $site_width != 0} { lappend errors "$name: x off the site grid" }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend errors "$name: overlaps $other_name" }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {[llength $boxes] != 17} { lappend errors "[llength $boxes] macros, 17 planned" }
    if {[llength $errors]} {
        foreach line $errors { puts "  $line" }
        stage_fail "[llength $errors] illegal macro placements"
    }
}

proc site_width {} {
    return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

# notch corner in database units, read back from the blockage that the floorplan creates
proc notch_box {} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            set box [$blockage getBBox]
            set die [$block getDieArea]
            if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
                return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    stage_fail "no notch blockage in the database"
}

# every supply pin on its net, and each net one connected grid; before legal
# placement the grid alone is checked, since cells off their rows touch no rail
proc check_supplies {report {placed 1}} {
    set errors {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
    if {[llength $errors]} {
        foreach line [lrange $errors 0 20] { puts "  $line" }
        stage_fail "[llength $errors] unconnected supply pins"
    }
    foreach net {VDD VSS} {
        set options [expr {$placed ? {} : {-floorplanning}}]
        if {[catch { check_power_grid -net $net -error_file $report.$net {*}$options } message]} {
            puts $message
            stage_fail "$net grid is not connected, see $report.$net"
        }
    }
}

proc report_timing_summary {file} {
    tee -file $file {report_worst_slack -max -digits 1}
    tee -file $file -append {report_tns -max -digits 1}
    tee -file $file -append {report_worst_slack -min -digits 1}
    tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1}
}

# the notch as drawn: the routing obstruction in the die's northeast corner
proc notch_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    stage_fail "no notch obstruction in the database"
}

# placed cells exclude taps and fill, as the specification counts them
proc report_cells {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {cells 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 taps 0 macros 0 macro_inputs 0 buffers 0}
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict incr counts macro_inputs }
            }
            continue
        }
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
        if {[string match SDF* $name]} { dict incr counts scan_flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    }
    set die [$block getDieArea]
    lassign [notch_outline] x0 y0 x1 y1
    set box_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
    set l_area [expr {$box_area - ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    set handle [open $file w]
    dict for {key value} $counts { puts $handle [format "%-14s %8d" $key $value] }
    puts $handle [format "%-14s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
    puts $handle [format "%-14s %8.0f um2" cell_area $cell_area]
    puts $handle [format "%-14s %8.0f um2" macro_area $macro_area]
    puts $handle [format "%-14s %8.0f um2" l_area $l_area]
    puts $handle [format "%-14s %8.1f %%" l_utilization [expr {100 * ($cell_area + $macro_area) / $l_area}]]
    puts $handle [format "%-14s %8.1f %%" box_utilization [expr {100 * ($cell_area + $macro_area) / $box_area}]]
    close $handle
    puts [exec cat $file]
}

# setup at the slow corner and hold at the fast one, in ps, then skew and insertion per clock
proc report_corners {file} {
    set handle [open $file w]
    foreach {corner side} {slow max fast min slow min fast max} {
        set scene [sta::find_scene $corner]
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        puts $handle [format "%-5s %-5s %-4s wns %9.1f ps  tns %11.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $side $worst $total]
    }
    close $handle
    foreach {corner check} {slow -setup fast -hold} {
        tee -file $file -append [list report_clock_skew $check -scenes $corner -digits 1]
        tee -file $file -append -quiet [list report_clock_latency -scenes $corner -digits 1]
    }
    report_insertion $file
    puts [exec head -4 $file]
}

# insertion delay at the register and macro clock pins of each clock, in ps
proc report_insertion {file} {
    global macro_masters
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
            dict for {corner seconds} $corners { dict lappend groups [list $clock $corner $kind] [expr {$seconds * 1e12}] }
        }
    }
    set handle [open $file a]
    puts $handle "\nclock corner sinks        count      min     mean      max   spread"
    foreach key [lsort [dict keys $groups]] {
        set values [dict get $groups $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $handle [format "%-5s %-6s %-9s %8d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    close $handle
}

# total overflow from the last congestion table of a global routing log
proc route_overflow {log} {
    set handle [open $log]
    set rows [regexp -all -inline -line {^Total\s.*$} [read $handle]]
    close $handle
    if {![llength $rows]} { stage_fail "no congestion table in $log" }
    return [lindex [lindex $rows end] end]
}

# violations after the last iteration of a detailed routing log
proc drc_markers {log} {
    set handle [open $log]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $handle]]
    close $handle
    if {![llength $counts]} { stage_fail "no violation count in $log" }
    return [lindex $counts end]
}

# hold misses that repair_timing leaves (RSZ-0064), each net's failing pins put
# behind one delay cell, for a few rounds
proc repair_hold_leftovers {cell rounds prefix} {
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        set loads {}
        foreach corner {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set pin [$path pin]
                set net [get_nets -of_objects $pin]
                set name [get_full_name $pin]
                if {![dict exists $loads [get_full_name $net]] || $name ni [dict get $loads [get_full_name $net]]} {
                    dict lappend loads [get_full_name $net] $name
                }
            }
        }
        if {![dict size $loads]} break
        dict for {net pins} $loads {
            # without explicit names insert_buffer crashes in this release
            insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
                -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
            incr inserted
        }
        estimate_parasitics -placement
    }
    puts "hold: $inserted delay cells put ahead of pins that repair_timing left"
    return $inserted
}
