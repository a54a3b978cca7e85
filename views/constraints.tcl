source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_DIR)
read_physical
read_timing
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} { read_spef -corner $corner $::env(VIEWS_SPEF) }

# the mode as sign-off reads it, budgets against the built tree
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc $out_dir/work/$mode.sdc.log

set handle [open constraints/$mode.sdc]
set text [read $handle]
close $handle

# each budget's reference pin written out, with the mean arrival it stands for
set means {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    lassign [set ::$variable] -> name option pin
    if {$option ne "-reference_pin"} { stage_fail "$clock has no reference pin in $mode, the tree is not seen" }
    set pin_name [get_full_name $pin]
    set means_ps [dict create {*}[concat {*}[lmap corner {slow fast} { list $corner [mean_clock_arrival $clock $corner] }]]]
    # the arrival at the pin is read after the means, which bring the timing up to date
    set reference [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set arrivals {}
    set offset 0
    dict for {corner mean} $means_ps {
        lappend arrivals [format "%.1f ps %s" $mean $corner]
        set offset [expr {max($offset, abs([dict get $reference $corner] * 1e12 - $mean))}]
    }
    lappend means "# $clock mean arrival [join $arrivals {, }], reference pin within [format %.2f $offset] ps of it"
    set text [string map [list $line "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"] $text]
}
if {![llength $means]} { stage_fail "constraints/$mode.sdc measures no clock arrival" }

set propagated [join [list "set_propagated_clock \[all_clocks\]" \
    "# each reference pin is the register nearest that mean at both corners" {*}$means] \n]
if {![regsub -line {^source /opt/signoff/sdc\.tcl$} $text $propagated text]} {
    stage_fail "constraints/$mode.sdc sources no arrival measurement"
}

# functional mode holds the test pins without the flow's switch
set switch {(?:#[^\n]*\n)*if \{!\[info exists ::lpcb_test_pins_free\]\} \{\n((?:    [^\n]*\n)+)\}\n}
if {[regexp $switch $text -> body]} {
    regsub -all -line {^    } $body {} body
    regsub $switch $text "# functional mode holds the test pins low\n[string map {\\ \\\\ & \\&} $body]" text
}
# the flow's own choice of reference register is left out
set hook {(?:#[^\n]*\n)*if \{\[info commands ::lpcb_slow_reference\] ne ""\} \{\n(?:    [^\n]*\n)+\}\n}
regsub $hook $text {} text
if {[string match *lpcb_test_pins_free* $text] || [string match *at_mean_arrival* $text]
        || [string match *lpcb_slow_reference* $text]} {
    stage_fail "constraints/$mode.sdc still depends on the flow after rewriting"
}

set handle [open $out_dir/$mode.sdc w]
puts -nonewline $handle $text
close $handle
