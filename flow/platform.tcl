if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# slow corner, three thresholds
proc corner_libs {corner} {
    upvar lib_dir lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# DFFHQx4 and DFFLQx4 have Q but no scan twin; the scan swap needs DFFHQN, whose twin SDFH also drives QN
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* ICG* DHL* DLL*
}
set synth_dont_use [concat $dont_use SDF*]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set rcx_rules $platform/rcx_patterns.rules
