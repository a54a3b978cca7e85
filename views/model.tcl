source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)

# only this corner is loaded, because with both the fast model took the slow clock-to-output
set corner $::env(VIEWS_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set out_dir $::env(VIEWS_DIR)
read_physical
foreach flavour $vt_flavours {
    foreach library [cell_libraries $kit_corner $flavour] { read_liberty $library }
}
foreach library $macro_libraries { read_liberty $library }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# functional constraints without the input driver, which the model would add into every arc
set handle [open $out_dir/func.sdc]
set text [read $handle]
close $handle
if {![regsub -all -line {^set_driving_cell .*\n} $text {} text]} { stage_fail "$out_dir/func.sdc sets no driving cell" }
set handle [open $out_dir/work/model_$corner.sdc w]
puts -nonewline $handle $text
close $handle
read_constraints $out_dir/work/model_$corner.sdc $out_dir/work/model_$corner.sdc.log

write_timing_model -library_name lpcb_$corner -cell_name lpcb $out_dir/work/lpcb_$corner.lib

# supplies as pg pins, as in the kit's libraries
# the model writer lists VDD and VSS as signal inputs, which a reader would
# take for unconnected inputs of the block
set handle [open $out_dir/work/lpcb_$corner.lib]
set text [read $handle]
close $handle
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text line voltage]} { stage_fail "model has no nominal voltage" }
set maps "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
set text [string map [list $line $maps] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n"
    set group "    pg_pin (\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
    if {![regsub $pattern $text $group text]} { stage_fail "model has no $supply pin in the expected form" }
}
set handle [open $out_dir/lpcb_$corner.lib w]
puts -nonewline $handle $text
close $handle
