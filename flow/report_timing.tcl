source flow/load.tcl
read_db $build/place.odb
read_constraints
estimate_parasitics -placement

set period [format %g [get_property [get_clocks clk] period]]
set report $build/timing_$period.rpt
tee -file $report -quiet [list puts "clk period $period ps, slow corner, ideal clocks, placement parasitics"]
tee -file $report -append -quiet { report_worst_slack -max }
tee -file $report -append -quiet { report_tns -max }
tee -file $report -append -quiet { report_worst_slack -min }
tee -file $report -append -quiet { report_tns -min }
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 40 -format end }
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} }
tee -file $report -append -quiet [list puts "\nregister to register"]
set registers [all_registers]
tee -file $report -append -quiet [list report_checks -path_delay max -from $registers -to $registers -group_path_count 20 -format end]
tee -file $report -append -quiet [list report_checks -path_delay max -from $registers -to $registers -group_path_count 3]
