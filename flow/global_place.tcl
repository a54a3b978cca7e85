source flow/lib.tcl
source flow/scan.tcl
source flow/regions.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(FLOORPLAN_DB)
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set_flow_dont_use

# Timing-driven global placement weights the nets of the worst paths by their
# slack against the worst one. Before the port buffers and repair_design of
# the stage's second session, scan_en reaches 13,656 scan-enable pins on one net, and its paths, at -2.8 ns,
# took that weight from every functional path. The enables switch at the 10 ns
# shift clock and are timed in shift mode, so global placement holds them low
# as the functional mode does. The rest of the stage leaves them free again in
# a session of its own (flow/global_place_repair.tcl): a case released in the
# same session left 708 endpoints that tie cells drive (the macros' constant
# write masks, constant port bits) reported as unconstrained.
set_case_analysis 0 [get_ports {scan_en test_mode}]

seeded_global_placement $out_dir
write_db $out_dir/global.odb
