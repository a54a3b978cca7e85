# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold flavours, primary first
set vt_flavours {L SL}

# ABC drops a first library that holds only buffers and inverters, so the order matters
proc cell_libraries {corner flavour} {
    global lib_dir
    set prefix $lib_dir/asap7sc7p5t
    set files {}
    foreach name [list \
        SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
        INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
        AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
        OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
        lappend files [unpacked ${prefix}_$name]
    }
    return $files
}

# ABC reads no compressed Liberty, so compressed views are expanded into the build folder
proc unpacked {path} {
    if {[file extension $path] ne ".gz"} { return $path }
    set folder build/flow/lib
    file mkdir $folder
    set plain $folder/[file rootname [file tail $path]]
    if {![file exists $plain]} {
        exec gzip -dc $path > $plain.part
        file rename -force $plain.part $plain
    }
    return $plain
}

set macro_masters {fakeregfile_64x64 fakeregfile_128x64}

# the macros have a typical view only, which serves every corner
set macro_libraries [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
