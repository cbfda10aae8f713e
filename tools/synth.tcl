source flow/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries: cells first, since the first file sets the units, then the macros
foreach file $slow_libs {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    set blackboxes $::env(SYNTH_BLACKBOX)
}
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# registers keep their names and stay single, so that the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/synth.results
report_cell_usage > $out/synth.cells
report_checks -path_count 20 > $out/synth.paths
write_register_record $out/synth.registers.tsv
write_netlist $out/synth.v
