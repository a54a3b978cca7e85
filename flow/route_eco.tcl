source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(DETAIL_ROUTE_DB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set block [ord::get_db_block]

# extracted parasitics, read once for each corner. Extraction drops the router's
# patches from the database in memory, so it runs in a session of its own.
proc extract_corners {db spef} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/extract.tcl > $spef.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# failing endpoints at either corner
proc failing_endpoints {side} {
    set count 0
    foreach corner {slow fast} {
        incr count [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
    }
    return $count
}

# setup repair without new routing: cells on failing paths take their SLVT twin,
# whose layout and pins are the LVT cell's. Cells short of hold slack keep theirs.
# The timing after the swaps is read in the final stage's own session, since this
# one reported -1.2 ns on paths that a fresh session timed at -31 ps.
proc swap_to_slvt {rounds hold_floor} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                dict set candidates [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
            }
        }
        set count 0
        set block [ord::get_db_block]
        dict for {name pin} $candidates {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|TAP|FILL|TIE)} $base]} continue
            set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
            if {$twin eq ""} continue
            set hold [get_property [get_pins $pin] slack_min]
            if {$hold ne "" && $hold < $hold_floor} continue
            replace_cell [get_cells $name] $twin
            incr count
        }
        puts "eco round $round: [dict size $candidates] cells on failing paths, $count swapped to SLVT"
        incr swapped $count
        if {!$count} break
    }
    return $swapped
}

extract_corners $::env(DETAIL_ROUTE_DB) $out_dir/before.spef
report_corners $out_dir/before.rpt
set setup_misses [failing_endpoints max]
set hold_misses [failing_endpoints min]
set markers [drc_markers $::env(DETAIL_ROUTE_LOG)]
puts "eco: $setup_misses setup and $hold_misses hold endpoints failing, $markers routing violations"
set swapped [expr {$setup_misses ? [swap_to_slvt 4 $hold_margin] : 0}]
puts "eco: $swapped cells swapped to SLVT"

# checks
tee -file $out_dir/antenna.rpt -quiet { check_antennas -report_violating_nets }
check_macros
check_supplies $out_dir/supply
write_db $out_dir/lpcb.odb
report_cells $out_dir/cells.rpt
puts "eco route: $markers violations left by detailed routing"
