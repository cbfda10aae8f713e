source flow/load.tcl
read_verilog $build/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
proc size_of {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

set partitions [instances_of psc_port]
if {[llength $partitions] != 4} {
    error "floorplan: expected 4 partitions, found [llength $partitions]"
}
lassign [size_of [lindex $partitions 0]] port_width port_height

# partitions along the south edge, a band of rows below them for the port buffers, the strip above
# steps of 0.432 um keep the partitions' M5 pins on the top's tracks, and of 2.16 um their rows and M4 pins
set step_x 0.432
set step_y 2.16
set channel [expr {$step_x * 19}]
set band [expr {2 * $step_y}]
set strip [expr {22 * $step_y}]
set margin 2.16
set width [expr {4 * $port_width + 3 * $channel}]
set height [expr {$band + $port_height + $strip}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $tracks_script
puts [format "floorplan: partitions %.2f x %.2f um, channels %.3f um, core %.2f x %.2f um" \
    $port_width $port_height $channel $width $height]

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set x $core_left
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + $band}]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $port_width + $channel}]
}

# counter RAMs and event log at the centre of the strip, flush with its north edge; the counter
# RAMs stand back to back with their pins outward, the event log east of them across a channel
set counters [instances_of fakeram_256x64]
set logs [instances_of fakeram7_256x32]
if {[llength $counters] != 2 || [llength $logs] != 1} {
    error "floorplan: expected 2 counter RAMs and 1 event log"
}
lassign [size_of [lindex $counters 0]] ram_width ram_height
lassign [size_of [lindex $logs 0]] log_width log_height
set ram_channel [expr {$step_x * 16}]
set centre [expr {$step_x * round(($core_left + $core_right) / 2 / $step_x)}]
set ram_y [expr {$core_top - $ram_height}]
place_macro -macro_name [[lindex $counters 0] getName] -location [list [expr {$centre - $ram_width}] $ram_y] -orientation R0 -exact
place_macro -macro_name [[lindex $counters 1] getName] -location [list $centre $ram_y] -orientation MY -exact
set log_x [expr {$step_x * ceil(($centre + $ram_width + $ram_channel) / $step_x)}]
place_macro -macro_name [[lindex $logs 0] getName] -location [list $log_x [expr {$core_top - $log_height}]] -orientation MY -exact
foreach inst [concat $counters $logs] {
    $inst setPlacementStatus FIRM
}

# keep-outs: no cells in the channels between partitions, nor in the channel at the event log's pins
for {set index 0} {$index < 3} {incr index} {
    set box [[lindex $partitions $index] getBBox]
    create_blockage -region [list [um [$box xMax]] [um [$box yMin]] [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
}
set box [[lindex $counters 1] getBBox]
create_blockage -region [list [um [$box xMax]] [um [$box yMin]] $log_x [um [$box yMax]]]
set halo 2.0
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# pins: the traffic manager, PLOAM, APB, clocks, resets and scan on the north edge, each port's
# framer and DBA pins on the south edge in front of its partition
proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
# the chains run from the scan inputs in the west through the strip and the partitions from
# u_port0 to u_port3, so the scan outputs stand over u_port3
set west_end [expr {$core_left + $port_width}]
set east_start [expr {$core_right - $port_width}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $core_left $west_end] \
    -pin_names [ports {scan_en scan_in*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $west_end [expr {$centre - $ram_width}]] \
    -pin_names [ports {tm_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre - $ram_width}] [expr {$log_x + $log_width}]] \
    -pin_names [ports {rst_n ploam_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$log_x + $log_width}] $east_start] \
    -pin_names [ports {pclk presetn apb_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_start $core_right] \
    -pin_names [ports {scan_out*}]
set index 0
foreach inst $partitions {
    set box [$inst getBBox]
    set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [um [$box xMin]] [um [$box xMax]]] \
        -pin_names [ports [list fr${index}_* dba${index}_* bwm${index}_*]]
    incr index
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:*

set_routing_layers -signal M2-M7

save_stage floorplan
