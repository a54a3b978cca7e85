source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

set out_dir $::env(STAGE_DIR)
read_physical
read_timing
read_db $::env(GLOBAL_PLACE_DB)
read_constraints constraints/flow.sdc $out_dir/constraints.log
set_parasitic_model
set_flow_dont_use

# repair setup, then legalize the repairs
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_utilization $max_utilization
detailed_placement
write_db $out_dir/legal.odb

# Mirroring runs in a process of its own on the legalized database. Run after the
# repair in this process, it mirrored 23,769 cells in one run and 23,768 in
# another from the same input at the same thread count, and every later stage
# differed; on the database read afresh it gave the same result at 1 and 3
# threads, four times out of four.
set ::env(MIRROR_DB) $out_dir/legal.odb
exec openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/place_mirror.tcl >@ stdout 2>@ stderr
