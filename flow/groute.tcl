source flow/load_corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

# clock trunks above the pin layers
set_routing_layers -clock M4-M6

global_route -congestion_report_file $build/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $build/groute.rpt
file delete $report
tee -file $report -append -quiet [list puts "global routes, before repair"]
report_corners $report

# repair on global-route parasitics, with the routes of changed nets updated after
set slew_margin 10
global_route -start_incremental
with_scan_enable_free { repair_design -slew_margin $slew_margin }
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt

estimate_parasitics -global_routing
tee -file $report -append -quiet [list puts "\nafter repair"]
tee -file $report -append -quiet { report_design_area }
report_corners $report
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
lassign [clock_slew clk] slew pin pins
tee -file $report -append -quiet [list puts [format "clock slew %.1f ps at %s, worst of %d tree pins" $slew $pin $pins]]
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 10 -format end -corner slow }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 10 -format end -corner fast }
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -fields {slew cap fanout} }

# the technology LEF of the kit has no antenna rules, so this must find nothing
set antennas [check_antennas -report_file $build/groute_antenna.rpt]
tee -file $report -append -quiet [list puts "antenna violations $antennas"]
if {$antennas > 0} {
    error "groute: $antennas antenna violations"
}

save_stage groute
