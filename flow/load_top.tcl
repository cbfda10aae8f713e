source flow/load_corners.tcl

# the partition by its routed abstract and one timing view a corner
set partition_views $::env(PARTITION_VIEWS_FINAL)
read_lef $partition_views/psc_port.lef
foreach corner $corners {
    read_liberty -corner $corner $partition_views/psc_port_$corner.lib
}

# the layout tool's own settings for the top, if it has any, once the database is read
proc read_top_db {file} {
    read_db $file
    if {[info exists ::env(TOP_LAYOUT_HOOK)]} {
        source $::env(TOP_LAYOUT_HOOK)
    }
}

proc top_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# nets on the way from an input port to a pin, back through buffers and gates, that reach the port
proc nets_from_port {net {depth 4}} {
    if {$net eq "NULL"} {
        return {}
    }
    if {[llength [$net getBTerms]]} {
        return [list $net]
    }
    set driver [driver_of $net]
    if {$depth == 0 || $driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
        return {}
    }
    set found {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found {*}[nets_from_port [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    if {[llength $found]} {
        lappend found $net
    }
    return $found
}

# hold repair that pads the south-edge inputs on their way into a partition only to a smaller
# margin: the budgets leave the top 5% of the period there, which the port buffer and the clock
# difference take (Port budgets, South edge), and a hold buffer on bwm_ready cost 32 ps of setup
# at the slow corner while its hold was met by 16 ps without it. With no padding at all, sign-off
# read hold 0.8 ps short on dba2_grant into u_port2, 6 ps under the flow's own reading
proc repair_hold_top {margin {edge_margin 12}} {
    set held {}
    foreach inst [top_macros psc_port] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(fr_ready|bwm_ready|dba_valid|dba_grant)} [[$iterm getMTerm] getName]]} {
                foreach net [nets_from_port [$iterm getNet]] {
                    if {![$net isDoNotTouch]} {
                        $net setDoNotTouch 1
                        lappend held $net
                    }
                }
            }
        }
    }
    repair_timing -hold -hold_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
    repair_timing -hold -hold_margin $edge_margin
    return [llength $held]
}
