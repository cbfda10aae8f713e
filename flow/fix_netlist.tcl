# a functional ECO's patch applied to the netlist of the layout that its round starts from, with the
# same edits in the same order as flow/fix.tcl makes them, and no placement: the netlist that the
# round's layout will hold, written for a proof against the round's RTL before any placement or
# routing is spent on it
source flow/platform.tcl
read_db $::env(FINAL)/final.odb
set block [ord::get_db_block]
source $::env(PATCH)

set touched {}
foreach item $fix_removed {
    set inst [$block findInst [lindex $item 0]]
    if {$inst eq "NULL"} {
        error "fix_netlist: no cell [lindex $item 0] in the layout"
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
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "fix_netlist: no cell $name to rewire"
    }
    set iterm [$inst findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
foreach item $fix_nets {
    set name [lindex $item 0]
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "fix_netlist: cannot create net $name, the layout has one of that name"
    }
}
set new_cells {}
foreach item $fix_cells {
    lassign $item name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "fix_netlist: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "fix_netlist: cannot create cell $name ($master_name), the layout has one of that name"
    }
    lappend new_cells $inst
}
foreach item [concat $fix_connections $fix_rewired] {
    lassign $item name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fix_netlist: no net $net_name for $name/$pin"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fix_netlist: no pin $pin on $name"
    }
    $iterm connect $net
    dict set touched $net_name 1
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            error "fix_netlist: input [$inst getName]/[[$iterm getMTerm] getName] left open"
        }
    }
}
# every input pin of the block's cells is driven; a rewire that leaves one open is a broken patch
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "fix_netlist: input [$inst getName]/[[$iterm getMTerm] getName] left open"
        }
    }
}
puts "fix_netlist: cells removed [llength $fix_removed], cells added [llength $new_cells], pins rewired [llength $fix_rewired]"
write_verilog -remove_cells [list $::tap_cell] $::env(NETLIST)
