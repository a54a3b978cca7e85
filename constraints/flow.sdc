# implementation constraints: functional mode with scan_en and test_mode left free
# the timer passes no edge through a clock gate whose test enable is held high,
# so holding scan_en would leave the gated registers' shift paths without hold repair
set ::lpcb_test_pins_free 1

# Port budgets. Sign-off times one corner a session and counts both budgets of a
# port from the register nearest the mean clock arrival at that corner. This
# session loads both corners, where at_mean_arrival would name the register
# nearest the mean over both, and port paths read up to 3.7 ps apart from
# sign-off's. The budgets count from sign-off's pick at the slow corner, which
# sets setup there, and the early budgets are shifted by the arrival of its pick
# at the fast corner against that register, which sets hold there. The timer
# keeps one reference pin per port, so the fast pick can't be named directly.

# {clock corner} -> the register clock pin nearest the mean arrival at that corner,
# as at_mean_arrival ranks them with one corner loaded; empty without a tree
proc nearest_mean_pin {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} { return "" }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "nearest_mean_pin: $name reaches every register inverted at $corner" }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# the rising edge's early (min) or late (max) arrival at a clock pin, in ps
proc edge_arrival {pin clock corner side} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $times $key]} { error "edge_arrival: no $side arrival of $clock at [sta::get_full_name $pin] at $corner" }
    return [sta::time_sta_ui [dict get $times $key]]
}

proc lpcb_slow_reference {clock} {
    set pin [nearest_mean_pin $clock slow]
    if {$pin eq ""} { return [at_mean_arrival $clock] }
    array unset ::clock_arrival::chosen "$clock,*"
    set ::clock_arrival::chosen($clock,[sta::get_full_name $pin]) $pin
    return [list -clock $clock -reference_pin $pin]
}
source [file join [file dirname [info script]] func.sdc]

# the enables switch only at the 10 ns shift clock, so their trees are timed
# from the pin edge rather than from the functional budget
set_input_delay {*}$on_clk -max 0 [get_ports {scan_en test_mode}]

# early budgets as counted from the fast corner's pick: an input's launch takes the
# reference's early arrival, an output's hold capture its late arrival; func.sdc
# gives every early budget as 0
set shifts {}
foreach clock {clk hclk} {
    set slow_pin [nearest_mean_pin $clock slow]
    set fast_pin [nearest_mean_pin $clock fast]
    if {$slow_pin eq "" || $fast_pin eq ""} continue
    set input_shift [expr {[edge_arrival $fast_pin $clock fast min] - [edge_arrival $slow_pin $clock fast min]}]
    set output_shift [expr {[edge_arrival $slow_pin $clock fast max] - [edge_arrival $fast_pin $clock fast max]}]
    dict set shifts $clock input $input_shift
    dict set shifts $clock output $output_shift
    puts [format "port budgets on %s: reference %s at the slow corner, %s at the fast; early budgets %+.2f ps on inputs, %+.2f ps on outputs" \
        $clock [sta::get_full_name $slow_pin] [sta::get_full_name $fast_pin] $input_shift $output_shift]
}
if {[dict size $shifts]} {
    set reference(clk) $on_clk
    set reference(hclk) $on_hclk
    foreach {clock direction group} [list clk input $tl_inputs clk input $axi_inputs clk input $clk_scan_inputs \
        clk input $test_inputs hclk input $ahb_inputs hclk input [get_ports {scan_in[15]}] \
        clk output $tl_outputs clk output $axi_outputs clk output $clk_scan_outputs \
        hclk output $ahb_outputs hclk output [get_ports {scan_out[15]}]] {
        if {![dict exists $shifts $clock]} { error "port budgets: $clock has no reference at one corner" }
        set_${direction}_delay {*}$reference($clock) -min [dict get $shifts $clock $direction] $group
    }
}
