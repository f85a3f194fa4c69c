# layer rc against extraction on a routed level
# Run by RC_STEP:
#   extract   extraction of the routed DEF with the kit's rules, once as they are and once for each layer
#             with that layer's capacitance doubled, and the routed length of each layer
#   layers    the flow's estimate from the global routes by layer, the per-layer figures that the layer values
#             are fitted to, and the layers' verdict
#   paths     the worst setup paths under one grade's constraints (RC_GRADE) with the extracted parasitics,
#             with the edge at each of their pins
#   estimate  the same paths of one grade timed with the estimate edge by edge
#   verdict   each grade's path figure, and the paths' verdict on the worst of them
# The capacitance of a layer is the rise of the total when that layer's capacitance alone is doubled, in
# the extraction and in the estimate alike. RC_JUDGED names the layers, "total" and "paths" that are held
# to their limits; the rest are printed only.
set step $::env(RC_STEP)
set work $::env(RC_DIR)
set layers $::env(RC_LAYERS)

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc read_pairs {file} {
    set channel [open $file]
    set pairs [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set pairs {*}$line
        }
    }
    close $channel
    return $pairs
}

# total net capacitance of a SPEF, in fF
proc spef_total {file} {
    set channel [open $file]
    set scale 1.0
    set total 0.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
            set scale [expr {$number * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
        } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> value]} {
            set total [expr {$total + $value * $scale}]
        }
    }
    close $channel
    return $total
}

if {$step eq "extract"} {
    read_lef $::env(RC_TECH_LEF)
    foreach lef $::env(RC_LEFS) {
        read_lef $lef
    }
    read_def $::env(RC_DEF)

    # routed length of each layer, from the wires of the DEF
    set lengths [dict create]
    set channel [open $::env(RC_DEF)]
    set in_nets 0
    set scale 1000.0
    while {[gets $channel line] >= 0} {
        if {[regexp {UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set scale [expr {double($units)}]
        }
        if {[regexp {^NETS } $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} continue
        if {[regexp {^END NETS} $line]} break
        if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} continue
        # a patch (RECT) is metal beside the path, not a length of it
        regsub {\s(RECT|VIRTUAL).*$} $rest {} rest
        set previous {}
        foreach {all x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
            if {$previous ne {}} {
                lassign $previous last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
            } else {
                if {$x eq "*" || $y eq "*"} continue
            }
            set previous [list $x $y]
        }
    }
    close $channel

    # the rules as they are, then each layer doubled
    set rules_channel [open $::env(RC_RULES)]
    set rules [split [read $rules_channel] \n]
    close $rules_channel

    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $work/extracted.spef
    set base [spef_total $work/extracted.spef]
    set results [list "total $base"]

    foreach layer $layers {
        set metal [string range $layer 1 end]
        set scaled {}
        set inside 0
        foreach line $rules {
            if {[regexp {^Metal (\d+) (\S+)} $line -> number context]} {
                set inside [expr {$number == $metal && $context ne "RESOVER"}]
            }
            if {$inside && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
                lassign $line spacing coupling fringe resistance
                set line [list $spacing [expr {2 * $coupling}] [expr {2 * $fringe}] $resistance]
            }
            lappend scaled $line
        }
        write_lines $work/rules_$layer $scaled
        extract_parasitics -ext_model_file $work/rules_$layer
        write_spef $work/extracted_$layer.spef
        set layer_total [spef_total $work/extracted_$layer.spef]
        lappend results "$layer [expr {$layer_total - $base}]"
        file delete $work/extracted_$layer.spef
    }
    foreach layer $layers {
        lappend results "length_$layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / $scale : 0.0}]"
    }
    write_lines $work/extracted.txt $results
    exit 0
}

# paths of every grade
# The held figure is the worst of the grades, since the period changes which paths are worst. A grade whose
# estimate step left no figures stops the step without a verdict.
if {$step eq "verdict"} {
    set limit $::env(RC_DELAY_LIMIT)
    set held {}
    set unpaired 0
    set paired_all 1
    puts [format "%-22s %6s %7s %9s %9s %9s %13s %13s %7s  %s" grade paths paired mean_pct worst_pct worst_ps \
              estimated_ps extracted_ps beyond "worst path"]
    foreach grade $::env(RC_GRADES) {
        set channel [open $work/paths_figure_$grade.txt]
        set figure [string trim [read $channel]]
        close $channel
        dict with figure {
            puts [format "%-22s %6d %7d %9.2f %9.2f %+9.1f %13.1f %13.1f %7d  %s to %s" $grade $paths $paired $mean \
                      $worst [expr {$estimated - $extracted}] $estimated $extracted $beyond $from $to]
            set unpaired [expr {$unpaired + $paths - $paired}]
            if {$paired == 0} {
                set paired_all 0
            }
            if {$held eq {} || abs($worst) > abs([dict get $held worst])} {
                set held [dict replace $figure grade $grade]
            } elseif {[format %.2f $worst] eq [format %.2f [dict get $held worst]]} {
                dict lappend held grade $grade
            }
        }
    }
    dict with held {
        puts [format "FIGURE rc_path_delay_error_pct %.2f" $worst]
        set detail [format "worst %.2f%% at %s (%s to %s, %.1f ps estimated, %.1f ps extracted, %+.1f ps), limit %s%%" \
                        $worst [join $grade {, }] $from $to $estimated $extracted [expr {$estimated - $extracted}] $limit]
    }
    if {"paths" ni $::env(RC_JUDGED)} {
        puts "paths not judged"
    } elseif {abs([dict get $held worst]) > $limit || $unpaired || !$paired_all} {
        puts "RC PATHS FAIL: $detail, $unpaired paths unpaired"
        exit 1
    } else {
        puts "RC PATHS PASS: $detail"
    }
    exit 0
}

# timing set-up for the timing steps, as at signed-off routing
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_db $::env(RC_ODB)
set ::clock_tree_built 1

# pins, edges (^ or v) and delay of a timing path
proc path_points {path} {
    set points [get_property $path points]
    set pins {}
    set edges {}
    foreach point $points {
        lappend pins [get_full_name [get_property $point pin]]
        lappend edges [$point edge]
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    return [list $pins $edges $delay]
}

if {$step eq "paths"} {
    read_spef $work/extracted.spef
    read_sdc $::env(RC_SDC)
    set_propagated_clock [all_clocks]

    # the worst endpoints over every path group, since the top has one for each clock and for its ports
    set worst_paths [find_timing_paths -path_delay max -group_path_count $::env(RC_PATHS) -endpoint_path_count 1 -sort_by_slack]
    set lines {}
    foreach path [lrange $worst_paths 0 [expr {$::env(RC_PATHS) - 1}]] {
        lappend lines [list {*}[path_points $path] [get_property $path slack]]
    }
    write_lines $work/paths_$::env(RC_GRADE).txt $lines
    puts "[llength $lines] paths of $::env(RC_GRADE) written"
    exit 0
}

# the estimate, with the project's layer values
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

if {$step eq "layers"} {
    proc estimated_total {} {
        estimate_parasitics -global_routing
        set corner [sta::cmd_corner]
        set total 0.0
        foreach net [get_nets *] {
            set total [expr {$total + [$net wire_capacitance $corner max]}]
        }
        return [expr {$total * 1e15}]
    }

    set layer_capacitance [dict create]
    set channel [open $::env(LAYER_PARASITICS_FILE)]
    set layer_lines [split [read $channel] \n]
    close $channel
    foreach line $layer_lines {
        if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            dict set layer_capacitance $layer [list $resistance $capacitance]
        }
    }

    set base [estimated_total]
    set estimated [dict create total $base]
    foreach layer $layers {
        lassign [dict get $layer_capacitance $layer] resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {2 * $capacitance}]
        dict set estimated $layer [expr {[estimated_total] - $base}]
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }

    # capacitance table
    # The global-route length of a layer is its estimated capacitance over its set value. The figures file
    # holds, for each layer with routed wire, what flow/derive_rc.py fits the layer values to. A judged layer
    # fails beyond the limit, and one without extracted wire fails too, since there is nothing to judge. The
    # goal is the closer bar that a fit aims for: a layer beyond it is reported but does not fail the check.
    set extracted [read_pairs $work/extracted.txt]
    set limit $::env(RC_CAPACITANCE_LIMIT)
    set goal $::env(RC_CAPACITANCE_GOAL)
    set judged $::env(RC_JUDGED)
    set failures 0
    set goal_misses {}
    set worst_layer {}
    set figures [list "# layer extracted_fF global_route_um detailed_route_um"]
    puts [format "%-6s %12s %12s %9s %-12s %12s %12s %14s %14s" layer estimated_fF extracted_fF error_pct \
              "bar $goal/$limit%" global_um detailed_um set_fF_per_um fitted_fF_per_um]
    foreach layer [concat $layers total] {
        set estimate [dict get $estimated $layer]
        set extraction [dict get $extracted $layer]
        if {$extraction <= 0.0} {
            if {$layer in $judged} {
                incr failures
                puts [format "%-6s %12.1f %12.1f %9s %-12s" $layer $estimate $extraction none "no wire"]
            } else {
                puts [format "%-6s %12.1f %12.1f %9s %-12s" $layer $estimate $extraction none "not judged"]
            }
            continue
        }
        set error [expr {100.0 * ($estimate - $extraction) / $extraction}]
        if {$layer ni $judged} {
            set verdict "not judged"
        } elseif {abs($error) > $limit} {
            set verdict "limit FAIL"
            incr failures
        } elseif {abs($error) > $goal} {
            set verdict "goal missed"
        } else {
            set verdict "met"
        }
        if {$layer in $judged && $layer ne "total"} {
            if {abs($error) > $goal} {
                lappend goal_misses [format "%s %+.1f%%" $layer $error]
            }
            if {$worst_layer eq {} || abs($error) > abs([lindex $worst_layer 1])} {
                set worst_layer [list $layer $error]
            }
        }
        if {$layer eq "total"} {
            puts [format "%-6s %12.1f %12.1f %9.1f %-12s" $layer $estimate $extraction $error $verdict]
        } else {
            set length [dict get $extracted length_$layer]
            set value [lindex [dict get $layer_capacitance $layer] 1]
            set global_length [expr {$estimate / $value}]
            set fitted [expr {$global_length > 0 ? $extraction / $global_length : 0.0}]
            puts [format "%-6s %12.1f %12.1f %9.1f %-12s %12.1f %12.1f %14.4f %14.4f" $layer $estimate $extraction $error \
                      $verdict $global_length $length $value $fitted]
            lappend figures [format "%s %.1f %.1f %.1f" $layer $extraction $global_length $length]
        }
    }
    write_lines $work/routed_figures.txt $figures
    set total_error [expr {100.0 * ([dict get $estimated total] - [dict get $extracted total]) / [dict get $extracted total]}]
    puts [format "FIGURE rc_total_capacitance_error_pct %.1f" $total_error]
    if {$worst_layer ne {}} {
        puts [format "worst judged layer %s, %+.1f%%" {*}$worst_layer]
        puts [format "FIGURE rc_worst_layer_error_pct %.1f" [lindex $worst_layer 1]]
    }
    if {[llength $goal_misses]} {
        puts "RC LAYER GOAL MISSED: [join $goal_misses {, }], goal $goal%"
    } else {
        puts "RC LAYER GOAL MET: every judged layer within $goal%"
    }

    # layers' verdict
    set detail {}
    if {$worst_layer ne {}} {
        lappend detail [format "worst %s %+.1f%%" {*}$worst_layer]
    }
    if {"total" in $judged} {
        lappend detail [format "total %+.1f%%" $total_error]
    }
    if {$failures} {
        puts "RC LAYERS FAIL: [join $detail {, }], limit $limit%, $failures figures failed"
        exit 1
    }
    puts "RC LAYERS PASS: [join $detail {, }], limit $limit%"
    exit 0
}

# the paths of one grade with the estimate
# Each path is asked of the estimate with its own edge at every pin, because the estimate's worst path through
# the same pins can take the other edge and read several percent off. A path that the estimate does not give
# back with the same pins and edges is listed as unpaired, and fails the check where the paths are judged.
estimate_parasitics -global_routing
set grade $::env(RC_GRADE)
set channel [open $work/paths_$grade.txt]
set paths [split [string trim [read $channel]] \n]
close $channel
set edge_words {^ rise v fall}
set worst 0.0
set worst_path {{} {} 0.0 0.0}
set sum 0.0
set slack_shift 0.0
set beyond 0
set unpaired {}
set compared [list "# from to from_edge to_edge estimated_ps extracted_ps error_pct extracted_slack_ps"]
foreach path $paths {
    lassign $path pins edges extracted_delay extracted_slack
    if {[llength $path] != 4 || [llength $pins] < 2 || [llength $edges] != [llength $pins]} {
        error "paths_$grade.txt line not understood: [string range $path 0 120]"
    }
    set from [lindex $pins 0]
    set to [lindex $pins end]
    set from_edge [dict get $edge_words [lindex $edges 0]]
    set to_edge [dict get $edge_words [lindex $edges end]]
    set from_object [expr {[llength [get_pins -quiet $from]] ? [get_pins $from] : [get_ports $from]}]
    set to_object [expr {[llength [get_pins -quiet $to]] ? [get_pins $to] : [get_ports $to]}]
    set through {}
    foreach pin [lrange $pins 1 end-1] edge [lrange $edges 1 end-1] {
        lappend through -[dict get $edge_words $edge]_through [get_pins $pin]
    }
    set estimate_path [lindex [find_timing_paths -path_delay max -${from_edge}_from $from_object {*}$through \
                                   -${to_edge}_to $to_object] 0]
    if {$estimate_path eq {}} {
        set estimate [list {} {} 0.0]
    } else {
        set estimate [path_points $estimate_path]
    }
    lassign $estimate estimate_pins estimate_edges estimated_delay
    if {$estimate_pins ne $pins || $estimate_edges ne $edges} {
        lappend unpaired "$from ($from_edge) to $to ($to_edge)"
        lappend compared [format "%s %s %s %s unpaired %.1f none %.1f" $from $to $from_edge $to_edge $extracted_delay \
                              $extracted_slack]
        continue
    }
    set error [expr {100.0 * ($estimated_delay - $extracted_delay) / $extracted_delay}]
    lappend compared [format "%s %s %s %s %.1f %.1f %.2f %.1f" $from $to $from_edge $to_edge $estimated_delay \
                          $extracted_delay $error $extracted_slack]
    set sum [expr {$sum + $error}]
    if {abs($error) > $::env(RC_DELAY_LIMIT)} {
        incr beyond
    }
    set shift [expr {[get_property $estimate_path slack] - $extracted_slack}]
    if {abs($shift) > abs($slack_shift)} {
        set slack_shift $shift
    }
    if {abs($error) > abs($worst)} {
        set worst $error
        set worst_path [list $from $to $estimated_delay $extracted_delay]
    }
}
write_lines $work/paths_compared_$grade.txt $compared
set paired [expr {[llength $paths] - [llength $unpaired]}]
foreach path $unpaired {
    puts "unpaired path $path"
}
puts "$grade: paths paired edge by edge: $paired of [llength $paths]"
set mean [expr {$paired ? $sum / $paired : 0.0}]
if {$paired} {
    puts [format "%s: paths %d, mean delay error %.2f%%, worst %.2f%% (%s to %s, %.1f ps estimated, %.1f ps extracted)" \
              $grade $paired $mean $worst {*}$worst_path]
    puts [format "%s: paths beyond %s%%: %d, largest slack change %.1f ps" $grade $::env(RC_DELAY_LIMIT) $beyond \
              $slack_shift]
}
lassign $worst_path from to estimated extracted
write_lines $work/paths_figure_$grade.txt [list [dict create paths [llength $paths] paired $paired mean $mean \
    worst $worst estimated $estimated extracted $extracted beyond $beyond from $from to $to]]
