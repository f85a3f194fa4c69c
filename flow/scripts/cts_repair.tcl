set block [ord::get_db_block]

# spare flops
# Each spare flop's clock pin must hang on a leaf of the tree, a net that a clock buffer or inverter
# drives and that feeds no further repeater, like the flops around it, so that a fix that uses one
# changes no clock net.
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match "spare_g*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    set repeaters 0
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach term [$net getITerms] {
            set master [[[$term getInst] getMaster] getName]
            if {[$term isOutputSignal]} {
                set driver $master
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                incr repeaters
            }
        }
    }
    if {![regexp {^(BUF|INV|CKINV)} $driver] || $repeaters > 0} {
        utl::error FLW 933 "spare flop [$inst getName] is not on a leaf of the clock tree"
    }
    incr spare_flops
}
utl::info FLW 934 "$spare_flops spare flops on leaves of the clock tree"

# register tree
# Leaf buffers are those of the tree that drive register clock pins, reached through buffers alone.
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lappend pending [$output getNet]
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [get_property [sta::db_to_sta_pin $load] is_register_clock]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

# memory clock gates
# Each memory stays on its own clock gate, which drives the memory's clock pin with no buffer. The gate's
# clock pin goes on the input net of the leaf buffer nearest the memory's clock pin, and the gate moves
# beside that pin, so the memory is clocked a gate's delay after the leaf buffers' inputs, as the registers
# around it are clocked a leaf buffer's delay after them.
foreach detached $::detached_clock_pins gated $::memory_gates {
    lassign $detached gate_name gate_pin net_name
    lassign $gated memory_name memory_pin
    set gate [$block findInst $gate_name]
    set box [[[$block findInst $memory_name] findITerm $memory_pin] getBBox]
    set best ""
    set best_distance {}
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "no register tree under $net_name for $gate_name/$gate_pin"
    }
    [$gate findITerm $gate_pin] connect [[$best findITerm A] getNet]
    $gate setLocation [$box xCenter] [$box yCenter]
    $gate setPlacementStatus PLACED
    utl::info FLW 932 "$memory_name/$memory_pin on $gate_name, beside leaf buffer [$best getName], [expr {$best_distance / double([$block getDefUnits])}] um away"
}
global_connect

# constraints again
# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# memory hold margin
# The memories have a typical view only, so hold into them gets more room than the general margin.
foreach gated $::memory_gates {
    lassign $gated inst_name pin_name
    set pin [sta::db_to_sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
    set_clock_uncertainty -hold $::env(BANK_HOLD_UNCERTAINTY) $pin
}

# repair
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
