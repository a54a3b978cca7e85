source flow/lib.tcl
source flow/scan.tcl
read_physical
read_db $::env(ECO_PLACE_DB)
set out_dir $::env(STAGE_DIR)

# an older placement without spares gets them here, unlegalized, for a netlist check only
set block [ord::get_db_block]
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]
if {!$spares} {
    if {![info exists ::env(ECO_ADD_SPARES)]} { stage_fail "no spare cells in $::env(ECO_PLACE_DB)" }
    source flow/spares.tcl
}

source $::env(ECO_EDIT_TCL)

if {$spares} { check_placement -verbose }
write_verilog $out_dir/lpcb.v
write_db $out_dir/lpcb.odb
