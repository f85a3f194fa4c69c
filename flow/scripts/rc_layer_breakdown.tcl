# layer rc taken apart by net
# A net's capacitance on a layer is the rise of its total when that layer's capacitance alone is doubled, as in
# the correlation check, so a coupling between two nets counts on both of them.
set step $::env(RC_STEP)
set work $::env(RC_DIR)
set layers $::env(RC_LAYERS)
set top_layer [lindex $layers end]

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# SPEF and DEF escape names differently, so nets are matched without their backslashes
proc net_key {name} {
    return [string map {\\ {}} $name]
}

# total capacitance of each net of a SPEF, in fF
proc spef_nets {file} {
    set channel [open $file]
    set scale 1.0
    set names [dict create]
    set totals [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
            set scale [expr {$number * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set names $index [net_key $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index value]} {
            set name [expr {[dict exists $names $index] ? [dict get $names $index] : [net_key $index]}]
            dict set totals $name [expr {$value * $scale}]
        }
    }
    close $channel
    return $totals
}

# length of a segment inside a box, all in database units
proc overlap {x0 y0 x1 y1 box} {
    lassign $box left bottom right top
    if {$y0 == $y1} {
        if {$y0 < $bottom || $y0 > $top} { return 0 }
        set low [expr {max(min($x0, $x1), $left)}]
        set high [expr {min(max($x0, $x1), $right)}]
    } else {
        if {$x0 < $left || $x0 > $right} { return 0 }
        set low [expr {max(min($y0, $y1), $bottom)}]
        set high [expr {min(max($y0, $y1), $top)}]
    }
    return [expr {max(0, $high - $low)}]
}

if {$step eq "extract"} {
    read_lef $::env(RC_TECH_LEF)
    foreach lef $::env(RC_LEFS) {
        read_lef $lef
    }
    read_def $::env(RC_DEF)
    set block [ord::get_db_block]
    set units [$block getDefUnits]

    # blocks under the top layer
    set regions [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set kind [expr {[string match "fakeram*" [$master getName]] ? "memory" : "partition"}]
        dict lappend regions $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # routed length of each net by layer, and of the top layer over each kind of block
    set lengths [dict create]
    set channel [open $::env(RC_DEF)]
    set in_nets 0
    set net {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} continue
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net [net_key $name]
        }
        if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} continue
        regsub {\s(RECT|VIRTUAL).*$} $rest {} rest
        set previous {}
        foreach {all x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
            if {$previous ne {}} {
                lassign $previous last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                dict incr lengths "$net $layer" [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$layer eq $top_layer} {
                    dict for {kind boxes} $regions {
                        foreach box $boxes {
                            dict incr lengths "$net $layer $kind" [overlap $last_x $last_y $x $y $box]
                        }
                    }
                }
            } elseif {$x eq "*" || $y eq "*"} {
                continue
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
    set base [spef_nets $work/extracted.spef]
    file delete $work/extracted.spef
    set capacitance [dict create]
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
        dict for {net total} [spef_nets $work/extracted_$layer.spef] {
            dict set capacitance "$net $layer" [expr {$total - [dict get $base $net]}]
        }
        file delete $work/extracted_$layer.spef $work/rules_$layer
    }

    # one line a net and layer: net layer routed_um extracted_fF, and the top layer's length over blocks
    set lines {}
    dict for {net total} $base {
        foreach layer $layers {
            set length [expr {[dict exists $lengths "$net $layer"] ? [dict get $lengths "$net $layer"] / double($units) : 0.0}]
            set value [dict get $capacitance "$net $layer"]
            if {$length > 0 || abs($value) > 1e-6} {
                lappend lines [format "%s %s %.3f %.5f" $net $layer $length $value]
            }
        }
        foreach kind {partition memory} {
            if {[dict exists $lengths "$net $top_layer $kind"]} {
                lappend lines [format "%s %s_over_%s %.3f 0" $net $top_layer $kind \
                                   [expr {[dict get $lengths "$net $top_layer $kind"] / double($units)}]]
            }
        }
    }
    write_lines $work/extracted_nets.txt $lines
    puts "[dict size $base] nets extracted"
    exit 0
}

# estimate: each net's global-route capacitance by layer, with the project's layer values
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_db $::env(RC_ODB)
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

set layer_values [dict create]
foreach line [read_lines $::env(LAYER_PARASITICS_FILE)] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        dict set layer_values $layer [list $resistance $capacitance]
    }
}

proc net_wire_capacitance {} {
    estimate_parasitics -global_routing
    set corner [sta::cmd_corner]
    set result [dict create]
    foreach net [get_nets *] {
        dict set result [net_key [get_full_name $net]] [expr {[$net wire_capacitance $corner max] * 1e15}]
    }
    return $result
}

set base [net_wire_capacitance]
set estimated [dict create]
foreach layer $layers {
    lassign [dict get $layer_values $layer] resistance value
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {2 * $value}]
    dict for {net total} [net_wire_capacitance] {
        set rise [expr {$total - [dict get $base $net]}]
        if {abs($rise) > 1e-6} {
            dict set estimated "$net $layer" $rise
        }
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $value
}

# both sides by net and layer
set routed [dict create]
set extracted [dict create]
set nets [dict create]
foreach line [read_lines $work/extracted_nets.txt] {
    if {[llength $line] != 4} {
        error "extracted_nets.txt line not understood: $line"
    }
    lassign $line net layer length value
    dict set routed "$net $layer" $length
    dict set extracted "$net $layer" $value
    dict set nets $net 1
}
set unmatched {}
dict for {net total} $base {
    if {![dict exists $nets $net]} {
        lappend unmatched $net
    }
}
# Nets without routed wire (tie-offs inside a cell, unconnected pins) may be missing on one side, but a
# name mismatch would drop whole classes of nets.
if {[llength $unmatched] > 0.01 * [dict size $base]} {
    error "[llength $unmatched] of [dict size $base] estimated nets not found in the extraction, such as [lrange $unmatched 0 4]"
}

proc value_of {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

# one line a net and layer: net layer global_um routed_um estimated_fF extracted_fF
set lines {}
foreach net [lsort [dict keys $nets]] {
    foreach layer $layers {
        set value [lindex [dict get $layer_values $layer] 1]
        set estimate [value_of $estimated "$net $layer"]
        set length [value_of $routed "$net $layer"]
        if {$estimate != 0 || $length > 0} {
            lappend lines [format "%s %s %.3f %.3f %.5f %.5f" $net $layer [expr {$estimate / $value}] $length $estimate \
                               [value_of $extracted "$net $layer"]]
        }
    }
}
write_lines $work/nets.txt $lines

# layer table
# The estimate over the extraction is the global-route length over the routed length (the length part) times
# the layer value over the extracted capacitance per micron of routed wire (the part per micron).
set report {}
lappend report [format "%-6s %10s %10s %8s %12s %12s %8s %9s %9s %8s %8s" layer global_um routed_um rtd/glb \
                    estimated_fF extracted_fF error set_fF/um rtd_fF/um len_part um_part]
foreach layer $layers {
    set value [lindex [dict get $layer_values $layer] 1]
    set estimate 0.0
    set extraction 0.0
    set length 0.0
    dict for {key rise} $estimated {
        if {[lindex $key 1] eq $layer} { set estimate [expr {$estimate + $rise}] }
    }
    dict for {key rise} $extracted {
        if {[lindex $key 1] eq $layer} { set extraction [expr {$extraction + $rise}] }
    }
    dict for {key routed_length} $routed {
        if {[lindex $key 1] eq $layer} { set length [expr {$length + $routed_length}] }
    }
    set global_length [expr {$estimate / $value}]
    if {$length <= 0 || $extraction <= 0} {
        lappend report [format "%-6s %10.1f %10.1f %8s %12.1f %12.1f %8s" $layer $global_length $length none \
                            $estimate $extraction "no wire"]
        continue
    }
    set per_micron [expr {$extraction / $length}]
    lappend report [format "%-6s %10.1f %10.1f %8.3f %12.1f %12.1f %+7.1f%% %9.4f %9.4f %+7.1f%% %+7.1f%%" \
                        $layer $global_length $length [expr {$length / $global_length}] $estimate $extraction \
                        [expr {100.0 * ($estimate / $extraction - 1)}] $value $per_micron \
                        [expr {100.0 * ($global_length / $length - 1)}] [expr {100.0 * ($value / $per_micron - 1)}]]
}
lappend report ""

# the top layer net by net
# A net is counted in a class by where its wire on the layer lies: in both routes, in the global route only or in
# the routed wire only. Its wire on the other layers is given beside it, to show where the moved length went.
set layer $top_layer
lassign [dict get $layer_values $layer] resistance value
set classes [dict create]
set moved {}
foreach net [dict keys $nets] {
    set global_length [expr {[value_of $estimated "$net $layer"] / $value}]
    set length [value_of $routed "$net $layer"]
    if {$global_length < 0.01 && $length < 0.01} continue
    if {$global_length >= 0.01 && $length >= 0.01} {
        set class both
    } elseif {$global_length >= 0.01} {
        set class global_only
    } else {
        set class routed_only
    }
    set other_global 0.0
    set other_routed 0.0
    foreach other [lrange $layers 0 end-1] {
        set other_value [lindex [dict get $layer_values $other] 1]
        set other_global [expr {$other_global + [value_of $estimated "$net $other"] / $other_value}]
        set other_routed [expr {$other_routed + [value_of $routed "$net $other"]}]
    }
    set row [list $global_length $length [value_of $estimated "$net $layer"] [value_of $extracted "$net $layer"] \
                 $other_global $other_routed 1]
    if {[dict exists $classes $class]} {
        set row [lmap sum [dict get $classes $class] add $row { expr {$sum + $add} }]
    }
    dict set classes $class $row
    lappend moved [list $net $class $global_length $length [value_of $extracted "$net $layer"] $other_global $other_routed]
}
lappend report "$layer by net class"
lappend report [format "%-12s %6s %10s %10s %12s %12s %12s %12s %12s" class nets global_um routed_um \
                    estimated_fF extracted_fF rtd_fF/um other_glb_um other_rtd_um]
foreach class {both global_only routed_only} {
    if {![dict exists $classes $class]} {
        lappend report [format "%-12s %6d" $class 0]
        continue
    }
    lassign [dict get $classes $class] global_length length estimate extraction other_global other_routed count
    lappend report [format "%-12s %6d %10.1f %10.1f %12.1f %12.1f %12s %12.1f %12.1f" $class $count \
                        $global_length $length $estimate $extraction \
                        [expr {$length > 0 ? [format %.4f [expr {$extraction / $length}]] : "-"}] \
                        $other_global $other_routed]
}
lappend report ""

# nets with the most length moved on or off the layer
lappend report "$layer largest moves (routed minus global length)"
lappend report [format "%-48s %-12s %9s %9s %10s %12s %12s" net class global_um routed_um extracted_fF other_glb_um \
                    other_rtd_um]
set by_move [lsort -real -decreasing -index end [lmap row $moved { list {*}$row [expr {abs([lindex $row 3] - [lindex $row 2])}] }]]
foreach row [lrange $by_move 0 19] {
    lassign $row net class global_length length extraction other_global other_routed
    lappend report [format "%-48s %-12s %9.1f %9.1f %10.2f %12.1f %12.1f" $net $class $global_length $length \
                        $extraction $other_global $other_routed]
}
lappend report ""

# the layer's routed wire by what lies under it
# Extraction sees a partition as its abstract, so wire over one has no wiring of the top beneath it.
set coverage {partition {0 0.0 0.0} open {0 0.0 0.0} mixed {0 0.0 0.0}}
foreach net [dict keys $nets] {
    set length [value_of $routed "$net $layer"]
    if {$length < 0.5} continue
    set over [expr {[value_of $routed "$net ${layer}_over_partition"] + [value_of $routed "$net ${layer}_over_memory"]}]
    set share [expr {$over / $length}]
    set kind [expr {$share >= 0.9 ? "partition" : ($share <= 0.1 ? "open" : "mixed")}]
    lassign [dict get $coverage $kind] count sum_length sum_capacitance
    dict set coverage $kind [list [incr count] [expr {$sum_length + $length}] \
                             [expr {$sum_capacitance + [value_of $extracted "$net $layer"]}]]
}
lappend report "$layer routed wire of nets with at least 0.5 um on it, by the share over blocks"
lappend report [format "%-28s %6s %10s %12s %12s" "wire" nets routed_um extracted_fF rtd_fF/um]
foreach {kind label} {partition "90% or more over blocks" mixed "between" open "10% or less over blocks"} {
    lassign [dict get $coverage $kind] count length extraction
    lappend report [format "%-28s %6d %10.1f %12.1f %12s" $label $count $length $extraction \
                        [expr {$length > 0 ? [format %.4f [expr {$extraction / $length}]] : "-"}]]
}

write_lines $work/breakdown.txt $report
puts [join $report \n]
puts "RC BREAKDOWN DONE"
