# Holds every cell on a clock net to the kit's clock gates and to BUF or INV cells of x4 and up.
# Environment: CHECK_ODB (database), CHECK_LIBS (Liberty files), CHECK_SDC (constraints that create the clocks).
# Exits 1 on any other cell, and on anything that keeps the check from running.

foreach name {CHECK_ODB CHECK_LIBS CHECK_SDC} {
    if {![info exists ::env($name)]} {
        puts "FAIL clock_cells: $name is not set"
        exit 1
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# The x4 and larger repeaters are BUFx4, BUFx4f, BUFx12f, INVx4, CKINVDCx5p33 and so on, in any Vt.
proc clock_cell {master} {
    if {[string match "ICG*" $master]} {
        return 1
    }
    if {[regexp {^(BUF|INV|CKINVDC)x([0-9]+)(p[0-9]+)?f?_} $master -> kind drive]} {
        return [expr {$drive >= 4}]
    }
    return 0
}

# clock nets
# From each clock's source port through every cell that passes the clock on, up to the register and
# macro clock pins, which end the walk.
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend pending [$port getNet]
        }
    }
}
if {![llength $pending]} {
    puts "FAIL clock_cells: no clock reaches a net"
    exit 1
}

set visited {}
set cells {}
set wrong {}
set sinks 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[get_property [sta::db_to_sta_pin $term] is_register_clock]} {
            incr sinks
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] $master
        if {![clock_cell $master]} {
            lappend wrong "[$inst getName] ($master)"
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            }
        }
    }
}

set counts {}
dict for {name master} $cells {
    dict incr counts [regsub {_ASAP7_75t_\w+$} $master ""]
}
puts "clock nets [dict size $visited], clock cells [dict size $cells], clock pins $sinks"
dict for {master count} $counts {
    puts "  $master $count"
}
if {[llength $wrong]} {
    puts "FAIL clock_cells: [llength $wrong] cells on clock nets are neither clock gates nor x4 repeaters: [join [lrange $wrong 0 9] {, }]"
    exit 1
}
puts "PASS clock_cells: every cell on the [dict size $visited] clock nets is a clock gate or an x4 or larger repeater"
exit 0
