set corners {slow fast typical}
source flow/load_top.tcl
read_top_db $build/route.odb
set ::clock_tree_built 1
read_constraints
set failures {}

# parasitics from the routed metal; the kit has one set of rules for every corner
read_extracted final

# area and threshold mix of the top's own cells; partitions, SRAMs, fillers and taps aside
set cell_area 0.0
set macro_area 0.0
set cells 0
set thresholds {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr thresholds $vt
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set report $build/final.rpt
file delete $report
set slvt_share [expr {100.0 * [dict get $thresholds SL] / max($cells, 1)}]
tee -file $report -append -quiet [list puts [format "cells %d (RVT %d, LVT %d, SLVT %d, %.1f%%), cell area %.1f um2, partition and SRAM area %.1f um2" \
    $cells [dict get $thresholds R] [dict get $thresholds L] [dict get $thresholds SL] $slvt_share $cell_area $macro_area]]
if {$slvt_share > 32} {
    lappend failures [format "SLVT share %.1f%% over 32%%" $slvt_share]
}
report_corners $report
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_clock_skew -hold }

# the clock slew limit of 60 ps holds at typical, and the tree is held to it at the slow corner
set clock_slew_limit 60
foreach clock {clk pclk} {
    lassign [clock_slew $clock] slew pin pins
    tee -file $report -append -quiet [list puts [format "%s slew %.1f ps at %s, worst of %d tree pins" $clock $slew $pin $pins]]
    if {$slew > $clock_slew_limit} {
        lappend failures [format "%s slew %.1f ps at %s over %g ps" $clock $slew $pin $clock_slew_limit]
    }
}

# data slew and load, the scan enable's nets included
with_scan_enable_free {
    tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set slew_violations [sta::max_slew_violation_count]
    set load_violations [sta::max_capacitance_violation_count]
}
tee -file $report -append -quiet [list puts "slew violations $slew_violations, capacitance violations $load_violations"]
if {$slew_violations + $load_violations > 0} {
    lappend failures "$slew_violations slew and $load_violations capacitance violations"
}

tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 20 -format end -corner slow }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 20 -format end -corner fast }
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -fields {slew cap fanout} }
tee -file $report -append -quiet { report_checks -path_delay min -corner fast -fields {slew cap fanout} }

# structure
if {[catch { check_placement -verbose -report_file_name $build/final_placement.rpt } message]} {
    lappend failures "check_placement: $message"
}
set antennas [check_antennas -report_file $build/final_antenna.rpt]
if {$antennas > 0} {
    lappend failures "$antennas antenna violations"
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend failures "power grid $net: $message"
    }
}
tee -file $report -append -quiet [list puts "antenna violations $antennas"]

save_stage final
write_sdc $build/final.sdc

if {[llength $failures]} {
    set file [open $build/final.failures w]
    puts $file [join $failures \n]
    close $file
    error "final: [llength $failures] failed checks\n[join $failures \n]"
}
file delete $build/final.failures
