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
set apb_period 10000.0
set scan_period 10000.0

# clk and pclk
if {$mode eq "func"} {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name pclk -period $apb_period [get_ports pclk]
} else {
    create_clock -name clk -period $scan_period [get_ports clk]
    create_clock -name pclk -period $scan_period [get_ports pclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
# flat timing across the hierarchy names the register that the top's own layout took, because the
# mean over the flat design takes in the partitions' registers too, and the top's budgets count
# from its own
if {[info exists ::env(CORE_REFERENCE_PIN)]} {
    set core [list -clock clk -reference_pin [get_pins $::env(CORE_REFERENCE_PIN)]]
} else {
    set core [at_mean_arrival clk]
}
set apb [at_mean_arrival pclk]

proc port_budget {clock direction delay ports} {
    upvar $clock outside
    set_${direction}_delay {*}$outside -max $delay $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}
set core_share [get_property [get_clocks clk] period]
set apb_share [get_property [get_clocks pclk] period]

if {$mode eq "func"} {
    # traffic manager, on the far side of the die
    port_budget core input [expr {0.55 * $core_share}] [get_ports {tm_valid tm_data* tm_port* tm_onu* tm_sof tm_eof tm_bytes*}]
    port_budget core output [expr {0.55 * $core_share}] [get_ports {tm_ready}]
    port_budget core input [expr {0.55 * $core_share}] [get_ports {tm_xoff_ready}]
    port_budget core output [expr {0.55 * $core_share}] [get_ports {tm_xoff_valid tm_xoff_port* tm_xoff_onu* tm_xoff_stop}]

    # PLOAM processor
    port_budget core input [expr {0.50 * $core_share}] [get_ports {ploam_in_valid ploam_in_data* ploam_out_ready}]
    port_budget core output [expr {0.50 * $core_share}] [get_ports {ploam_in_ready ploam_out_valid ploam_out_data*}]

    # DBA engine
    port_budget core input [expr {0.45 * $core_share}] [get_ports {dba*_valid dba*_grant*}]
    port_budget core output [expr {0.45 * $core_share}] [get_ports {dba*_ready}]

    # framers and bandwidth-map builders
    port_budget core input [expr {0.40 * $core_share}] [get_ports {fr*_ready bwm*_ready}]
    port_budget core output [expr {0.40 * $core_share}] [get_ports {fr*_valid fr*_data* fr*_onu* fr*_sof fr*_eof fr*_bytes* bwm*_valid bwm*_grant*}]

    # APB
    port_budget apb input 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
    port_budget apb output 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]

    # scan: chains 0 to 7 on clk, chain 8 on pclk
    port_budget core input [expr {0.50 * $core_share}] [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    port_budget core output [expr {0.50 * $core_share}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    port_budget apb input [expr {0.50 * $apb_share}] [get_ports {scan_in[8]}]
    port_budget apb output [expr {0.50 * $apb_share}] [get_ports {scan_out[8]}]
} else {
    # every port at half the scan period while shifting, on the clock of its chain or interface
    set apb_ports [get_ports {apb_* scan_in[8] scan_out[8]}]
    set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk pclk rst_n presetn}] $apb_ports]]
    set core_outputs [delete_from_list [all_outputs] $apb_ports]
    port_budget core input [expr {0.50 * $core_share}] $core_inputs
    port_budget core output [expr {0.50 * $core_share}] $core_outputs
    port_budget apb input [expr {0.50 * $apb_share}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
    port_budget apb output [expr {0.50 * $apb_share}] [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
}

# rst_n and presetn are asserted asynchronously and reach only the clear pins of their reset
# synchronizers: their delay is bounded, and they have no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on the asynchronous resets, see above
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing: the request, acknowledge and busy flags pass two-flop synchronizers, and address,
# write data and read data stand still while the flags cross, so only the delay of these paths is
# bounded, to the ECO's core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# read data and the acknowledge and busy flags back to pclk, bounded as above
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold between the asynchronous clocks has no meaning across the synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# likewise from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
