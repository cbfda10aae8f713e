source flow/load_corners.tcl
read_db $build/place.odb
read_constraints
set block [ord::get_db_block]

# the SRAM clock pins come off the clock while the tree is built, so that it balances the
# registers alone and puts no macro tree of its own ahead of them
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        lappend memories [list $inst [$net getName]]
        disconnect_pin [$net getName] [$inst getName]/clk
    }
}

# clock tree on M5 estimates from BUFx8 and up, at most 30 um apart, because routed BUFx4 stages
# with eight loads, and trunk nets of 50 um, read 64 ps at their far inputs at the slow corner;
# the layout tool's own bounds on skew and slew come in by CTS_TOOL_ARGS
set buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 20 \
    -distance_between_buffers 30 -apply_ndr root_only {*}$tool_args

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# each SRAM gets a buffer of its own at its pin, on the input net of the nearest ungated leaf
# buffer, since its 25 fF pin on a leaf net slowed the edge there to 87 ps at the slow corner; the
# feed's driver is sized up for the extra wire, up to 42 um at the banks
set memory_buffer BUFx12f_ASAP7_75t_L
set feed_buffer BUFx16f_ASAP7_75t_L
set report $build/cts.rpt
file delete $report
foreach entry $memories {
    lassign $entry inst root
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_distance 0
    foreach net [tree_nets [$block findNet $root] leaves stop] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [cell_kind $driver] ne "repeater"} {
            continue
        }
        set gap [distance $driver $x $y]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $driver
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "cts: no leaf buffer of $root for [$inst getName]"
    }
    set feed [[[$best findITerm A] getNet] getName]
    set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    make_instance $name $memory_buffer
    make_net ${name}_net
    connect_pin $feed $name/A
    connect_pin ${name}_net $name/Y
    connect_pin ${name}_net [$inst getName]/clk
    place_inst -name $name -location [list [um $x] [um $y]]
    set feed_driver [net_driver [$block findNet $feed]]
    replace_cell [$feed_driver getName] $feed_buffer
    tee -file $report -append -quiet [list puts [format "%s/clk by %s from %s, %.1f um from %s" \
        [$inst getName] $name $feed [um $best_distance] [$best getName]]]
}
detailed_placement

# budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_clock_skew -hold }
report_corners $report

# setup at the slow corner, hold at the fast one with a margin for routing and flat timing; a slew
# margin, because routed data nets came within 2 ps of the library's 320 ps at the slow corner
set hold_margin 20
set slew_margin 10
with_scan_enable_free { repair_design -slew_margin $slew_margin }
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $report -append -quiet [list puts "\nafter repair"]
tee -file $report -append -quiet { report_design_area }
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_clock_skew -hold }
report_corners $report
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
lassign [clock_slew clk] slew pin pins
tee -file $report -append -quiet [list puts [format "clock slew %.1f ps at %s, worst of %d tree pins" $slew $pin $pins]]
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 10 -format end -corner slow }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 10 -format end -corner fast }
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -fields {slew cap fanout} }

save_stage cts
