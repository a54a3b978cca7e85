source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(DETAIL_ROUTE_DB)
set ::clock_tree_built 1
source flow/routed_procs.tcl

# The port budgets take their reference register from the clock arrivals at the
# time the constraints are read, so the extracted parasitics are read first. On the
# unannotated tree the register picked on route-9's final database arrived 9 ps
# early at the slow corner, and input paths read that much better than in sign-off.
extract_corners $::env(DETAIL_ROUTE_DB) $out_dir/routed.spef
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_flow_dont_use

# SLVT twins for the LVT cells on paths within $margin ps of failing setup at the
# slow corner; a cell short of hold slack keeps its master. The rounds' own
# swap_to_slvt takes failing paths only, and routed_procs.tcl is an input of
# every round, so the margin lives here.
proc swap_near_failing {margin hold_floor} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 0} {$round < 4} {incr round} {
        # names first: a swap frees the paths found before it
        set candidates {}
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                dict set candidates [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
            }
        }
        set count 0
        dict for {name pin} $candidates {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]
                || [regexp {^(SDF|DFF|ICG|TAP|FILL|TIE)} $base]} continue
            set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
            set hold [get_property [get_pins $pin] slack_min]
            if {$twin eq "" || ($hold ne "" && $hold < $hold_floor)} continue
            replace_cell [get_cells $name] $twin
            incr count
        }
        puts "final round $round: [dict size $candidates] cells on paths within $margin ps, $count swapped to SLVT"
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}

# Cells on paths within the margin of failing take their SLVT twin, whose layout
# and pins are the LVT cell's, so no wire changes; a cell short of hold slack keeps
# its master.
set final_setup_margin 8
set swapped [swap_near_failing $final_setup_margin $hold_margin]
puts "final: $swapped cells swapped to SLVT on paths within $final_setup_margin ps of setup at the slow corner"

# database, layout and netlist before extraction, which drops the router's patches
write_db $out_dir/lpcb.odb
write_def $out_dir/lpcb.def
write_verilog $out_dir/lpcb.v
write_verilog -include_pwr_gnd $out_dir/lpcb_power.v

# extracted timing, the parasitics read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/lpcb.spef
# the swaps changed no wire, so this extraction replaces the routed one read above
foreach corner {slow fast} { read_spef -corner $corner $out_dir/lpcb.spef }
report_corners $out_dir/corners.rpt
report_timing_summary $out_dir/timing.rpt
report_cells $out_dir/cells.rpt
tee -file $out_dir/electrical.rpt -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
