source flow/load_top.tcl
read_top_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed routing starts only from global routes that come within 2% of the period
estimate_parasitics -global_routing
tee -variable slack_text -quiet { report_worst_slack -max }
if {![regexp {worst slack max (\S+)} $slack_text -> worst_setup]} {
    error "route: no setup slack in '$slack_text'"
}
set period [get_property [get_clocks clk] period]
if {$worst_setup < -0.02 * $period} {
    error "route: setup misses by $worst_setup ps on the global routes"
}

# a route that has not closed stops with its violations left, and the stage fails; the layout
# tool's own time limit comes in by ROUTE_TOOL_ARGS
set tool_args [expr {[info exists ::env(ROUTE_TOOL_ARGS)] ? $::env(ROUTE_TOOL_ARGS) : {}}]
proc route_detail {name} {
    upvar #0 build build tool_args tool_args
    detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 64 -verbose 1 {*}$tool_args
    set violations 0
    if {[file exists $build/${name}_drc.rpt]} {
        set file [open $build/${name}_drc.rpt]
        set text [read $file]
        close $file
        set violations [regexp -all -line {^\s*violation type:} $text]
        if {$violations == 0 && [string trim $text] ne ""} {
            error "route: unread violation report $build/${name}_drc.rpt"
        }
    }
    return $violations
}
route_detail route_first

# slew, setup and hold again on extracted wires; changed nets are routed again
set report $build/route.rpt
file delete $report
read_extracted route_first
tee -file $report -append -quiet [list puts "first detailed route, extracted"]
report_corners $report
global_route -start_incremental
with_scan_enable_free { repair_design -slew_margin 10 }
repair_timing -setup -setup_margin 10
repair_hold_top 20
detailed_placement
global_route -end_incremental
set violations [route_detail route]

read_extracted route
tee -file $report -append -quiet [list puts "\nafter hold repair, extracted"]
report_corners $report

# fill every gap in the rows of the strip and the band, with fillers of each threshold
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

tee -file $report -append -quiet [list puts "router violations $violations"]
tee -file $report -append -quiet { report_design_area }

save_stage route
if {$violations > 0} {
    error "route: $violations violations left by the router"
}
