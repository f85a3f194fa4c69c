# stage-by-stage report of chosen paths on a routed level
# Run twice, by BREAKDOWN_PARASITICS: "extracted" reads BREAKDOWN_SPEF, "estimate" the layer values with the
# global routes. Each path of BREAKDOWN_PATHS (the pins and edges that check-rc wrote) is reported with its
# slews, loads and increments, and every net on it with its global-route guides.
foreach lib $::env(BREAKDOWN_LIBS) {
    read_liberty $lib
}
read_db $::env(BREAKDOWN_ODB)
set ::clock_tree_built 1

set kind $::env(BREAKDOWN_PARASITICS)
if {$kind eq "extracted"} {
    read_spef $::env(BREAKDOWN_SPEF)
} else {
    source $::env(LAYER_PARASITICS_FILE)
}
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]
if {$kind ne "extracted"} {
    estimate_parasitics -global_routing
}

set channel [open $::env(BREAKDOWN_PATHS)]
set paths [split [string trim [read $channel]] \n]
close $channel

set edge_words {^ rise v fall}
set report [open $::env(BREAKDOWN_DIR)/paths_$kind.rpt w]
set nets {}
set index 0
foreach path $paths {
    lassign $path pins edges
    set from [lindex $pins 0]
    set to [lindex $pins end]
    set from_object [expr {[llength [get_pins -quiet $from]] ? [get_pins $from] : [get_ports $from]}]
    set to_object [expr {[llength [get_pins -quiet $to]] ? [get_pins $to] : [get_ports $to]}]
    set through {}
    foreach pin [lrange $pins 1 end-1] edge [lrange $edges 1 end-1] {
        lappend through -[dict get $edge_words $edge]_through [get_pins $pin]
    }
    puts $report "PATH $index"
    with_output_to_variable text {
        report_checks -path_delay max -[dict get $edge_words [lindex $edges 0]]_from $from_object {*}$through \
            -[dict get $edge_words [lindex $edges end]]_to $to_object -fields {slew cap input_pins nets fanout} \
            -digits 3 -format full
    }
    if {![string match "*data arrival time*" $text]} {
        error "no path from $from to $to with the pins and edges of path $index"
    }
    puts $report $text
    foreach pin $pins {
        set object [expr {[llength [get_pins -quiet $pin]] ? [get_pins $pin] : [get_ports $pin]}]
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] && [lsearch -exact $nets [get_full_name $net]] < 0} {
            lappend nets [get_full_name $net]
        }
    }
    incr index
}
close $report

# global-route guides of each net, once; the routed shapes come from the DEF
if {$kind eq "extracted"} {
    set block [ord::get_db_block]
    set channel [open $::env(BREAKDOWN_DIR)/nets.txt w]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name not in the database"
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $channel [list $name guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    close $channel
}
utl::info FLW 950 "$index paths reported with $kind parasitics"
