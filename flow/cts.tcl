source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(PLACE_DB)
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set_flow_dont_use
set block [ord::get_db_block]

# macro clock pins leave the clock net, because the tree builder would give the
# macros a tree of their own and clock them well ahead of their registers
set macro_clocks {}
foreach inst [macro_instances] {
    set terms [lmap term $macro_clock_terms { $inst findITerm $term }]
    lappend macro_clocks [list $inst [[[lindex $terms 0] getNet] getName] $terms]
    foreach iterm $terms { $iterm disconnect }
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets

# leaf nets of each clock's ungated tree, by the location of their driver
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr flops
            }
        }
        if {$flops && $net ne $root} {
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# each macro gets its own clock buffer beside its pins, fed from the net above the
# nearest leaf buffer, so that it sits at its registers' depth. Its two clock pins
# load 50 fF, which on a shared leaf net made the macros the latest sinks by far.
set leaves {}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach entry $macro_clocks {
    lassign $entry inst clock terms
    if {![dict exists $leaves $clock]} { dict set leaves $clock [ungated_leaves [$block findNet $clock]] }
    set box [[lindex $terms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} { stage_fail "no leaf of the $clock tree for [$inst getName]" }
    set leaf_driver [[[lindex $best 0] getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set index [lsearch -exact $macro_clocks $entry]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $terms { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro clock: %-48s from %-28s beside %-28s %6.1f um" [$inst getName] [$feed getName] \
        [$leaf_driver getName] [expr {[lindex $best 1] / double($dbu)}]]
}
detailed_placement

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $out_dir/constraints_tree.log
estimate_parasitics -placement
report_corners $out_dir/tree.rpt
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization

# hold repair with delay cells alone, against both corners
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_hold_leftovers $hold_leftover_cell $hold_leftover_rounds hold_tree
unset_dont_use [get_lib_cells {*/BUF* */HB*}]
set_flow_dont_use
detailed_placement
optimize_mirroring
tee -file $out_dir/placement.rpt -quiet { check_placement -verbose }

# checks
check_constraints $out_dir/unconstrained.log
check_macros
global_connect
check_supplies $out_dir/supply
write_db $out_dir/lpcb.odb
estimate_parasitics -placement
report_corners $out_dir/corners.rpt
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt
