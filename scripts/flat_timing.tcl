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

# the top's port budgets count from the mean clock arrival at its own registers, so the reference
# register is the one that the top's routed layout took, read from the constraints that it wrote
set file [open $tree/psc_top/final.sdc]
set written [read $file]
close $file
if {![regexp {clock \[get_clocks \{clk\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written -> reference]} {
    error "flat timing: no reference register of clk in $tree/psc_top/final.sdc"
}
set ::env(CORE_REFERENCE_PIN) $reference

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/psc_top.sdc
set_propagated_clock [all_clocks]

# one set of RC rules serves every corner, so each file is read once for all of them; a read with
# -corner replaces what was read before, so that only the last file stood
read_spef $tree/psc_top/final.spef
foreach instance $partition_instances {
    read_spef -path $instance $tree/psc_port/final.spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts [join [regexp -all -inline -line {^Found .*$} $annotation] \n]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "flat timing: no parasitic annotation report"
}

# a driver without parasitics is allowed only on a net that nothing reads
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        if {[incr bare] <= 10} {
            puts "flat timing: no parasitics on $name"
        }
    }
}
if {$bare} {
    error "flat timing: $bare read nets without parasitics"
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
