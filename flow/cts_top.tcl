source flow/load_top.tcl
read_top_db $build/place.odb
read_constraints
set block [ord::get_db_block]

# the SRAM clock pins come off the clock while the tree is built, because the tree builder puts
# them on the macro tree of the partitions, which it balances against their insertion delay
set memories {}
foreach inst [top_macros fakeram*] {
    set net [[$inst findITerm clk] getNet]
    lappend memories [list $inst [$net getName]]
    disconnect_pin [$net getName] [$inst getName]/clk
}

# every input that switches gets a buffer at its pin; the placement's port buffering passed over
# dba3_valid, which met its gate straight from the pin
set port_buffer BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [cell_kind [[lindex $loads 0] getInst]] eq "repeater")} {
        continue
    }
    set name input_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -buffer_name $name -net_name $name
    puts "cts: buffer at input [$bterm getName]"
}

# each clock gate moves to the middle of the registers that it drives, so that the subtree behind
# it stays short; placed by its enable logic, a demux gate stood over 150 um from its registers
# above the partition and was clocked 160 ps ahead of them, which its enable path paid for
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr sinks
        }
    }
    if {$sinks > 0} {
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# clk feeds the strip's registers and each partition's clock pin, whose routed insertion delay
# from its timing view the tree balances; pclk has a tree of its own in the strip; the layout
# tool's own bounds on skew and slew come in by CTS_TOOL_ARGS. CTS_NDR widens more levels than
# the root where a wider strip stretches the upper levels' wires.
set buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
set ndr_levels [expr {[info exists ::env(CTS_NDR)] ? $::env(CTS_NDR) : "root_only"}]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 20 -distance_between_buffers 30 \
    -apply_ndr $ndr_levels {*}$tool_args

# a tree buffer whose net spans over 100 um gets a stronger size, because a BUFx8 over a 109 um
# net read 64 ps at a leaf buffer's input once routed, over the 60 ps that the tree is held to
set span_limit 100.0
foreach net [tree_nets [$block findNet clk]] {
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUFx8_* [[$driver getMaster] getName]]} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $span_limit} {
        replace_cell [$driver getName] BUFx12f_ASAP7_75t_L
        puts [format "cts: %s to BUFx12f_ASAP7_75t_L for a net of %.1f um" [$driver getName] $span]
    }
}

# a clock gate whose subtree input reads a slow edge gets a stronger size, because an ICGx1 into
# the BUFx24 at the root of its subtree gave 131 ps there at the slow corner; upsizing every gate
# instead loaded the leaf nets, whose gate pins then read 72 ps
set gate_size ICGx3_ASAP7_75t_R
set gate_slew_limit 40
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq "repeater"} {
            set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            if {[get_property $pin slew_max] > $gate_slew_limit} {
                replace_cell [$inst getName] $gate_size
                puts "cts: [$inst getName] to $gate_size"
                break
            }
        }
    }
}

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

# each SRAM hangs on the register tree through a buffer of its own, fed from the input of the
# nearest ungated leaf buffer
set memory_buffer BUFx12f_ASAP7_75t_L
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
    tee -file $report -append -quiet [list puts [format "%s/clk by %s from %s, %.1f um from %s" \
        [$inst getName] $name $feed [um $best_distance] [$best getName]]]
}

detailed_placement

# budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# a partition clock pin that the tree reaches more than 8 ps ahead of the latest one gets a buffer
# in front of it, because the tree builder balanced the four pins only to 22 ps, which left
# u_port3's registers 21.2 ps ahead of the top's against the 20 ps that the partitions' port
# budgets allow (Port budgets). The buffer is the size whose arrival comes nearest 5 ps past the
# latest pin, since the routed tree read the lead about 10 ps larger than placement did, and a
# BUFx4 in RVT overshot by 20 ps.
set pin_lead_limit 8.0
set pin_target 5.0
set pin_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set pin_arrivals {}
foreach inst [top_macros psc_port] {
    dict set pin_arrivals [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}
set latest_pin [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
dict for {name arrival} $pin_arrivals {
    if {$latest_pin - $arrival <= $pin_lead_limit} {
        continue
    }
    set net [[[$block findInst $name] findITerm clk] getNet]
    set buffer clkbuf_pin_$name
    insert_buffer -buffer_cell [lindex $pin_buffers 0] -net [get_nets [$net getName]] -load_pins [get_pins $name/clk] \
        -buffer_name $buffer -net_name $buffer
    set buffer [[net_driver [[[$block findInst $name] findITerm clk] getNet]] getName]
    set best {}
    set best_gap 0
    foreach cell $pin_buffers {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set gap [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $latest_pin - $pin_target)}]
        if {$best eq {} || $gap < $best_gap} {
            set best $cell
            set best_gap $gap
        }
    }
    replace_cell $buffer $best
    tee -file $report -append -quiet [list puts [format "%s/clk %.1f ps ahead of the latest partition pin, %s (%s) in front" \
        $name [expr {$latest_pin - $arrival}] $buffer $best]]
}
detailed_placement
estimate_parasitics -placement
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_clock_skew -hold }
report_corners $report

# setup at the slow corner, hold at the fast one with a margin for routing and flat timing
set hold_margin 20
set slew_margin 10
with_scan_enable_free { repair_design -slew_margin $slew_margin }
repair_timing -setup -setup_margin 10
repair_hold_top $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $report -append -quiet [list puts "\nafter repair"]
tee -file $report -append -quiet { report_design_area }
tee -file $report -append -quiet { report_clock_skew }
tee -file $report -append -quiet { report_clock_skew -hold }
report_corners $report
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
foreach clock {clk pclk} {
    lassign [clock_slew $clock] slew pin pins
    tee -file $report -append -quiet [list puts [format "%s slew %.1f ps at %s, worst of %d tree pins" $clock $slew $pin $pins]]
}
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 10 -format end -corner slow }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 10 -format end -corner fast }
tee -file $report -append -quiet { report_checks -path_delay max -corner slow -fields {slew cap fanout} }

save_stage cts
