yosys -import
source flow/platform.tcl

# synthesis
set synthesis_period 1176

# DFFHQx4 has no scan twin, so it is barred with the platform's narrow cells
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

set out_dir $::env(SYNTH_DIR)
set top lpcb
# the RTL's default line count unless the make command names another
set parameter_args {}
if {[info exists ::env(MERGE_LINES)] && $::env(MERGE_LINES) ne ""} {
    lappend parameter_args -G MERGE_LINES=$::env(MERGE_LINES)
}

# slow corner, primary flavour
set flavour [lindex $vt_flavours 0]
set libraries [cell_libraries SS $flavour]
set liberty_args {}
foreach library $libraries { lappend liberty_args -liberty $library }
set dont_use_args {}
foreach pattern $synthesis_dont_use { lappend dont_use_args -dont_use $pattern }

# cells and macros as black boxes
foreach library [concat $libraries $macro_libraries] {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}

# the macros come from their Liberty view, never from a behavioural model
read_slang --ignore-assertions --top $top {*}$parameter_args \
    --keep-hierarchy {*}$::env(RTL_FILES)
setattr -unset init
chformal -remove
hierarchy -check -top $top

# the planned memory set stays whole even where the RTL reads nothing from a macro
foreach master $macro_masters { setattr -set keep 1 t:$master }

# generic synthesis
# state machines keep their RTL encoding, so that every register of the
# netlist has its partner in the RTL
synth -top $top -flatten -noabc -nofsm -run :fine
synth -top $top -flatten -noabc -nofsm -run fine:check
opt -purge

# registers keep the names of their RTL signals
splitnets
yosys rename -wire t:*DFF*

# flip-flops, then logic
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$flavour"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $synthesis_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$flavour A Y

# reports and netlist
set macros 0
foreach master $macro_masters { incr macros [llength [tee -q -s result.string select -list t:$master]] }
if {$macros != 17} { error "$macros macros in the netlist, 17 planned" }
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
