source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_DIR)
set work_dir $out_dir/work
set report [open $work_dir/read_back_$mode.rpt w]

proc warnings {file} {
    set handle [open $file]
    set lines [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} [read $handle]]
    close $handle
    return $lines
}

# netlist, parasitics and constraints as a timer at the chip reads them
read_physical
read_timing
read_verilog $out_dir/lpcb.v
link_design lpcb
set block [ord::get_db_block]
set handle [open $work_dir/outline.txt]
set expected [lindex [regexp -inline -line {^logic (\d+)$} [read $handle]] 1]
close $handle
set count [llength [$block getInsts]]
puts $report "lpcb.v: module lpcb, $count instances (database $expected without fill and taps), [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"
if {$count != $expected} { puts $report "FAIL lpcb.v: instance count differs from the database" }

foreach corner {slow fast} {
    tee -file $work_dir/read_back_$mode.spef.log -append -quiet [list read_spef -corner $corner $out_dir/lpcb_$corner.spef]
}
set spef_warnings [warnings $work_dir/read_back_$mode.spef.log]
tee -file $work_dir/read_back_$mode.annotation -quiet { report_parasitic_annotation }
set handle [open $work_dir/read_back_$mode.annotation]
set annotation [string trim [read $handle]]
close $handle
puts $report "lpcb_slow.spef, lpcb_fast.spef: [llength $spef_warnings] warnings, [join [split $annotation \n] { }]"
if {[llength $spef_warnings] || ![string match "*Found 0 partially*" $annotation]} {
    puts $report "FAIL SPEF does not fit the netlist, see $work_dir/read_back_$mode.spef.log"
}

tee -file $work_dir/read_back_$mode.sdc.log -quiet [list read_sdc $out_dir/$mode.sdc]
set found [warnings $work_dir/read_back_$mode.sdc.log]
puts $report "$mode.sdc: [llength [all_clocks]] clocks, [llength $found] warnings"
foreach line [lrange $found 0 9] { puts $report "  $line" }
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "  %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $report

if {[llength $found]} {
    puts "read-back: $mode.sdc gave [llength $found] warnings on the netlist"
    exit 1
}
