# setup slack of the routed design's worst endpoints at every stage, one stage a session
# STAGE_NAME extract writes the routed SPEF, routed picks the endpoints, and every other stage times them.
# summary needs no database and writes the table.
set stage $::env(STAGE_NAME)
set work $::env(MARGIN_DIR)

if {$stage eq "extract"} {
    read_lef $::env(MARGIN_TECH_LEF)
    foreach lef $::env(MARGIN_LEFS) {
        read_lef $lef
    }
    read_def $::env(MARGIN_RESULTS)/5_route.def
    extract_parasitics -ext_model_file $::env(MARGIN_RULES)
    write_spef $work/routed.spef
    exit 0
}

set order {synthesis floorplan placement clock_tree global_route routed}

if {$stage eq "summary"} {
    set slacks [dict create]
    foreach name $order {
        set channel [open $work/$name.txt]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line endpoint slack
            dict set slacks $endpoint $name $slack
        }
        close $channel
    }
    set endpoints [dict keys $slacks]

    # endpoints, worst first at routing
    set rows {}
    foreach endpoint $endpoints {
        lappend rows [list $endpoint [dict get $slacks $endpoint routed]]
    }
    set rows [lsort -real -index 1 $rows]
    set channel [open $work/endpoints.csv w]
    puts $channel "endpoint,[join $order ,]"
    foreach row $rows {
        set endpoint [lindex $row 0]
        set values {}
        foreach name $order {
            lappend values [dict get $slacks $endpoint $name]
        }
        puts $channel "$endpoint,[join $values ,]"
    }
    close $channel

    # per stage: worst slack of the set, and the slack lost from the stage to routing
    set short {}
    puts [format "%-13s %10s %10s %10s %10s %10s" stage worst_ps mean_ps lost_mean lost_max unmatched]
    foreach name $order {
        set worst {}
        set sum 0.0
        set lost_sum 0.0
        set lost_max {}
        set count 0
        set unmatched 0
        set unstitched 0
        foreach endpoint $endpoints {
            set slack [dict get $slacks $endpoint $name]
            # the chains are stitched after the first placement, so a scan output has no path before it
            if {$slack eq "none" && $name in {synthesis floorplan} && [string match scan_out* $endpoint]} {
                incr unstitched
                continue
            }
            if {$slack eq "none"} {
                incr unmatched
                continue
            }
            set lost [expr {$slack - [dict get $slacks $endpoint routed]}]
            incr count
            set sum [expr {$sum + $slack}]
            set lost_sum [expr {$lost_sum + $lost}]
            if {$worst eq {} || $slack < $worst} { set worst $slack }
            if {$lost_max eq {} || $lost > $lost_max} { set lost_max $lost }
        }
        puts [format "%-13s %10.1f %10.1f %10.1f %10.1f %10d" $name $worst [expr {$sum / $count}] \
                  [expr {$lost_sum / $count}] $lost_max $unmatched]
        if {$name ne "routed"} {
            puts [format "FIGURE margin_%s_ps %.1f" $name [expr {max(0.0, $lost_max)}]]
        }
        if {$unmatched} {
            lappend short "$name $unmatched"
        }
        if {$unstitched} {
            puts "$name: $unstitched scan outputs not yet stitched, left out"
        }
    }

    # A margin covers the paths only where every endpoint was timed at its stage.
    if {[llength $endpoints] < $::env(MARGIN_PATHS) || [llength $short]} {
        puts "STAGE MARGINS FAIL: [llength $endpoints] of $::env(MARGIN_PATHS) endpoints at routing,\
              unmatched by stage: [expr {[llength $short] ? [join $short {, }] : {none}}]"
        exit 1
    }
    puts "STAGE MARGINS PASS: $::env(MARGIN_PATHS) endpoints timed at every stage"
    exit 0
}

foreach lib $::env(MARGIN_LIBS) {
    read_liberty $lib
}
read_db $::env(MARGIN_ODB)
source $::env(LAYER_PARASITICS_FILE)

# parasitics and clocks as the flow sees them at each stage
switch $stage {
    synthesis - floorplan {}
    placement - clock_tree { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    routed { read_spef $work/routed.spef }
}
set propagated [expr {$stage in {clock_tree global_route routed}}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(MARGIN_SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

set lines {}
if {$stage eq "routed"} {
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(MARGIN_PATHS) -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property [lindex [get_property $path points] end] pin]]
        lappend lines [list $endpoint [get_property $path slack]]
    }
} else {
    set channel [open $work/routed.txt]
    set routed [split [string trim [read $channel]] \n]
    close $channel
    foreach line $routed {
        set endpoint [lindex $line 0]
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} {
            set object [get_ports -quiet $endpoint]
        }
        set slack none
        if {[llength $object]} {
            set path [lindex [find_timing_paths -path_delay max -to $object] 0]
            if {$path ne ""} {
                set slack [get_property $path slack]
            }
        }
        lappend lines [list $endpoint $slack]
    }
}
set channel [open $work/$stage.txt w]
puts $channel [join $lines \n]
close $channel
puts "$stage: [llength $lines] endpoints timed"
