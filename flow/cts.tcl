source flow/lib.tcl
source flow/scan.tcl
source flow/tree.tcl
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

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter -repair_clock_nets

# macro clock taps by arrival: each clock pin gets its own buffer, fed from the
# buffer of the ungated tree that arrives nearest its plan and lies near it
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $out_dir/constraints_tree.log
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set taps [ungated_taps $macro_clocks]
# the tap's own wire to the macro pin, in ps per um, which the estimate leaves out
set macro_tap_wire_delay 0.5
set index 0
foreach entry $macro_clocks {
    lassign $entry inst clock terms
    foreach term $macro_clock_terms iterm $terms {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target [dict get $taps $clock target $term]
        set best ""
        foreach candidate [dict get $taps $clock candidates] {
            lassign $candidate net arrival feed_x feed_y
            set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
            set miss [expr {abs($arrival + $macro_tap_wire_delay * $distance / $dbu - $target)}]
            # a picosecond of arrival weighs as much as 4 um of wire
            set score [expr {$miss + $distance / (4.0 * $dbu)}]
            if {$best eq "" || $score < [lindex $best 1]} { set best [list $net $score $arrival $distance $feed_x $feed_y] }
        }
        if {$best eq ""} { stage_fail "no tap of the $clock tree for [$inst getName]/$term" }
        lassign $best feed score arrival distance feed_x feed_y
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        # the tap stands by its feed, so the wire to the macro hangs on the tap's own net.
        # Placed at the pin, it loaded a shared tree net with 54 fF, and the registers on
        # that net arrived 130 ps late after global routing.
        $buffer setLocation $feed_x $feed_y
        $buffer setPlacementStatus PLACED
        puts [format "macro clock: %-44s %-5s from %-32s at %6.1f ps for %6.1f, %6.1f um" [$inst getName] $term \
            [$feed getName] $arrival $target [expr {$distance / double($dbu)}]]
        incr index
    }
}
detailed_placement

# port budgets follow the tree, so the constraints were read again once it was built
estimate_parasitics -placement
order_chains_by_leaf $scan_order_step
estimate_parasitics -placement
report_corners $out_dir/tree.rpt
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin -max_utilization $max_utilization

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
