# Clock pins over a slew limit at the typical corner, where sign-off judges the
# clock slew, on a routed database with its extracted SPEF. Run by
# flow/repair_routed.tcl in a session of its own, since the repair session holds
# the slow and fast corners only. Every load pin of the clock networks is read,
# from the clock ports through buffers, inverters, delay cells and clock gates
# down to the register and macro clock pins.
#   SLEW_DB        the routed database
#   SLEW_SPEF      its SPEF (empty: placement estimates, for trying the script)
#   SLEW_LIMIT_PS  the limit in ps
#   SLEW_OUT       the list written, tab-separated: kind (sink for a register or
#                  clock gate clock pin, macro for a register file's clock pin, tree
#                  for a buffer's input), instance, pin, net, slew in ps, x and y in um
source flow/lib.tcl
source flow/scan.tcl
source flow/tree.tcl
source flow/routed_procs.tcl
set_thread_count $::env(FLOW_THREADS)

read_physical
define_corners typical
foreach flavour $vt_flavours {
    foreach library [cell_libraries TT $flavour] { read_liberty -corner typical $library }
}
foreach library $macro_libraries { read_liberty -corner typical $library }
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $::env(SLEW_OUT).sdc.log
set_parasitic_model
if {$::env(SLEW_SPEF) ne ""} {
    read_spef $::env(SLEW_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set pending {}
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stage_fail "no clock port $port" }
    lappend pending [$bterm getNet]
}
set seen {}
set pins 0
set over {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set tree [is_repeater $inst]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [timing_pin $iterm]
        incr pins
        # in the libraries' unit, ps
        set slew [get_property $pin slew_max]
        if {$slew > $::env(SLEW_LIMIT_PS)} {
            lassign [$iterm getAvgXY] found x y
            set kind [expr {$tree ? "tree" : ($master in $macro_masters ? "macro" : "sink")}]
            lappend over [list $kind [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
                $slew [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
        }
        # down through the tree's own cells and the clock gates
        if {$tree || [string match ICG* $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
if {$pins == 0} { stage_fail "clock slew: no clock pin found" }
set handle [open $::env(SLEW_OUT) w]
puts $handle "# kind instance pin net slew_ps x_um y_um, typical corner, limit $::env(SLEW_LIMIT_PS) ps, $pins clock pins read on [dict size $seen] nets"
foreach entry [lsort -real -decreasing -index 4 $over] {
    puts $handle [join [lreplace $entry 4 6 {*}[lmap value [lrange $entry 4 6] { format %.3f $value }]] \t]
}
close $handle
puts [format "clock slew: %d clock pins on %d nets at the typical corner, %d over %s ps" \
    $pins [dict size $seen] [llength $over] $::env(SLEW_LIMIT_PS)]
