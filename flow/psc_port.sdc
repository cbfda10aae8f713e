# times in ps, loads in fF
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

# the timing ECO moves the core clock to 1250 ps
set core_period 1298.7
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set scan_period 10000.0

# clk
if {$mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
} else {
    create_clock -name clk -period $scan_period [get_ports clk]
}
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan_en selects the mode: low for functional capture, high while shifting
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads; a timing view is written without the driver, which it would count into every arc
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction share ports} {
    upvar outside outside period period
    set delay [expr {$share * $period}]
    set_${direction}_delay {*}$outside -max $delay $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

if {$mode eq "func"} {
    # north edge, registers of the top's strip
    port_budget input 0.30 [get_ports {rst_n}]
    port_budget input 0.30 [get_ports {in_valid in_data* in_onu* in_sof in_eof in_bytes*}]
    port_budget output 0.30 [get_ports {in_ready}]
    port_budget input 0.30 [get_ports {xoff_ready}]
    port_budget output 0.30 [get_ports {xoff_valid xoff_onu* xoff_stop}]
    port_budget input 0.30 [get_ports {pli_valid pli_data*}]
    port_budget output 0.30 [get_ports {pli_ready}]
    port_budget input 0.30 [get_ports {plo_ready}]
    port_budget output 0.30 [get_ports {plo_valid plo_data*}]
    port_budget input 0.30 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
    port_budget output 0.30 [get_ports {cfg_ready cfg_rvalid cfg_rdata*}]
    port_budget input 0.30 [get_ports {st_ready}]
    port_budget output 0.30 [get_ports {st_count* st_bytes_in* st_bytes_out* st_valid st_onu* st_state* st_cause*}]
    port_budget input 0.30 [get_ports {frame_tick frame_count*}]

    # south edge, the top's pins of this port
    port_budget input 0.45 [get_ports {fr_ready}]
    port_budget output 0.45 [get_ports {fr_valid fr_data* fr_onu* fr_sof fr_eof fr_bytes*}]
    port_budget input 0.50 [get_ports {dba_valid dba_grant*}]
    port_budget output 0.50 [get_ports {dba_ready}]
    port_budget input 0.45 [get_ports {bwm_ready}]
    port_budget output 0.45 [get_ports {bwm_valid bwm_grant*}]

    # scan
    port_budget input 0.50 [get_ports {scan_en scan_in*}]
    port_budget output 0.50 [get_ports {scan_out*}]
} else {
    # every port at half the scan period while shifting
    port_budget input 0.50 [delete_from_list [all_inputs] [get_ports clk]]
    port_budget output 0.50 [all_outputs]
}
