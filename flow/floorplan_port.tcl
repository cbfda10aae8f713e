source flow/load.tcl
read_verilog $build/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# measured area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# core at 56% of cells, taps and macros, with room for the scan swap, the tree and repair
set utilization 0.56
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set growth 0.12
set placed_area [expr {($cell_area + $scan_area) * (1 + $growth)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set tap_area [master_area $tap_cell]
set row_height 0.27
set tap_pitch 25.0
set width [expr {sqrt(2 * $core_area)}]
set taps [expr {($width / 2 / $row_height) * ($width / $tap_pitch + 2)}]
set core_area [expr {$core_area + $taps * $tap_area / $utilization}]

# heights on 2.16 um keep rows and the M4 pins of the macros on their tracks
set step_y 2.16
set step_x 0.432
set need_height [expr {$step_y * round(sqrt($core_area / 2) / $step_y)}]
set need_width [expr {$step_x * ceil($core_area / $need_height / $step_x)}]

# the outline is frozen at RTL freeze, so a later change must fit it; the area that the netlist
# asks for is only printed, and the utilization check judges the placed result. A level laid out
# in another outline (the 128-ONU derivative) gives its core by CORE_WIDTH and CORE_HEIGHT
set width 188.784
set height 92.880
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
}
set margin 2.16
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um, frozen at %.3f x %.3f um" \
    $need_width $need_height $width $height]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $tracks_script
puts [format "floorplan: cells %.1f um2, scan swap %.1f, growth %.0f%%, macros %.1f, core %.2f x %.2f um" \
    $cell_area $scan_area [expr {100 * $growth}] $macro_area $width $height]

# macros by function
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
set banks [macros_of fakeram_256x64]
set links [macros_of fakeram7_256x32]
set queues [macros_of fakeram7_128x64 *queue*]
set timers [macros_of fakeram7_128x64 *timer*]
foreach {kind list count} [list banks $banks 4 link $links 1 queue $queues 1 timer $timers 1] {
    if {[llength $list] != $count} {
        error "floorplan: expected $count $kind macros, found [llength $list]"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# data banks and link RAM along the south edge from the west corner, pins east into the channels
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set channel 6.912
set x $core_left
foreach inst [concat $banks $links] {
    lassign [macro_size $inst] w h
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY -exact
    set south_end [expr {$x + $w}]
    set x [expr {$step_x * ceil(($south_end + $channel) / $step_x)}]
}

# queue table at the north-west corner under the ingress pins, timer table at the north-east under PLOAM
set queue [lindex $queues 0]
lassign [macro_size $queue] w h
place_macro -macro_name [$queue getName] -location [list $core_left [expr {$core_top - $h}]] -orientation MY -exact
set timer [lindex $timers 0]
lassign [macro_size $timer] w h
place_macro -macro_name [$timer getName] -location [list [expr {$core_right - $w}] [expr {$core_top - $h}]] -orientation R0 -exact
foreach inst [concat $banks $links $queues $timers] {
    $inst setPlacementStatus FIRM
}

# keep-outs: a halo round each macro and no cells in the channels, which carry the macro pins out
set halo 2.0
foreach inst $banks {
    set box [$inst getBBox]
    create_blockage -region [list [um [$box xMax]] $core_bottom [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_pitch \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# pins: the top's side north, the port's side south, none east or west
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
proc edge_span {edge from to} {
    format "%s:%.2f-%.2f" $edge $from $to
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set queue_box [$queue getBBox]
set timer_box [$timer getBBox]
set ingress_end [expr {[um [$queue_box xMax]] + 0.25 * $width}]
set ploam_start [expr {[um [$timer_box xMin]] - 0.15 * $width}]
set_io_pin_constraint -region [edge_span top $core_left $ingress_end] \
    -pin_names [ports {in_*}]
set_io_pin_constraint -region [edge_span top $ingress_end $ploam_start] \
    -pin_names [ports {rst_n xoff_* cfg_* st_* frame_* scan_*}]
set_io_pin_constraint -region [edge_span top $ploam_start $core_right] \
    -pin_names [ports {pli_* plo_*}]

set bank1 [[lindex $banks 1] getBBox]
set bank2 [[lindex $banks 2] getBBox]
set_io_pin_constraint -region [edge_span bottom [um [$bank1 xMin]] [um [$bank2 xMax]]] \
    -pin_names [ports {fr_*}]
set_io_pin_constraint -region [edge_span bottom [expr {$south_end + $channel}] $core_right] \
    -pin_names [ports {dba_* bwm_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude left:* -exclude right:*

set_routing_layers -signal M2-M6

save_stage floorplan
