# one corner a session, since with several loaded every view takes the slow clock-to-output
source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
}
read_db $build/$::env(STAGE).odb

# the view leaves out the driving cell, which it would count into every arc
set ::env(TIMING_VIEW) 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/$level.sdc
source $rc_script
estimate_parasitics -placement

set views $build/views_$::env(STAGE)
file mkdir $views
set role [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name ${level}_$role $views/${level}_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
