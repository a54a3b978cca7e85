source flow/lib.tcl

set out_dir $::env(VIEWS_DIR)
set report [open $out_dir/work/read_back_power.rpt w]

# the netlist with supplies, as LVS reads it
read_physical
read_verilog $out_dir/lpcb_power.v
link_design lpcb
set block [ord::get_db_block]
set handle [open $out_dir/work/outline.txt]
set expected [lindex [regexp -inline -line {^instances (\d+)$} [read $handle]] 1]
close $handle
set instances [$block getInsts]
puts $report "lpcb_power.v: module lpcb, [llength $instances] instances (database $expected), [llength [$block getBTerms]] ports"
set failures 0
if {[llength $instances] != $expected} {
    puts $report "FAIL lpcb_power.v: instance count differs from the database"
    incr failures
}

foreach {supply type} {VDD POWER VSS GROUND} {
    set pins 0
    foreach inst $instances {
        foreach mterm [[$inst getMaster] getMTerms] { if {[$mterm getSigType] eq $type} { incr pins } }
    }
    set net [$block findNet $supply]
    set joined [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    puts $report "  $supply: $joined of $pins supply pins joined, port [expr {[$block findBTerm $supply] ne "NULL"}]"
    if {$joined != $pins || [$block findBTerm $supply] eq "NULL"} {
        puts $report "FAIL lpcb_power.v: $supply is not joined to every supply pin"
        incr failures
    }
}
close $report
exit [expr {$failures ? 1 : 0}]
