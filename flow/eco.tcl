set corners {slow fast typical}
if {$::env(LEVEL) eq "psc_top"} {
    source flow/load_top.tcl
    read_top_db $::env(FROZEN)/final.odb
} else {
    source flow/load_corners.tcl
    read_db $::env(FROZEN)/final.odb
}
set ::clock_tree_built 1
read_constraints
set report $build/eco.rpt
file delete $report

# the frozen layout at the final period
read_extracted eco_start
tee -file $report -append -quiet [list puts "frozen layout at [get_property [get_clocks clk] period] ps"]
report_corners $report
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 20 -format end -corner slow }

# threshold swaps keep each cell's footprint and pins, so the wires and the clock tree stay as they
# are; the margin is about what the frozen top kept at the frozen period, 49 ps, so that the final
# revision has no less
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# registers keep their threshold, since a faster clock-to-output takes hold slack from the paths they
# start, scan paths to the next register of a chain among them
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend registers $inst
    }
}
set setup_margin 50
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose
foreach inst $registers {
    $inst setDoNotTouch 0
}

set swapped 0
set changes {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr swapped
        lappend changes "$name [dict get $before $name] [[$inst getMaster] getName]"
    }
}
tee -file $report -append -quiet [list puts "\nafter threshold swaps: $swapped cells swapped"]
report_corners $report
set file [open $build/eco_swaps.txt w]
puts $file [join $changes \n]
close $file

global_route -end_incremental

# the incremental session takes the wires off every net of a swapped cell, and the router wires them again
set unwired {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
tee -file $report -append -quiet [list puts "nets without wires: [llength $unwired] (first: [join [lrange $unwired 0 9] {, }])"]

set violations 0
if {[llength $unwired]} {
    set tool_args [expr {[info exists ::env(ROUTE_TOOL_ARGS)] ? $::env(ROUTE_TOOL_ARGS) : {}}]
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$tool_args
    if {[file exists $build/eco_drc.rpt]} {
        set file [open $build/eco_drc.rpt]
        set text [read $file]
        close $file
        set violations [regexp -all -line {^\s*violation type:} $text]
        if {$violations == 0 && [string trim $text] ne ""} {
            error "eco: unread violation report $build/eco_drc.rpt"
        }
    }
    read_extracted eco_routed
    tee -file $report -append -quiet [list puts "\nafter routing the changed nets: router violations $violations"]
    report_corners $report
}

# the fillers beside each swapped cell are placed again, for the implant of its new threshold; the
# others stay where they are
set refilled 0
if {$swapped > 0} {
    set reach [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set spans {}
    foreach change $changes {
        set box [[[ord::get_db_block] findInst [lindex $change 0]] getBBox]
        lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach span $spans {
            lassign $span low high row
            if {[$box yMin] == $row && [$box xMax] > $low && [$box xMin] < $high} {
                odb::dbInst_destroy $inst
                incr refilled
                break
            }
        }
    }
    set fillers {}
    foreach vt {R L SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement -prefix ECO_FILLER_ $fillers
    global_connect
}
tee -file $report -append -quiet [list puts "fillers placed again beside swapped cells: $refilled removed"]
check_placement -verbose

save_stage route
if {$violations > 0} {
    error "eco: $violations violations left by the router"
}
