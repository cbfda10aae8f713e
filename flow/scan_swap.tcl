source flow/load.tcl
source flow/scan_chains.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# a synchronizer's first stage takes its data from another clock and feeds only the second stage;
# it stays a plain flop, so that no chain passes through it
set first_stages {}
set swapped 0
set roots {}
foreach inst $flops {
    set root [clock_root $inst]
    dict incr roots $root
    set source [feeding_register [$inst findITerm D]]
    if {$source ne "NULL" && [clock_root $source] ne $root && [feeds_one_register $inst]} {
        lappend first_stages [$inst getName]
        continue
    }
    set old [[$inst getMaster] getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $old -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $scan_enable
    incr swapped
}

set others 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr others
    }
}
set report [open $build/scan.rpt w]
puts $report "swapped $swapped"
puts $report "first_stages [llength $first_stages]"
puts $report "plain_flops $others"
dict for {root count} $roots {
    puts $report "clock $root $count"
}
foreach name $first_stages {
    puts $report "first_stage $name"
}
close $report
puts "scan: $swapped flops swapped, [llength $first_stages] first stages kept, $others plain flops in all"

save_stage scan
