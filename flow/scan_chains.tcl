proc driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the port that a register's clock comes from, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return none
        }
        if {[string match *BTerm* $source]} {
            return [$source getName]
        }
        set cell [$source getInst]
        set name [[$cell getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return "gate:[$cell getName]"
        }
    }
    return deep
}

# the register that feeds a pin, through buffers and inverters, since a QN output reaches logic inverted
proc feeding_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL" || [string match *BTerm* $source]} {
            return NULL
        }
        set cell [$source getInst]
        set name [[$cell getMaster] getName]
        if {[regexp {^(DFF|SDF)} $name]} {
            return $cell
        }
        if {![regexp {^(BUF|HB|INV)} $name]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# true if a register's output reaches the D pin of exactly one register and nothing else, through
# buffers and inverters, as a synchronizer's first stage does
proc feeds_one_register {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            return 0
        }
        set cell [[lindex $loads 0] getInst]
        set name [[$cell getMaster] getName]
        if {[regexp {^(DFF|SDF)} $name]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D"}]
        }
        if {![regexp {^(BUF|HB|INV)} $name]} {
            return 0
        }
        set net [[$cell findITerm Y] getNet]
    }
    return 0
}

# chains are stitched by location: stripes from west to east, each walked down its west half and
# up its east half, so that both ends lie near the scan pins on the north edge

proc scan_flops {clock_port} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root $inst] eq $clock_port} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_by {flops axis {decreasing 0}} {
    set keyed [lmap inst $flops { list [lindex [centre $inst] $axis] [$inst getName] $inst }]
    set sorted [lsort -integer -index 0 [lsort -index 1 $keyed]]
    if {$decreasing} {
        set sorted [lreverse $sorted]
    }
    lmap item $sorted { lindex $item 2 }
}

proc split_even {items parts} {
    set count [llength $items]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
    return $result
}

proc chain_orders {flops chains} {
    set orders {}
    foreach stripe [split_even [order_by $flops 0] $chains] {
        lassign [split_even $stripe 2] west east
        lappend orders [concat [order_by $west 1 1] [order_by $east 1]]
    }
    return $orders
}

# the net of an input port, made if the netlist left the port open
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# an output port is taken off its tie and driven by the chain's last flop, through its own buffer
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    set source [driver $old]
    if {$source ne "NULL" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        set input [[$source getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $old
        $bterm disconnect
        $bterm connect $net
    }
    remove_tie $tie_net
}

# takes away a tie, buffer or inverter whose output nothing reads any more, and what fed only it
proc remove_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set cells [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $cells] != 1 || ![regexp {^(TIE|BUF|HB|INV)} [[[lindex $cells 0] getMaster] getName]]} {
            return
        }
        set cell [lindex $cells 0]
        set input [$cell findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch {order in_port out_port} {
    set net [port_net $in_port]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    drive_port $out_port $net
}

# a segment ahead of a block's scan input: the port's net feeds the segment, and the segment's last
# flop feeds the block's pin
proc stitch_ahead {order in_port block pin} {
    set target [[[ord::get_db_block] findInst $block] findITerm $pin]
    set old [$target getNet]
    $target disconnect
    remove_tie $old
    set net [port_net $in_port]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $target connect $net
}
