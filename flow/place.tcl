source flow/load.tcl
source flow/scan_chains.tcl
read_db $build/pdn.odb

# a constraint that matches nothing only warns in the reader, so the stage fails on any warning there
tee -variable sdc_log { read_constraints }
set failures {}
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "constraints: $line"
    }
}

# first placement, for the chain order
set density 0.60
global_placement -timing_driven -density $density

# chains: in the partition 8 on clk; at the top chain k runs through its own segment and on into
# chain k of u_port0 to u_port3, which the RTL joins, and chain 8 holds the APB domain
set chains 8
set index 0
foreach order [chain_orders [scan_flops clk] $chains] {
    if {$level eq "psc_port"} {
        stitch $order scan_in\[$index\] scan_out\[$index\]
    } else {
        stitch_ahead $order scan_in\[$index\] u_port0 scan_in\[$index\]
    }
    incr index
}
if {$level eq "psc_top"} {
    stitch [lindex [chain_orders [scan_flops pclk] 1] 0] scan_in\[8\] scan_out\[8\]
}

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# checks; the top's resets are asynchronous and carry a maximum delay in place of an input delay
set asynchronous_inputs [expr {$level eq "psc_top" ? {presetn rst_n} : {}}]
tee -variable setup_log { check_setup -verbose }
set warning ""
foreach line [split $setup_log \n] {
    if {[regexp {Warning|WARNING} $line]} {
        set warning $line
        if {![regexp {input ports missing set_input_delay} $line]} {
            lappend failures "check_setup: $line"
        }
    } elseif {[regexp {input ports missing set_input_delay} $warning] && [string trim $line] ni [concat $asynchronous_inputs {{}}]} {
        lappend failures "check_setup: no input delay on [string trim $line]"
    }
}

if {[catch { check_placement -verbose -report_file_name $build/place.check } message]} {
    lappend failures "check_placement: $message"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend failures "power grid $net: $message"
    }
}

# threshold mix: SLVT at most 32% of the cells, taps aside
set thresholds {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr thresholds $vt
    }
}
set counted [expr {[dict get $thresholds R] + [dict get $thresholds L] + [dict get $thresholds SL]}]
set slvt_share [expr {100.0 * [dict get $thresholds SL] / max($counted, 1)}]
if {$slvt_share > 32} {
    lappend failures [format "SLVT share %.1f%% over 32%%" $slvt_share]
}

# reports
set report $build/place.rpt
tee -file $report -quiet { report_design_area }
tee -file $report -append -quiet [list puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $counted \
    [dict get $thresholds R] [dict get $thresholds L] [dict get $thresholds SL] $slvt_share]]
tee -file $report -append -quiet { report_worst_slack -max }
tee -file $report -append -quiet { report_tns -max }
tee -file $report -append -quiet { report_worst_slack -min }
tee -file $report -append -quiet { report_tns -min }
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 20 -format end }
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 5 }

save_stage place

if {[llength $failures]} {
    set file [open $build/place.failures w]
    puts $file [join $failures \n]
    close $file
    error "place: [llength $failures] failed checks\n[join [lrange $failures 0 20] \n]"
}
file delete $build/place.failures
