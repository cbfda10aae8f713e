set corners {slow fast typical}
source flow/load_corners.tcl
read_db $::env(FINAL)/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set report $build/fix.rpt
file delete $report

# the patch: compare points, cells of the new cones, their connections, and the old cells they replace
source $::env(PATCH)

read_extracted fix_start
tee -file $report -append -quiet [list puts "final layout at [get_property [get_clocks clk] period] ps"]
report_corners $report

# cells and nets of the final layout, which keep their places and sizes
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# old cones
set touched {}
foreach item $fix_removed {
    set inst [$block findInst [lindex $item 0]]
    if {$inst eq "NULL"} {
        error "fix: no cell [lindex $item 0] in the final layout"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
foreach item $fix_rewired {
    lassign $item name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}

# new cones
# a create call returns nothing when the name is taken, and the patch's pins would then join the
# layout's own net or cell of that name, so a round whose names reach an earlier round's stops here
foreach item $fix_nets {
    set name [lindex $item 0]
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "fix: cannot create net $name, the layout has one of that name"
    }
}
set new_cells {}
foreach item $fix_cells {
    lassign $item name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "fix: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "fix: cannot create cell $name ($master_name), the layout has one of that name"
    }
    lappend new_cells $inst
}
foreach item [concat $fix_connections $fix_rewired] {
    lassign $item name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fix: no net $net_name for $name/$pin"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fix: no pin $pin on $name"
    }
    $iterm connect $net
    dict set touched $net_name 1
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $net_name
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            error "fix: input [$inst getName]/[[$iterm getMTerm] getName] left open"
        }
    }
}
tee -file $report -append -quiet [list puts "\ncompare points [llength $fix_points], cells removed [llength $fix_removed], cells added [llength $new_cells], nets touched [dict size $touched]"]

# each new cell starts at the mean place of what it connects to, placed cells first, and the
# legalizer then puts it on a free site nearby; the old cells are locked meanwhile
set position {}
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $old_cells [$neighbour getName]]} {
                set box [$neighbour getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count > 0} {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
if {[dict size $position] == 0} {
    error "fix: no new cell connects to the layout"
}
set anchor_x 0
set anchor_y 0
foreach {name place} $position {
    incr anchor_x [lindex $place 0]
    incr anchor_y [lindex $place 1]
}
set anchor [list [expr {$anchor_x / [dict size $position]}] [expr {$anchor_y / [dict size $position]}]]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour eq [$inst getName]} {
                    continue
                }
                if {[dict exists $old_cells $neighbour]} {
                    set box [[$other getInst] getBBox]
                    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } elseif {[dict exists $position $neighbour]} {
                    set place [dict get $position $neighbour]
                } else {
                    continue
                }
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr count
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } elseif {![dict exists $position [$inst getName]]} {
            dict set position [$inst getName] $anchor
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# with LOCK_THROUGH_REPAIR=1 the old cells also stay locked through the repair, which moves cells
# along late paths and so can shift old ones by a site; rounds 1 to 3 are laid out without it
set lock_through_repair [expr {[info exists ::env(LOCK_THROUGH_REPAIR)] && $::env(LOCK_THROUGH_REPAIR)}]
proc place_new_cells {{keep_locked 0}} {
    upvar #0 block block old_cells old_cells
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    if {$keep_locked} {
        return
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name]} {
            $inst setPlacementStatus [dict get $old_cells $name]
        }
    }
}
place_new_cells $lock_through_repair

# slew, load, setup and hold of the new cones; the old cells keep their sizes, and only nets that
# the patch touched may take buffers
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $old_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
tee -file $report -append -quiet [list puts "\nnew cones placed, placement parasitics"]
report_corners $report
# the setup aim is the timing ECO's 50 ps, and the hold and slew margins are those of the routing stage
set setup_margin 50
set hold_margin 20
set slew_margin 10
with_scan_enable_free { repair_design -slew_margin $slew_margin }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
place_new_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_route -end_incremental

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        incr added
    }
}
tee -file $report -append -quiet [list puts "\nafter repair: cells added $added"]

# nets without wires are the patch's and the repair's; the router wires them
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
tee -file $report -append -quiet [list puts "nets to route $unrouted"]
set tool_args [expr {[info exists ::env(ROUTE_TOOL_ARGS)] ? $::env(ROUTE_TOOL_ARGS) : {}}]
detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter 64 -verbose 1 {*}$tool_args
set violations 0
if {[file exists $build/fix_drc.rpt]} {
    set file [open $build/fix_drc.rpt]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "fix: unread violation report $build/fix_drc.rpt"
    }
}

read_extracted fix_routed
tee -file $report -append -quiet [list puts "\nafter routing, extracted: router violations $violations"]
report_corners $report
set changed_pins {}
foreach item $fix_rewired {
    lappend changed_pins [get_pins [string map {[ \\[ ] \\]} [lindex $item 0]/[lindex $item 1]]]
}
tee -file $report -append -quiet [list report_checks -path_delay max -corner slow -to $changed_pins -format end -group_path_count 20]
tee -file $report -append -quiet [list report_checks -path_delay min -corner fast -to $changed_pins -format end -group_path_count 20]
tee -file $report -append -quiet [list report_checks -path_delay max -corner slow -to $changed_pins]

set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage route
if {$violations > 0} {
    error "fix: $violations violations left by the router"
}
