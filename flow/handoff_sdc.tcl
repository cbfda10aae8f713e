# one mode a session, since a session reads its constraints once
set corners {slow}
if {$::env(LEVEL) eq "psc_top"} {
    source flow/load_top.tcl
} else {
    source flow/load_corners.tcl
}
read_db $build/final.odb

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc flow/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${level}_$mode.sdc
