source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file [concat $slow_libs $macro_libs] {
    read_liberty $file
}
set_dont_use $dont_use

# the top sees each partition through its abstract and timing view
if {$level eq "psc_top"} {
    read_lef $::env(PARTITION_LEF)
    read_liberty $::env(PARTITION_LIB)
}

proc read_constraints {} {
    upvar #0 level level rc_script rc_script
    set ::env(SIGNOFF_MODE) func
    read_sdc flow/$level.sdc
    source $rc_script
}

proc save_stage {name} {
    upvar #0 build build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog -remove_cells [list $::tap_cell] $build/$name.v
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
