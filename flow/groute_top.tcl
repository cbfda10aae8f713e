source flow/load_top.tcl
read_top_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

# signals on M2 to M7, only M7 over the partitions; M8 and M9 carry the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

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
repair_hold_top 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt

# the incremental route reports no final overflow, so the stage routes once more from the repaired
# placement and fails on any overflow left
tee -variable route_log { global_route -congestion_report_file $build/groute_congestion.rpt -verbose }
set overflow ""
foreach line [split $route_log \n] {
    regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical overflow
}
if {$overflow eq ""} {
    error "groute: no congestion table in the global route's log"
}

# antennas are repaired and checked on the global routes, although the kit's technology LEF
# carries no antenna rules, so the check must find nothing
repair_antennas
set antennas [check_antennas -report_file $build/groute_antenna.rpt]
detailed_placement
global_connect

estimate_parasitics -global_routing
tee -file $report -append -quiet [list puts "\nafter repair"]
tee -file $report -append -quiet { report_design_area }
report_corners $report
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
foreach clock {clk pclk} {
    lassign [clock_slew $clock] slew pin pins
    tee -file $report -append -quiet [list puts [format "%s slew %.1f ps at %s, worst of %d tree pins" $clock $slew $pin $pins]]
}
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 10 -format end -corner slow }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 10 -format end -corner fast }
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -fields {slew cap fanout} }
tee -file $report -append -quiet [list puts "antenna violations $antennas"]
tee -file $report -append -quiet [list puts "global route overflow $overflow"]

save_stage groute
if {$overflow > 0} {
    error "groute: overflow of $overflow tracks"
}
if {$antennas > 0} {
    error "groute: $antennas antenna violations"
}
