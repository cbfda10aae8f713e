# one corner a session (CORNER SS, FF or TT), since with several loaded the corners' delays mix;
# the top adds the partition's own insertion, from that corner's partition session (PARTITION_RESULT)
proc fail {text} {
    puts "clock_report: FAIL $text"
    exit 1
}

set view_corner $::env(CORNER)
set corners [list [dict get {SS slow FF fast TT typical} $view_corner]]

# the loaders mark cells not to use before a design is read, which openroad refuses; the marks
# change no delay, so they are skipped here
rename set_dont_use flow_set_dont_use
proc set_dont_use {args} {}
if {[catch {
    if {$::env(LEVEL) eq "psc_top"} {
        source flow/load_top.tcl
    } else {
        source flow/load_corners.tcl
    }
} message]} {
    fail "cannot load: $message"
}
rename set_dont_use {}
rename flow_set_dont_use set_dont_use

proc sink_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        return macro
    }
    if {$master eq "psc_port"} {
        return partition
    }
    return register
}

# early and late arrival, rise edge, at each clock pin that a clock reaches
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no arrival at [get_full_name $pin]"
        }
        lappend sinks [get_full_name $pin] [sink_kind $pin] $early $late
    }
    if {![llength $sinks]} {
        error "no sinks on $clock"
    }
    return $sinks
}

# insertion from the earliest early to the latest late arrival; skew and mean over the late ones
proc figures {early late} {
    set latest [tcl::mathfunc::max {*}$late]
    list [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}] \
        $latest [expr {$latest - [tcl::mathfunc::min {*}$late]}]
}

if {[catch {
    foreach file [list $build/final.def $build/views_final_$view_corner.spef] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    read_def $build/final.def

    # the constraints as signed off, with propagated clocks; the derates are taken out afterwards,
    # so the figures are the tree's own delays, which the chip's timer derates again
    set ::clock_tree_built 1
    read_constraints
    read_spef $build/views_final_$view_corner.spef
    unset_timing_derate

    set partition {}
    if {$::level eq "psc_top"} {
        set channel [open $::env(PARTITION_RESULT)]
        set partition [dict get [read $channel] clk]
        close $channel
    }

    set figures {}
    foreach clock [lmap object [all_clocks] { get_name $object }] {
        set early {}
        set late {}
        set counts {}
        set partition_pins {}
        foreach {name kind pin_early pin_late} [clock_sinks $clock] {
            dict incr counts $kind
            if {$kind eq "partition"} {
                lappend partition_pins $name $pin_early $pin_late
            } else {
                lappend early $pin_early
                lappend late $pin_late
            }
        }
        lassign [figures $early $late] low mean high skew
        set kinds [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]
        puts [format "clock_report: %s %s %s, %d sinks (%s): insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
            $::level $clock $view_corner [llength $late] $kinds $low $high $mean $skew]
        dict set figures $clock [list $low $mean $high $skew]

        # registers inside a partition are reached through its pin and its own tree
        if {[llength $partition_pins]} {
            lassign $partition inner_low inner_mean inner_high inner_skew
            foreach {name pin_early pin_late} $partition_pins {
                puts [format "clock_report: %s %s %s, pin %.1f to %.1f ps, its registers %.1f to %.1f ps" \
                    $name $clock $view_corner $pin_early $pin_late \
                    [expr {$pin_early + $inner_low}] [expr {$pin_late + $inner_high}]]
                dict set figures $name [list $pin_early $pin_late]
                lappend early [expr {$pin_early + $inner_low}]
                lappend late [expr {$pin_late + $inner_high - $inner_skew}] [expr {$pin_late + $inner_high}]
            }
            lassign [figures $early $late] low mean high skew
            puts [format "clock_report: %s %s %s across the levels: insertion %.1f to %.1f ps, skew %.1f" \
                $::level $clock $view_corner $low $high $skew]
            dict set figures ${clock}_levels [list $low $high $skew]
        }
    }
    set channel [open $::env(RESULT) w]
    puts $channel $figures
    close $channel
} message]} {
    fail $message
}
