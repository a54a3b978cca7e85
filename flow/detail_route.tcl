source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_db $::env(ROUTE_DB)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
tee -file $out_dir/detailed_route.log [list detailed_route -output_drc $out_dir/drc.rpt -save_guide_updates -verbose 1]

# the routed database is kept ahead of fill, since a failed fill once took a
# 74-minute route with it
write_db $out_dir/routed.odb

# fill after routing, since the fillers carry only the rails; SLVT cells need
# the SLVT fillers beside them
filler_placement [concat $fill_cells [lmap cell $fill_cells { regsub {_L$} $cell _SL }]]
global_connect

# checks
tee -file $out_dir/antenna.rpt -quiet { check_antennas -report_violating_nets }
check_macros
check_supplies $out_dir/supply
write_db $out_dir/lpcb.odb
# violations left here go to the repair stage, whose routing must end clean
set markers [drc_markers $out_dir/detailed_route.log]
puts "detailed route: $markers violations"
