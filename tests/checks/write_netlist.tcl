source flow/lib.tcl
read_physical
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
exit
