source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

proc lookup {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return ""
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set database [setting CORRELATE_DB build/flow/final/lpcb.odb]
set spef [setting CORRELATE_SPEF build/flow/final/lpcb.spef]
set signoff_dir [setting CORRELATE_SIGNOFF build/signoff/lpcb/timing/func]
set report [setting CORRELATE_REPORT build/checks/correlation.rpt]
set limit [setting CORRELATE_LIMIT_PS 2.0]
set started [clock seconds]

# sign-off's timing at SS and FF, which must have read this very database
set signoff {}
foreach {corner side} {SS max FF min} {
    set folder $signoff_dir/$corner
    foreach file {sta.tcl sta.tsv} {
        if {![file exists $folder/$file]} { stage_fail "correlation: no $folder/$file" }
    }
    set handle [open $folder/sta.tcl]
    set found [regexp -line {^set ::so::odb "([^"]+)"$} [read $handle] -> timed]
    close $handle
    if {!$found} { stage_fail "correlation: $folder/sta.tcl names no database" }
    if {[catch { exec cmp -s $timed $database }]} { stage_fail "correlation: sign-off at $corner timed $timed, which is not $database" }
    dict set signoff $corner [list $side $folder/sta.tsv]
}

# loaded as flow/final.tcl loads it
read_physical
read_timing
read_db $database
set ::clock_tree_built 1
source flow/routed_procs.tcl
foreach corner {slow fast} { read_spef -corner $corner $spef }
file mkdir [file dirname $report]
read_constraints constraints/flow.sdc [file rootname $report].sdc.log
set_flow_dont_use

# instance kinds: register clock domain, macro or clock gate
set kinds {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells] { dict set kinds [get_full_name $cell] $clock }
}
foreach cell [get_cells -filter "ref_name =~ fakeregfile_*" *] { dict set kinds [get_full_name $cell] macro }
foreach cell [get_cells -filter "ref_name =~ ICG*" *] { dict set kinds [get_full_name $cell] gate }

# A path belongs to the interface of its port; other paths go by the kinds of the
# instances at both ends. Pin names hold a slash, port names none.
# Sign-off's functional mode holds scan_en and test_mode, which the flow leaves
# free, and test_mode low also closes the reset bypass, so paths from these pins
# and from the resets are listed apart and not compared.
proc path_group {end start} {
    if {$start in {scan_en test_mode rst_n hrst_n}} { return held }
    foreach name [list $end $start] {
        if {[string first / $name] >= 0} continue
        if {[string match tl_* $name]} { return TL }
        if {[string match axi_* $name] || [string match axil_* $name]} { return AXI4 }
        if {[string match ahb_* $name]} { return AHB }
        if {[string match scan_* $name]} { return scan }
        return port
    }
    set from [lookup $::kinds [string range $start 0 [string last / $start]-1]]
    set to [lookup $::kinds [string range $end 0 [string last / $end]-1]]
    if {"macro" in [list $from $to]} { return macro }
    if {$to eq "gate"} { return clock_gate }
    if {$from eq $to && $from ne ""} { return reg_$from }
    if {$from in {clk hclk} && $to in {clk hclk}} { return crossing }
    return other
}

# {group {slack_ps endpoint}} from {slack_ps endpoint startpoint} entries
proc worst_by_group {entries} {
    set worst {}
    foreach entry $entries {
        lassign $entry slack end start
        set group [path_group $end $start]
        if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slack $end]
        }
    }
    return $worst
}

# final stage's reading, every endpoint's worst path, setup at slow and hold at fast
set flow {}
foreach {corner scene side} {SS slow max FF fast min} {
    set entries {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
        lappend entries [list [expr {[$path slack] * 1e12}] [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
    }
    set lowest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    if {abs($lowest - $worst) > 0.01} { stage_fail "correlation: the endpoints read $lowest ps at $scene, the timer's worst slack is $worst ps" }
    dict set flow $corner [worst_by_group $entries]
}

# sign-off reading
set references {}
set signoff_worst {}
dict for {corner item} $signoff {
    lassign $item side file
    set entries {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
                    stage_fail "correlation: unparsed line in $file: $line"
                }
                if {[lindex $fields 1] eq $side} { lappend entries [list [expr {[lindex $fields 4] * 1e3}] {*}[lrange $fields 5 6]] }
            }
            reference { dict set references $corner [lindex $fields 1] [lrange $fields 2 3] }
        }
    }
    close $handle
    if {![llength $entries]} { stage_fail "correlation: no $side slack in $file" }
    dict set signoff_worst $corner [worst_by_group $entries]
}

# table
set handle [open $report w]
puts $handle [format "%-10s %-8s %9s %9s %7s  %s" group check flow signoff diff "flow endpoint | sign-off endpoint"]
set failures {}
foreach group {TL AXI4 AHB reg_clk reg_hclk crossing macro clock_gate scan port other held} {
    foreach {corner label} {SS "setup SS" FF "hold FF"} {
        set ours [lookup [dict get $flow $corner] $group]
        set theirs [lookup [dict get $signoff_worst $corner] $group]
        if {![llength $ours] && ![llength $theirs]} continue
        set difference -
        if {[llength $ours] && [llength $theirs] && $group ne "held"} {
            set difference [format %+.2f [expr {[lindex $ours 0] - [lindex $theirs 0]}]]
            if {abs($difference) > $limit} { lappend failures "$group $label differs by $difference ps" }
        } elseif {$group ne "held"} {
            lappend failures "$group $label is timed on one side only"
        }
        set values {}
        foreach side [list $ours $theirs] {
            if {[llength $side]} {
                lappend values [format %.2f [lindex $side 0]] [lindex $side 1]
            } else {
                lappend values - -
            }
        }
        lassign $values flow_slack flow_end signoff_slack signoff_end
        puts $handle [format "%-10s %-8s %9s %9s %7s  %s | %s" $group $label $flow_slack $signoff_slack $difference $flow_end $signoff_end]
    }
}

# reference registers of the port budgets, rising arrival midway between early and late
puts $handle "\nclock  reading        reference register                                    slow/SS ps  fast/FF ps"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock name
    set times [dict get [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise] $clock]
    puts $handle [format "%-6s %-14s %-53s %10.2f  %10.2f" $clock flow $name \
        [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]]
}
dict for {corner clocks} $references {
    dict for {clock item} $clocks {
        lassign $item name time
        set times [list [format %.2f [expr {$time * 1e3}]] ""]
        if {$corner eq "FF"} { set times [lreverse $times] }
        puts $handle [format "%-6s %-14s %-53s %10s  %10s" $clock "sign-off $corner" $name {*}$times]
    }
}
close $handle
puts [exec cat $report]

if {[llength $failures]} {
    foreach failure $failures { puts "correlation: $failure" }
    puts "CORRELATION FAIL ([llength $failures] group checks out of line, limit $limit ps, [expr {[clock seconds] - $started}] s)"
    exit 1
}
puts "CORRELATION PASS (every group within $limit ps, [expr {[clock seconds] - $started}] s)"
