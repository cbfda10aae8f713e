source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# setup at the slow corner, hold at the fast one; the SRAM macros have one view, which serves both
if {![info exists corners]} {
    set corners {slow fast}
}
set corner_files [dict create slow $slow_libs fast $fast_libs typical [corner_libs TT]]
define_corners {*}$corners

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach corner $corners {
    foreach file [concat [dict get $corner_files $corner] $macro_libs] {
        read_liberty -corner $corner $file
    }
}
set_dont_use $dont_use

# from the clock tree on, the budgets count from the tree's mean arrival
proc read_constraints {} {
    upvar #0 level level rc_script rc_script
    set ::env(SIGNOFF_MODE) func
    read_sdc flow/$level.sdc
    source $rc_script
    set_wire_rc -clock -layer M5
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    upvar #0 build build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog -remove_cells [list $::tap_cell] $build/$name.v
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc report_corners {file} {
    tee -file $file -append -quiet { report_worst_slack -max }
    tee -file $file -append -quiet { report_tns -max }
    tee -file $file -append -quiet { report_worst_slack -min }
    tee -file $file -append -quiet { report_tns -min }
    foreach corner $::corners {
        tee -file $file -append -quiet [list puts "\n$corner corner"]
        tee -file $file -append -quiet [list report_checks -path_delay max -corner $corner -format slack_only]
        tee -file $file -append -quiet [list report_checks -path_delay min -corner $corner -format slack_only]
    }
}

proc cell_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return repeater
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return other
}

# nets of a clock tree from its root through repeaters and, unless told otherwise, clock gates;
# leaves reach register clock pins
proc tree_nets {root {which all} {gates pass}} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "repeater" || ($kind eq "gate" && $gates eq "pass" && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {$kind eq "other" && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$which eq "all" || $leaf} {
            lappend found $net
        }
    }
    return $found
}

# worst slew at every input pin of the clock tree and at the clock pins it reaches
proc clock_slew {root} {
    set worst 0.0
    set where ""
    set count 0
    foreach net [tree_nets [[ord::get_db_block] findNet $root]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins [string map {[ \\[ ] \\]} $name]] slew_max]
            incr count
            if {$slew > $worst} {
                set worst $slew
                set where $name
            }
        }
    }
    if {$count == 0} {
        error "clock_slew: no pins on the tree of $root"
    }
    list $worst $where $count
}

# the timer takes extracted parasitics through a SPEF file
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}

# the mode's case analysis holds scan_en constant, which hides its nets from the repair of slew
# and load and from their checks, while sign-off holds them to the limits in every mode
proc with_scan_enable_free {script} {
    unset_case_analysis [get_ports scan_en]
    set failed [catch {uplevel 1 $script} result]
    set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}] [get_ports scan_en]
    if {$failed} {
        error $result
    }
    return $result
}
