# DEF names the placed layout, LEVEL its level (psc_port unless given)
source flow/platform.tcl
source flow/scan_chains.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "psc_port"}]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
if {$level eq "psc_top"} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc report {text} {
    puts "check_floorplan: $text"
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc near {a b} {
    expr {abs($a - $b) < 0.01}
}
proc instances_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# the core is the extent of the rows
set core_left 1e12
set core_bottom 1e12
set core_right -1e12
set core_top -1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_left [expr {min($core_left, [um [$box xMin]])}]
    set core_bottom [expr {min($core_bottom, [um [$box yMin]])}]
    set core_right [expr {max($core_right, [um [$box xMax]])}]
    set core_top [expr {max($core_top, [um [$box yMax]])}]
}
set core_box [$block getCoreArea]
if {[$core_box dx] > 0} {
    set core_left [um [$core_box xMin]]
    set core_bottom [um [$core_box yMin]]
    set core_right [um [$core_box xMax]]
    set core_top [um [$core_box yMax]]
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
if {$core_width <= 0 || $core_height <= 0} {
    fail "no core"
    set core_width 1
    set core_height 1
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$level eq "psc_port"} {
    # utilization: 56% with the tree and repair to come, which add up to 12% of the cell area
    set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set reserve [expr {100 * 0.12 * $cell_area / ($core_width * $core_height)}]
    set low [expr {56 - $reserve - 1.5}]
    set high 57.5
    report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), allowed %.1f to %.1f" \
        $utilization $cell_area $macro_area $core_width $core_height $low $high]
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization %.1f%% outside %.1f to %.1f" $utilization $low $high]
    }
    set aspect [expr {$core_width / $core_height}]
    if {$aspect < 1.8 || $aspect > 2.2} {
        fail [format "core aspect %.2f, not about 2:1" $aspect]
    }

    # banks and link RAM along the south edge from the west, pins east; queue table north-west, timer table north-east
    set banks [instances_of fakeram_256x64]
    set links [instances_of fakeram7_256x32]
    set queue [instances_of fakeram7_128x64 *queue*]
    set timer [instances_of fakeram7_128x64 *timer*]
    if {[llength $banks] != 4 || [llength $links] != 1 || [llength $queue] != 1 || [llength $timer] != 1
            || [llength $macros] != 7} {
        fail "expected 4 banks, 1 link RAM, 1 queue table and 1 timer table, and no other macro"
    }
    set x $core_left
    set channels {}
    foreach inst [concat $banks $links] {
        set name [$inst getName]
        lassign [box_of $inst] left bottom right top
        if {[$inst getOrient] ne "MY"} {
            fail "$name is [$inst getOrient], not MY with its pins east"
        }
        if {![near $bottom $core_bottom]} {
            fail "$name is not on the south edge of the core"
        }
        if {$inst eq [lindex $banks 0]} {
            if {![near $left $core_left]} {
                fail "$name is not at the west corner"
            }
        } else {
            set gap [expr {$left - $x}]
            lappend channels [format %.2f $gap]
            if {$gap < 6.5 || $gap > 7.5} {
                fail [format "channel of %.2f um west of %s, not about 7" $gap $name]
            }
        }
        set x $right
    }
    foreach inst $queue {
        lassign [box_of $inst] left bottom right top
        if {[$inst getOrient] ne "MY" || ![near $left $core_left] || ![near $top $core_top]} {
            fail "queue table [$inst getName] is not MY at the north-west corner"
        }
    }
    foreach inst $timer {
        lassign [box_of $inst] left bottom right top
        if {[$inst getOrient] ne "R0" || ![near $right $core_right] || ![near $top $core_top]} {
            fail "timer table [$inst getName] is not R0 at the north-east corner"
        }
    }
    report "channels $channels um"
} else {
    # partitions R0 in a row along the south edge from u_port0 in the west, channels of at most 10 um
    set partitions [instances_of psc_port]
    if {[llength $partitions] != 4} {
        fail "expected 4 partitions"
    }
    set x ""
    set channels {}
    set spans {}
    set index 0
    foreach inst $partitions {
        lassign [box_of $inst] left bottom right top
        set name [$inst getName]
        if {$name ne "u_port$index" || [$inst getOrient] ne "R0"} {
            fail "partition $index is $name in [$inst getOrient], not u_port$index in R0"
        }
        if {$bottom - $core_bottom > 10} {
            fail "$name stands [format %.1f [expr {$bottom - $core_bottom}]] um above the south edge"
        }
        if {$x ne ""} {
            set gap [expr {$left - $x}]
            lappend channels [format %.3f $gap]
            if {$gap < 0 || $gap > 10} {
                fail [format "channel of %.3f um west of %s, over 10" $gap $name]
            }
        }
        dict set spans $index [list $left $right]
        set x $right
        incr index
    }
    report "channels $channels um"

    # counter RAMs and event log in the strip's centre, flush with the north edge
    set centre [expr {($core_left + $core_right) / 2}]
    foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram7_256x32]] {
        lassign [box_of $inst] left bottom right top
        if {![near $top $core_top] || abs(($left + $right) / 2 - $centre) > 0.05 * $core_width} {
            fail "[$inst getName] is not at the centre of the north edge"
        }
    }
}

# keep-outs: no cell within 2 um of a macro, none in the channels
set halo 2.0
set keep_outs {}
foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    lappend keep_outs [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] left bottom right top
    foreach area $keep_outs {
        lassign $area x0 y0 x1 y1
        if {$left < $x1 - 0.001 && $x0 < $right - 0.001 && $bottom < $y1 - 0.001 && $y0 < $top - 0.001} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fail "$intruders cells in macro halos or channels"
}

# pins: the port side south (at the top in front of its own partition), the rest north, none east or west
set die [$block getDieArea]
if {![info exists spans]} {
    set spans {}
}
set north_count 0
set south_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set wanted north
    set port ""
    if {$level eq "psc_port" && [regexp {^(fr|dba|bwm)_} $name]} {
        set wanted south
    } elseif {$level eq "psc_top" && [regexp {^(fr|dba|bwm)(\d)_} $name -> kind port]} {
        set wanted south
    }
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {$side ne $wanted} {
        fail "pin $name on the $side edge, not the $wanted"
        continue
    }
    if {$port ne "" && [dict exists $spans $port]} {
        lassign [dict get $spans $port] left right
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x < $left || $x > $right} {
            fail "pin $name is not in front of u_port$port"
        }
    }
    if {$side eq "north"} {
        incr north_count
    } else {
        incr south_count
    }
}
report "pins $north_count north, $south_count south"

# layers: pins up to the signal layer that the floorplan script sets, supply wires up to the mesh
set script_name [dict get {psc_port flow/floorplan_port.tcl psc_top flow/floorplan_top.tcl} $level]
set signal_top [dict get {psc_port 6 psc_top 7} $level]
set supply_top [dict get {psc_port 6 psc_top 9} $level]
set file [open $script_name]
set script [read $file]
close $file
if {![regexp {set_routing_layers -signal M\d+-M(\d+)} $script -> highest] || $highest > $signal_top} {
    fail "$script_name does not keep signals to M$signal_top"
}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[regexp {^M(\d+)$} [[$box getTechLayer] getName] -> layer] && $layer > $limit} {
                fail "pin [$bterm getName] on M$layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> level_number] && $level_number > $supply_top} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# scan: every flop a scan flop but the synchronizers' first stages and the flops with an
# asynchronous clear, which have no scan twin
set scan {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan [$inst getName] 0
    } elseif {[string match DFFASR* $master]} {
        lappend plain "[$inst getName] (asynchronous clear)"
    } elseif {[string match DFF* $master]} {
        set source [feeding_register [$inst findITerm D]]
        if {$source eq "NULL" || [clock_root $source] eq [clock_root $inst] || ![feeds_one_register $inst]} {
            fail "[$inst getName] is not a scan flop"
        } else {
            lappend plain "[$inst getName] (first stage)"
        }
    }
}
if {[llength $plain]} {
    report "outside the chains: [join $plain {, }]"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
# the scan inputs, block scan pins and scan output ports that a net reaches through buffers and
# inverters; a link of a chain must reach exactly one
proc follow {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] && [llength $nets] < 4096} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [loads $net] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([[$cell getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    if {[llength $found] != 1} {
        return NULL
    }
    return [lindex $found 0]
}
proc end_name {stop} {
    if {[string match *BTerm* $stop]} {
        return [$stop getName]
    }
    return "[[$stop getInst] getName]/[[$stop getMTerm] getName]"
}

# chains: 8 in the partition; at the top 8 that end at u_port0's scan inputs and one of the APB domain
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    dict set ends $chain [expr {$level eq "psc_port" ? "scan_out\[$chain\]" : "u_port0/scan_in\[$chain\]"}]
}
if {$level eq "psc_top"} {
    dict set ends 8 "scan_out\[8\]"
}
set lengths {}
dict for {chain wanted} $ends {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no scan_in\[$chain\]"
        continue
    }
    set length 0
    set stop [follow [$bterm getNet]]
    while {$stop ne "NULL" && [string match *ITerm* $stop] && [[[$stop getInst] getMaster] isBlock] == 0} {
        set name [[$stop getInst] getName]
        if {![dict exists $scan $name] || [dict get $scan $name]} {
            fail "chain $chain passes $name twice or a flop that is not a scan flop"
            break
        }
        dict set scan $name 1
        incr length
        set stop [follow [[[$stop getInst] findITerm QN] getNet]]
    }
    if {$stop eq "NULL" || [end_name $stop] ne $wanted} {
        fail "chain $chain does not end at $wanted"
    }
    lappend lengths $length
}
set missed 0
dict for {name seen} $scan {
    if {!$seen} {
        incr missed
    }
}
if {$missed} {
    fail "$missed scan flops are in no chain"
}
set balanced [lrange $lengths 0 7]
if {[llength $balanced] && [tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced] > 1} {
    fail "chains are not balanced: $lengths"
}
report "chains $lengths"

foreach text $failures {
    puts "check_floorplan: FAIL $text"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: pass"
