# functional ECO of the routed top
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# supply rules of the grid, which the database does not keep
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set db [ord::get_db]

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# state of the start
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

# routing layers and incremental global routing, as the flow routes
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the patch: new cones, moved endpoints, added registers, dead gates swept
set ::eco_new_registers {}
source $::env(ECO_PATCH)

# Added registers become scan flops of the same drive and Vt, as the floorplan's swap makes them. Each
# one's scan input is tied to its own output until it is stitched below.
set scan_enable_port [[$block findBTerm scan_en] getNet]
set new_scan_flops {}
foreach name $::eco_new_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - drive flavour]} {
        error "eco: added register $name is not a DFFHQN flop"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable_port
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    lappend new_scan_flops $scan_flop
}

# nets that the patch left without pins
set nets_deleted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_deleted
    }
}

# new cells start at the mean position of the placed cells that they connect to
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend new_insts $inst
    }
}
set pending $new_insts
for {set round 0} {$round < 8 && [llength $pending] > 0} {incr round} {
    set still {}
    foreach inst $pending {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} {
                    continue
                }
                set box [$peer getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    set pending $still
}
if {[llength $pending] > 0} {
    error "no placed neighbour for [llength $pending] new cells"
}

# Fill cells give way to the new cells and are placed again after them. They hold no wiring.
remove_fillers

# place the new cells with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
global_connect

# scan chain 8 of the top's clk flops
# Each added flop goes into the chain just ahead of the nearest flop of clk: that flop's scan input
# moves to the new flop's output, and the new flop takes its scan input and scan enable nets.
proc clk_flops {block} {
    set flops {}
    set nets [list [[$block findBTerm clk] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

set chain_flops [clk_flops $block]
foreach flop $new_scan_flops {
    if {[lsearch -exact $chain_flops $flop] < 0} {
        error "eco: [$flop getName] is not clocked by clk"
    }
    lassign [$flop getLocation] x y
    set best {}
    set best_distance {}
    foreach other $chain_flops {
        if {[lsearch -exact $new_scan_flops $other] >= 0} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set neighbour_in [$best findITerm SI]
    set chain_net [$neighbour_in getNet]
    set flop_in [$flop findITerm SI]
    $flop_in disconnect
    $flop_in connect $chain_net
    $neighbour_in disconnect
    $neighbour_in connect [[$flop findITerm QN] getNet]
    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect [[$best findITerm SE] getNet]
    utl::info FLW 970 "[$flop getName] stitched into chain 8 ahead of [$best getName],\
 [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# timing repair of the new logic
# The cones come from synthesis unrepaired. Every cell and net of the start is held, so repair sizes and
# buffers only the new cells and the nets that reach them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets {VDD VSS}]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $new_names]]]
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# new cells from here on include the repair's buffers
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend new_insts $inst
    }
}

# nets whose pins changed or moved lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
        lappend rerouted $net
        continue
    }
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            lappend rerouted $net
            break
        }
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill the gaps that the new and removed cells left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# figures of the change, fill cells counted apart
proc is_fill {cell_master} {
    return [regexp {^(FILLER|DECAP)} $cell_master]
}
set added 0
set fill_added 0
set resized 0
set moved 0
set kept_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell_master [[$inst getMaster] getName]
    if {![dict exists $start_insts $name]} {
        if {[is_fill $cell_master]} {
            incr fill_added
        } else {
            incr added
        }
        continue
    }
    dict set kept_names $name 1
    if {[is_fill $cell_master]} {
        continue
    }
    lassign [dict get $start_insts $name] start_location start_master
    if {$start_master ne $cell_master} {
        incr resized
    }
    if {$start_location ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
set fill_removed 0
set removed_list [open $::env(ECO_REPORTS)/eco_cells_removed.txt w]
dict for {name state} $start_insts {
    if {![dict exists $kept_names $name]} {
        if {[is_fill [lindex $state 1]]} {
            incr fill_removed
        } else {
            incr removed
            puts $removed_list $name
        }
    }
}
close $removed_list
set added_list [open $::env(ECO_REPORTS)/eco_cells_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![is_fill [[$inst getMaster] getName]]} {
        puts $added_list "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $added_list
set report [open $::env(ECO_REPORTS)/eco_figures.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "fill_cells_added $fill_added"
puts $report "fill_cells_removed $fill_removed"
puts $report "nets_deleted $nets_deleted"
close $report
puts "ECO: cells added $added removed $removed resized $resized moved $moved, nets rerouted [llength $rerouted]"

write_db $::env(ECO_RESULT_ODB)
