# MEASURE=top reads the routed top (TOP_NETLIST, TOP_SPEF) with the partition's slow timing view
# (PARTITION_LIB) and writes its figures to RESULT; MEASURE=partition then reads the routed
# partition (PARTITION_NETLIST, PARTITION_SPEF) and judges the balance
source flow/platform.tcl

# the Clocking section gives no figure for the balance, so the limit is the one the port budgets
# assume: up to 20 ps between the partition's mean clock arrival and the top's (Port budgets, Partition)
set limit 20.0
set partitions {u_port0 u_port1 u_port2 u_port3}

proc fail {text} {
    puts "check_clock_balance: FAIL $text"
    exit 1
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc interpolate {points values x} {
    set count [llength $points]
    if {$count != [llength $values] || $count < 2} {
        error "table of [llength $values] values on $count points"
    }
    set index 0
    while {$index < $count - 2 && $x > [lindex $points [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $points $index]
    set x1 [lindex $points [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# the clock-tree path of the view's clock pin, rise edge, as a table over the pin's slew
proc view_latency {file kind} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text start]} {
        error "no pin clk in $file"
    }
    if {![regexp -indices -start [lindex $start 0] "timing_type\\s*:\\s*$kind\\s*;" $text at]} {
        error "no $kind on pin clk in $file"
    }
    if {![regexp -start [lindex $at 0] {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
        error "no cell_rise table of $kind in $file"
    }
    if {![regexp -indices "lu_table_template\\s*\\(\\s*$template\\s*\\)" $text header]
            || ![regexp -start [lindex $header 0] {index_1\s*\(\s*"([^"]+)"} $text -> points]} {
        error "no template $template in $file"
    }
    list [split $points ,] [split $values ,]
}

proc read_design {netlist spef top libs} {
    foreach file [list $netlist $spef {*}$libs] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    foreach file $libs {
        read_liberty $file
    }
    read_verilog $netlist
    link_design $top
    set period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1298.7}]
    create_clock -name clk -period $period [get_ports clk]
}

# clock arrival at the level's own flops
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no registers on clk"
    }
    return $arrivals
}

proc measure_top {} {
    global slow_libs macro_libs partitions
    set view $::env(PARTITION_LIB)
    read_design $::env(TOP_NETLIST) $::env(TOP_SPEF) psc_top [concat $slow_libs $macro_libs [list $view]]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)

    set arrivals [register_arrivals]
    set top_mean [mean $arrivals]
    puts [format "check_clock_balance: top registers %d, clock arrival mean %.1f ps (%.1f to %.1f)" \
        [llength $arrivals] $top_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    lassign [view_latency $view min_clock_tree_path] min_points min_values
    lassign [view_latency $view max_clock_tree_path] max_points max_values
    set pins {}
    foreach instance $partitions {
        set pin [get_pins $instance/clk]
        if {$pin eq ""} {
            error "no pin $instance/clk"
        }
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set tree_min [interpolate $min_points $min_values $slew]
        set tree_max [interpolate $max_points $max_values $slew]
        puts [format "check_clock_balance: %s pin %.1f ps (slew %.1f), view's clock-tree path %.1f to %.1f ps" \
            $instance $arrival $slew $tree_min $tree_max]
        lappend pins $instance $arrival $slew
    }
    set channel [open $::env(RESULT) w]
    puts $channel [list $top_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pins]
    close $channel
    return {}
}

# the partition alone, its clock pin driven with the mean slew that the top gives it
proc measure_partition {} {
    global slow_libs macro_libs limit
    set channel [open $::env(RESULT)]
    lassign [read $channel] top_mean earliest latest pins
    close $channel
    set slews [lmap {instance arrival slew} $pins { set slew }]
    read_design $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) psc_port [concat $slow_libs $macro_libs]
    set_input_transition [mean $slews] [get_ports clk]
    set_propagated_clock [all_clocks]
    read_spef $::env(PARTITION_SPEF)

    set arrivals [register_arrivals]
    set inside [mean $arrivals]
    puts [format "check_clock_balance: partition registers %d, clock arrival from its pin mean %.1f ps (%.1f to %.1f)" \
        [llength $arrivals] $inside [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    set failures {}
    set worst 0.0
    foreach {instance arrival slew} $pins {
        set earliest [expr {min($earliest, $arrival + [tcl::mathfunc::min {*}$arrivals])}]
        set latest [expr {max($latest, $arrival + [tcl::mathfunc::max {*}$arrivals])}]
        set difference [expr {$arrival + $inside - $top_mean}]
        puts [format "check_clock_balance: %s registers at %.1f ps, %+.1f ps from the top's mean" \
            $instance [expr {$arrival + $inside}] $difference]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        if {abs($difference) > $limit} {
            lappend failures [format "%s %+.1f ps" $instance $difference]
        }
    }
    puts [format "check_clock_balance: worst difference %+.1f ps, limit %.0f ps; skew across the levels %.1f ps" \
        $worst $limit [expr {$latest - $earliest}]]
    return $failures
}

if {[catch {
    switch -- $::env(MEASURE) {
        top { set failures [measure_top] }
        partition { set failures [measure_partition] }
        default { error "MEASURE must be top or partition" }
    }
} message]} {
    fail "cannot measure: $message"
}
if {[llength $failures]} {
    fail "partitions off the top's mean clock arrival: [join $failures {, }]"
}
if {$::env(MEASURE) eq "partition"} {
    puts "check_clock_balance: pass"
}
