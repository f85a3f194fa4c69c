# Holds a placed partition and its flow settings to the floorplan and scan targets.
# Environment: CHECK_ODB (placed database), CHECK_FLOORPLAN_ODB (floorplan database), CONFIG (flow config.mk).
# Exits 1 on any miss, and on anything that keeps a check from running, which leaves no verdict line.

proc cell_areas {block} {
    set units [$block getDefUnits]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match "TAPCELL*" [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {[$core dx] * double([$core dy]) / $units / $units}]]
}

# the floorplan database is read in a session of its own, which prints its areas
if {[info exists ::env(CHECK_AREAS_ONLY)]} {
    read_db $::env(CHECK_AREAS_ONLY)
    puts "AREAS [cell_areas [ord::get_db_block]]"
    exit 0
}

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    if {$failed} {
        puts "FLOORPLAN CHECK FAIL: $failed of [expr {$passed + $failed}] items failed"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS: $passed items"
    exit 0
}

foreach name {CHECK_ODB CHECK_FLOORPLAN_ODB CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        verdict setup 0 "$name is not set or names no file"
        exit 1
    }
}

# flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PIN_EDGE PIN_SPAN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
    if {![dict exists $settings $key]} {
        verdict setup 0 "$key missing from $::env(CONFIG)"
        exit 1
    }
}
set pin_edge [dict get $settings PIN_EDGE]
set pin_span [dict get $settings PIN_SPAN]
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# starting utilization
set areas ""
catch {
    set areas [exec env CHECK_AREAS_ONLY=$::env(CHECK_FLOORPLAN_ODB) [info nameofexecutable] -exit -no_init [info script] 2>@1]
}
if {![regexp {AREAS (\S+) (\S+) (\S+)} $areas -> cells macros core_area]} {
    verdict starting_utilization 0 "could not read $::env(CHECK_FLOORPLAN_ODB)"
    exit 1
}
set start [expr {($cells + $macros) / $core_area}]
verdict starting_utilization [expr {abs($start - 0.52) <= 0.015}] [format "%.3f of the core at the floorplan, target 0.52" $start]

# placed design
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
proc um {value} {
    global units
    return [expr {$value / double($units)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [cell_areas $block] cells macros core_area
set placed [expr {($cells + $macros) / $core_area}]
verdict placed_utilization [expr {$placed <= 0.65}] [format "%.3f of the core after placement, at most 0.65" $placed]

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "%.2f x %.2f um, %.2f:1, landscape about 2:1" [um [$die dx]] [um [$die dy]] $aspect]

# tap banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [um [[$inst getBBox] xMin]] $inst]
    }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] != 2} {
    verdict macros 0 "[llength $banks] macros, expected two tap banks"
    finish
}
set left [lindex $banks 0 1]
set right [lindex $banks 1 1]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
verdict macro_orientation [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}] \
    "left bank [$left getOrient], right bank [$right getOrient], expected MY and R0 so that the pins face each other"
verdict macro_sides [expr {[[$left getBBox] xMax] < $middle && [[$right getBBox] xMin] > $middle}] \
    "banks either side of the middle at [um $middle] um"
set outer_gap {}
foreach bank [list $left $right] {
    set box [$bank getBBox]
    if {$pin_edge eq "bottom"} {
        lappend outer_gap [um [expr {[$core yMax] - [$box yMax]}]]
    } else {
        lappend outer_gap [um [expr {[$box yMin] - [$core yMin]}]]
    }
}
verdict macro_flush [expr {[tcl::mathfunc::max {*}$outer_gap] >= 0 && [tcl::mathfunc::max {*}$outer_gap] < 0.1}] \
    "gaps to the outer edge of the core $outer_gap um"
set fixed 1
foreach bank [list $left $right] {
    if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fixed 0
    }
}
verdict macro_fixed $fixed "tap banks fixed"

# keep-outs
set intruders 0
foreach bank [list $left $right] {
    set box [$bank getBBox]
    set keep_left [expr {[$box xMin] - $halo_x * $units}]
    set keep_right [expr {[$box xMax] + $halo_x * $units}]
    set keep_bottom [expr {[$box yMin] - $halo_y * $units}]
    set keep_top [expr {[$box yMax] + $halo_y * $units}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $keep_left && [$cell xMin] < $keep_right && [$cell yMax] > $keep_bottom && [$cell yMin] < $keep_top} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within ${halo_x} x ${halo_y} um of a tap bank"

# pins
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced {}
set clock_corner ""
foreach port [$block getBTerms] {
    set name [$port getName]
    set pins [$port getBPins]
    if {[$port getSigType] ne "SIGNAL"} {
        set layers {}
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne "M6"} {
            lappend misplaced "$name on [lsort -unique $layers]"
        }
        continue
    }
    if {[llength $pins] != 1} {
        lappend misplaced "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set on_edge [expr {$pin_edge eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    set in_span [expr {$pin_span eq "right" ? $x >= $die_middle : $x <= $die_middle}]
    if {!$on_edge || !$in_span} {
        lappend misplaced "$name at [um $x]"
    }
    if {$name eq "clk"} {
        set corner_x [expr {$pin_span eq "right" ? [$die xMax] : [$die xMin]}]
        set clock_corner [um [expr {abs($x - $corner_x)}]]
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "all signal pins on the $pin_edge edge, $pin_span half, supplies on M6"}]"
verdict clock_pin [expr {$clock_corner ne "" && $clock_corner <= 2.0}] "clk [expr {$clock_corner eq "" ? "missing" : "$clock_corner um from the inner corner"}]"

# boundary registers
set outside 0
set members 0
foreach region [$block getRegions] {
    if {[$region getName] ne "edge_registers"} continue
    set strip [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set box [$inst getBBox]
            if {[$box xMin] < [$strip xMin] || [$box xMax] > [$strip xMax] || [$box yMin] < [$strip yMin] || [$box yMax] > [$strip yMax]} {
                incr outside
            }
        }
    }
}
verdict boundary_registers [expr {$members > 0 && $outside == 0}] "$members registers fenced along the pin edge, $outside outside the strip"

# scan
# Every flop but the spares is a scan flop on scan_en and on a chain, and no spare is on a chain.
set plain 0
set scan {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "spare_*" [$inst getName]]} {
        if {[[$inst getMaster] isSequential]} {
            incr spare_flops
        }
    } elseif {[string match "DFF*" $master]} {
        incr plain
    } elseif {[string match "SDFH*" $master]} {
        dict set scan [$inst getName] $inst
    }
}
set enable [[$block findBTerm scan_en] getNet]
set unenabled 0
dict for {name inst} $scan {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        incr unenabled
        continue
    }
    # scan_en may reach the flops through a buffer tree
    set driver $net
    for {set depth 0} {$depth < 12 && $driver ne $enable} {incr depth} {
        set source ""
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal]} {
                set source $term
            }
        }
        if {$source eq "" || ![regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} break
        foreach term [[$source getInst] getITerms] {
            if {[$term isInputSignal]} {
                set driver [$term getNet]
            }
        }
    }
    if {$driver ne $enable} {
        incr unenabled
    }
}
verdict scan_swap [expr {$plain == 0 && $unenabled == 0}] \
    "[dict size $scan] scan flops, $plain plain flops, $unenabled without scan_en, $spare_flops spare flops left out"

proc next_stage {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match "SDFH*" $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend loads {*}[next_stage [$out getNet]]
                    }
                }
            }
        }
    }
    return $loads
}

proc reaches_port {net port} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $port} {
            return 1
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [reaches_port [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set lengths {}
set broken {}
set chained 0
for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] unconnected"
        continue
    }
    set stages [next_stage [$port getNet]]
    set length 0
    set last ""
    while {[llength $stages] == 1 && $length <= [dict size $scan]} {
        set last [lindex $stages 0]
        if {[string match "spare_*" [$last getName]]} {
            lappend broken "spare flop [$last getName] on chain $chain"
        }
        incr length
        set stages [next_stage [[$last findITerm QN] getNet]]
    }
    if {[llength $stages] > 1} {
        lappend broken "chain $chain forks after $length flops"
    } elseif {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend broken "chain $chain does not end on scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $broken] == 0 && $chained == [dict size $scan] && $spread <= 1}] \
    "lengths $lengths of [dict size $scan] scan flops[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"

# routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
verdict routing_settings [expr {$max_layer eq "M6" && $min_layer in {M1 M2}}] "signal routing $min_layer to $max_layer, partitions route M1 to M6"
set top_level [[[$block getTech] findLayer $max_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
verdict routing_layers [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] nets with wires above $max_layer"

finish
