source flow/load_corners.tcl

# the partition by its routed abstract and one timing view a corner
set partition_views $::env(PARTITION_VIEWS_FINAL)
read_lef $partition_views/psc_port.lef
foreach corner $corners {
    read_liberty -corner $corner $partition_views/psc_port_$corner.lib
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
