# Detailed routing of the whole die on the database that flow/repair_routed.tcl
# wrote, starting from its wires, then extraction, fill and checks.
#
# The router stops on a pin that it finds no access to (DRT-1231), twice in
# runs/route-6.rst on scan-enable pins of untouched flops, which routed once
# their net's wire was destroyed. A router stopped that way leaves its partial
# work in the database, so this stage then writes the pins' nets to released.txt
# and exits with status 3; make starts it again from the written database, and
# every net listed there has its wire destroyed before the router starts.
source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(REPAIR_DB)
set ::clock_tree_built 1
set_parasitic_model
set_flow_dont_use
source flow/routed_procs.tcl
set block [ord::get_db_block]

set released_file $out_dir/released.txt
set released {}
if {[file exists $released_file]} {
    set handle [open $released_file]
    set released [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
}
set nets {}
foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL"} { stage_fail "released net $name is not in the design" }
    lappend nets $net
}
puts "reroute: [llength $released] nets released by earlier attempts, [destroy_wires $nets] wires destroyed"

# A repair that touched no net (a round with nothing left to repair, or with SLVT
# swaps alone) leaves every wire as its input's clean routing left it, so the
# router is not run again and that routing's log stands for this stage.
set repair_dir [file dirname $::env(REPAIR_DB)]
foreach name {touched.txt input_route.log} {
    if {![file exists $repair_dir/$name]} { stage_fail "no $repair_dir/$name from the repair stage" }
}
set log $out_dir/detailed_route.log
set unwired [llength [unwired_nets]]
puts "reroute: $unwired signal nets without wires before routing"
if {[file size $repair_dir/touched.txt] == 0 && ![llength $released] && !$unwired} {
    puts "reroute: the repair touched no net, so the wires stay as routed and the router is not run"
    file copy -force $repair_dir/input_route.log $log
} elseif {[catch {tee -file $log [list detailed_route -output_drc $out_dir/drc.rpt -save_guide_updates -verbose 1]} message]} {
    set handle [open $log]
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} [read $handle]] { set pin }]
    close $handle
    if {![llength $pins]} { stage_fail "detailed routing stopped: $message" }
    set handle [open $released_file a]
    foreach pin [lsort -unique $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stage_fail "DRT-1231 on $pin, which has no net" }
        set name [[$iterm getNet] getName]
        if {$name in $released} { stage_fail "DRT-1231 on $pin, whose net $name was already released" }
        puts $handle $name
        puts "reroute: DRT-1231 on $pin, net $name released for the next attempt"
    }
    close $handle
    exit 3
}
set markers [drc_markers $log]
if {$markers} { stage_fail "detailed routing left $markers violations, see $out_dir/drc.rpt" }
set unwired [unwired_nets]
if {[llength $unwired]} {
    stage_fail "[llength $unwired] signal nets have no wire after routing, [lmap net [lrange $unwired 0 4] { $net getName }]"
}

# extraction drops the router's patches, so the routed database is written first
write_db $out_dir/routed.odb
extract_corners $out_dir/routed.odb $out_dir/after.spef
read_constraints constraints/flow.sdc $out_dir/constraints.log
report_corners $out_dir/after.rpt
summary "after routing" $out_dir/after_electrical.rpt
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    report_registers "after routing" [changed_registers [file join [file dirname $::env(ECO_EDIT_TCL)] registers.txt]]
}

# fill after routing, since the fillers carry only the rails; SLVT cells need
# the SLVT fillers beside them
filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }]]
global_connect

# checks
tee -file $out_dir/antenna.rpt -quiet { check_antennas }
set handle [open $out_dir/antenna.rpt]
set antenna [regexp -all -inline {Found (\d+) (?:net|pin) violations} [read $handle]]
close $handle
if {[llength $antenna] != 4 || [lindex $antenna 1] || [lindex $antenna 3]} {
    stage_fail "antenna check is not clean, see $out_dir/antenna.rpt"
}
check_macros
check_supplies $out_dir/supply

write_db $out_dir/lpcb.odb
write_def $out_dir/lpcb.def
report_cells $out_dir/cells.rpt
report_timing_summary $out_dir/timing.rpt
