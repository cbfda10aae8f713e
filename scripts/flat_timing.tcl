set mode $::env(MODE)
set tree $::env(TREE)
set partition_instances {u_port0 u_port1 u_port2 u_port3}
source flow/platform.tcl

# setup at the slow corner, hold at the fast one, on the parasitics of each level's routed metal
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat [corner_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
        read_liberty -corner $corner $file
    }
}

# the partition by its own netlist, never by its timing view, so that its paths are timed in place
read_verilog $tree/psc_port/final.v
read_verilog $tree/psc_top/final.v
link_design psc_top

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/psc_top.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $tree/psc_top/final.spef
    foreach instance $partition_instances {
        read_spef -corner $corner -path $instance $tree/psc_port/final.spef
    }
}

set failures {}
proc worst {kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "flat timing: no $kind path at the $corner corner"
    }
    get_property [lindex $paths 0] slack
}
foreach {kind corner} {max slow min fast} {
    set slack [worst $kind $corner]
    set check [dict get {max setup min hold} $kind]
    puts [format "flat timing %s: %s at %s %.2f ps" $mode $check $corner $slack]
    report_checks -path_delay $kind -corner $corner -group_path_count 5 -format end
    report_checks -path_delay $kind -corner $corner -fields {slew cap fanout}
    if {$slack < 0} {
        lappend failures [format "%s %s at %s: %.2f ps" $mode $check $corner $slack]
    }
}
report_check_types -max_slew -max_capacitance -violators

if {[llength $failures]} {
    puts "flat timing FAILED: [join $failures {, }]"
    exit 1
}
puts "flat timing $mode passed"
