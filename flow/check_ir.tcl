source flow/lib.tcl

# static drop with the macros at the requirements' power, fed at the bump sites
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
set supply 0.7
set macro_mw {fakeregfile_64x64 1.5 fakeregfile_128x64 2.5}
set site_pitch 50.0
set site_start {VDD 5.0 VSS 30.0}
set edge_clearance 4.0
set source_half 0.5

proc fail {message} {
    puts "check_ir: FAIL $message"
    exit 1
}

# IR_MACRO_MW replaces the macro figures, for example with the higher power that sign-off takes;
# "liberty" keeps each register file at the workload's power from its own Liberty view
if {[info exists ::env(IR_MACRO_MW)] && $::env(IR_MACRO_MW) eq "liberty"} {
    set macro_mw {}
    puts "check_ir: macro power from the workload and the macros' Liberty views"
} elseif {[info exists ::env(IR_MACRO_MW)]} {
    set macro_mw $::env(IR_MACRO_MW)
    if {[catch {dict size $macro_mw}] || [dict size $macro_mw] != 2
            || [lsort [dict keys $macro_mw]] ne {fakeregfile_128x64 fakeregfile_64x64}
            || ![string is double -strict [dict get $macro_mw fakeregfile_64x64]]
            || ![string is double -strict [dict get $macro_mw fakeregfile_128x64]]} {
        fail "IR_MACRO_MW '$macro_mw' does not give mW for fakeregfile_64x64 and fakeregfile_128x64"
    }
    puts "check_ir: macro power overridden to $macro_mw"
}
foreach name {CHECK_DB POWER_TSV CHECKS_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "$name is not given or missing" }
}
read_physical
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet resistance from the kit's wire resistance per um (kohm) at each layer's
# width, M8 and M9 taking M7's since the kit gives them none; via resistance per cut
set handle [open $platform_dir/setRC.tcl]
set rc [read $handle]
close $handle
set ohms_per_square {}
foreach {all layer per_um} [regexp -all -inline -line {^set_layer_rc -layer (M[1-7]) -resistance (\S+)} $rc] {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    dict set ohms_per_square $layer [expr {$per_um * 1e3 * $width}]
}
if {[dict size $ohms_per_square] != 7} { fail "setRC.tcl gives [dict size $ohms_per_square] of the 7 signal layers" }
foreach layer {M8 M9} { dict set ohms_per_square $layer [dict get $ohms_per_square M7] }
dict for {layer ohms} $ohms_per_square { [$tech findLayer $layer] setResistance $ohms }
set vias [regexp -all -inline -line {^set_layer_rc -via (V[1-8]) -resistance (\S+)} $rc]
if {[llength $vias] != 24} { fail "setRC.tcl gives [expr {[llength $vias] / 3}] of the 8 vias" }
foreach {all via per_cut} $vias { [$tech findLayer $via] setResistance [expr {$per_cut * 1e3}] }
puts "check_ir: ohms per square [join [lmap {layer ohms} $ohms_per_square { format "%s %.3f" $layer $ohms }] {, }]"

# logic power from the sign-off workload, macros at the requirements' figures unless overridden
set handle [open $::env(POWER_TSV)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "$::env(POWER_TSV) has no instance and total_w columns"
}
set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set logic_w 0.0
set macro_w 0.0
set unmatched 0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $by_name [lindex $fields 0]]} { incr unmatched; continue }
    set inst [dict get $by_name [lindex $fields 0]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {[dict get $macro_mw $master] * 1e-3}]
        set macro_w [expr {$macro_w + $watts}]
    } elseif {$master in $macro_masters} {
        set watts [lindex $fields end]
        set macro_w [expr {$macro_w + $watts}]
    } else {
        set watts [lindex $fields end]
        set logic_w [expr {$logic_w + $watts}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}
close $handle
if {$unmatched} { fail "$unmatched instances of $::env(POWER_TSV) are not in the database" }
puts [format "check_ir: logic %.2f mW, macros %.2f mW" [expr {$logic_w * 1e3}] [expr {$macro_w * 1e3}]]

# bump sites inside the L and clear of its edges
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
proc inside_l {x y} {
    global side notch_side edge_clearance
    set low $edge_clearance
    set high [expr {$side - $edge_clearance}]
    set inner [expr {$side - $notch_side}]
    if {$x < $low || $y < $low || $x > $high || $y > $high} { return 0 }
    if {$x > $inner - $edge_clearance && $y > $inner - $edge_clearance} { return 0 }
    return 1
}

set worst_pct 0.0
foreach {net_name start} $site_start {
    set sites {}
    for {set x $start} {$x < $side} {set x [expr {$x + $site_pitch}]} {
        for {set y $start} {$y < $side} {set y [expr {$y + $site_pitch}]} {
            if {[inside_l $x $y]} { lappend sites [list $x $y] }
        }
    }
    if {![llength $sites]} { fail "no bump site of $net_name inside the outline" }

    # the solver feeds a net over its pins, so the pins become wires and the sites the pins
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach site $sites {
        lassign $site x y
        odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - $source_half) * $dbu)}] \
            [expr {round(($y - $source_half) * $dbu)}] [expr {round(($x + $source_half) * $dbu)}] \
            [expr {round(($y + $source_half) * $dbu)}]
    }
    $pin setPlacementStatus FIRM
    foreach other [$block getNets] {
        if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
        if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
    set voltages $::env(CHECKS_DIR)/ir_[expr {$macro_mw eq "" ? "liberty_" : ""}]$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages

    # worst pin voltage against the rail
    set handle [open $voltages]
    gets $handle
    set worst 0.0
    set where ""
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst term layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
    }
    close $handle
    if {$where eq ""} { fail "$voltages lists no pin" }
    set pct [expr {100.0 * $worst / $supply}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts [format "check_ir: %s %.2f%% (%.1f mV) at %s from %d bump sites, limit %.1f%%" $net_name $pct \
        [expr {$worst * 1e3}] $where [llength $sites] $limit_pct]
}
if {$worst_pct > $limit_pct} { fail [format "worst drop %.2f%% over %.1f%%" $worst_pct $limit_pct] }
puts "check_ir: PASS"
