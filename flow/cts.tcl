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

# The port budgets take their reference register from the clock arrivals when the
# constraints are read, so the built tree's wires are estimated first. The
# constraints can be read only once more: the timer can't replace an input delay
# that has a reference pin.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/flow.sdc $out_dir/constraints_tree.log

# leaves far from their feed, and feeds sized for the leaves they took
set block [ord::get_db_block]
set leaf_feed_reach 50
set leaf_feed_window 10
set feed_ceiling [feed_slew_ceiling]
set taken [move_far_leaves $leaf_feed_reach $leaf_feed_window]
estimate_parasitics -placement
size_feeds $taken $feed_ceiling
estimate_parasitics -placement

# Macro clock taps. Each register file clock pin gets a chain of BUFx12 from the
# buffer of the ungated tree that arrives nearest the pin's plan: one at the pin,
# sized for its 25 fF, and beyond macro_tap_reach one at the feed and one more
# every macro_tap_span, so that the shared tree net carries no long wire. A single
# tap standing at its feed left 59 to 157 ps at the pins at the typical corner, and
# a single tap at the pin loaded a shared tree net with 54 fF, which made its
# registers 130 ps late. The last buffer stands macro_tap_setback into the
# channel rather than at the pin: at the channel's edge both taps of a macro fed
# one rail end, 3.5 um from its first strap, and with the register files at their
# Liberty power the drop there was 3.39% of VSS against 2.7 to 2.8% around it
# (route-10); one strap pitch in, it was 2.78%.
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $clock_buffer]
set macro_tap_reach 20
set macro_tap_span 50
set macro_tap_setback 5.4
# each further buffer and the chain's wire, fast corner, early
set macro_chain_stage 8.5
set macro_chain_wire 0.25
set taps [ungated_taps $macro_clocks]
set index 0
set chains {}
foreach entry $macro_clocks {
    lassign $entry inst clock terms
    foreach term $macro_clock_terms iterm $terms {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set target [dict get $taps $clock target $term]
        set macro_box [$inst getBBox]
        set away [expr {2 * $pin_x * $dbu > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1}]
        set end_x [expr {$pin_x + $away * $macro_tap_setback}]
        set best ""
        foreach candidate [dict get $taps $clock candidates] {
            lassign $candidate net arrival feed_x feed_y
            set distance [expr {abs($feed_x / $dbu - $pin_x) + abs($feed_y / $dbu - $pin_y)}]
            set stages [expr {$distance <= $macro_tap_reach ? 1 : 1 + int(ceil($distance / $macro_tap_span))}]
            set planned [expr {$arrival + ($stages - 1) * $macro_chain_stage + $macro_chain_wire * $distance}]
            # a picosecond of arrival weighs as much as 4 um of wire
            set score [expr {abs($planned - $target) + $distance / 4.0}]
            if {$best eq "" || $score < [lindex $best 1]} {
                set best [list $net $score $arrival $distance $stages [expr {$feed_x / $dbu}] [expr {$feed_y / $dbu}] $planned]
            }
        }
        if {$best eq ""} { stage_fail "no tap of the $clock tree for [$inst getName]/$term" }
        lassign $best feed score arrival distance stages feed_x feed_y planned
        set source $feed
        for {set stage 0} {$stage < $stages} {incr stage} {
            set fraction [expr {$stages == 1 ? 1.0 : double($stage) / ($stages - 1)}]
            set buffer [odb::dbInst_create $block $tap_master clkbuf_macro_${index}_$stage]
            set net [odb::dbNet_create $block clknet_macro_${index}_$stage]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {round(($feed_x + $fraction * ($end_x - $feed_x)) * $dbu)}] \
                [expr {round(($feed_y + $fraction * ($pin_y - $feed_y)) * $dbu)}]
            $buffer setPlacementStatus PLACED
            set source $net
        }
        $iterm connect $source
        lappend chains [list [$inst getName] $term $iterm [dict get $taps $clock plan $term] $feed $stages]
        puts [format "macro clock: %-44s %-5s from %-32s at %6.1f ps, %d buffers over %5.1f um, planned %6.1f for %6.1f" \
            [$inst getName] $term [$feed getName] $arrival $stages $distance $planned $target]
        incr index
    }
}
detailed_placement
estimate_parasitics -placement
foreach chain $chains {
    lassign $chain name term iterm plan feed stages
    set pin [timing_pin $iterm]
    puts [format "macro clock: %-44s %-5s arrives at %6.1f ps for %6.1f, edge %5.1f ps at the slow corner" \
        $name $term [get_property $pin arrival_min_rise] $plan [get_property $pin slew_max]]
}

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
