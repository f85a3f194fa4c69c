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

# tap bank clocks
# Each bank gets a buffer of its own beside its clock pin, a twin of the nearest leaf buffer on the same
# input net, so it is clocked like the registers around it. Hung straight on a leaf net, the banks'
# pins and wires slowed that net's edges past the clock slew limit.
set index 0
foreach detached $::detached_clock_pins {
    lassign $detached inst_name pin_name net_name
    set term [[$block findInst $inst_name] findITerm $pin_name]
    set box [$term getBBox]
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
        utl::error FLW 931 "no register tree under $net_name for $inst_name/$pin_name"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clock_buffer_bank$index]
    set clock_net [odb::dbNet_create $block clock_net_bank$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $clock_net
    $term connect $clock_net
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    utl::info FLW 932 "$inst_name/$pin_name on [$buffer getName], a twin of [$best getName] [expr {$best_distance / double([$block getDefUnits])}] um away"
    incr index
}
global_connect

# constraints again
# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# bank hold margin
# The banks have a typical view only, so hold into them gets more room than the general margin.
foreach detached $::detached_clock_pins {
    lassign $detached inst_name pin_name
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
