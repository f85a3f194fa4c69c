read_db $::env(AREA_ODB)

set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {$type eq "BLOCK"} {
        set class macro
    } elseif {[string match spare_* [$inst getName]]} {
        set class spare
    } elseif {[string match TAPCELL* $name]} {
        set class tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name] || $type eq "CORE_SPACER"} {
        set class fill
    } else {
        set class standard
    }
    dict incr counts $class
    dict incr areas $class [expr {[$master getWidth] * [$master getHeight]}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach class {standard spare tap fill macro} {
    set count 0
    set area 0.0
    if {[dict exists $counts $class]} {
        set count [dict get $counts $class]
        set area [expr {[dict get $areas $class] / double($dbu) / $dbu}]
    }
    puts [format "AREA %-8s %7d cells %12.2f um2" $class $count $area]
}
