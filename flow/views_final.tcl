# one corner a session, since with several loaded every view takes the slow clock-to-output
set view_corner $::env(CORNER)
set corners [list [dict get {SS slow FF fast TT typical} $view_corner]]
if {$::env(LEVEL) eq "psc_top"} {
    source flow/load_top.tcl
} else {
    source flow/load_corners.tcl
}
read_db $build/final.odb

# the view leaves out the driving cell, which it would count into every arc, and carries the
# latency of the routed tree
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints
read_extracted views_final_$view_corner

set views $build/views_final
file mkdir $views
set role [lindex $corners 0]
write_timing_model -library_name ${level}_$role $views/${level}_$role.lib
if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
