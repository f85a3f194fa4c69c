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

# clock gates on a clock port's net
# The tree builder can leave a clock gate on the port's own net, ahead of the root buffer, with a long wire that
# the top's timing model then prices at the port's slew (3 ps off sign-off on the APB ports). Such a gate goes on
# the input net of the leaf buffer nearest it, as the memory gates do.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm CLK]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_distance {}
    foreach leaf [leaf_buffers $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 948 "no register tree under [$net getName] for [$inst getName]"
    }
    $term connect [[$best findITerm A] getNet]
    utl::info FLW 949 "[$inst getName] moved from the port net [$net getName] to the input of leaf buffer [$best getName], [expr {$best_distance / double([$block getDefUnits])}] um away"
}
global_connect

# constraints again
# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# error input
# The error input's hold at FF counts from the mean register arrival with the late derate on the error
# registers' whole insertion delay, and the path may take no hold buffers. So the error registers get
# clock buffers of their own, fed from higher up the tree than the registers around them, so that they are
# clocked a set lead ahead of the top's mean, and each error data pin keeps one BUFx2 ahead of its
# register. The valid and first registers have a gate ahead of them and take the least setup slack, so
# their lead is the smaller. The nets and cells from the pins to the registers are then left alone by every
# later repair.
set error_ports [get_ports -quiet {err_in_valid err_in_first err_in_data*}]
if {[llength $error_ports]} {
    # Both lists put cells on a clock net, so each must be one of the platform's clock buffers.
    foreach list_name {ERROR_CLOCK_BUFFERS ERROR_CLOCK_FEEDS} {
        foreach cell $::env($list_name) {
            if {[lsearch -exact $::env(CLOCK_BUF_CELLS) $cell] < 0} {
                utl::error FLW 954 "$list_name holds $cell, which is not one of the platform's CLOCK_BUF_CELLS"
            }
        }
    }
    set error_registers [get_fanout -from $error_ports -endpoints_only -only_cells]
    set index 0
    foreach port [lmap object $error_ports { get_full_name $object }] {
        set loads {}
        foreach term [[[$block findBTerm $port] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} {
            set box [[$block findBTerm $port] getBBox]
            set units [expr {double([$block getDefUnits])}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta::db_to_sta_pin $load] \
                -location [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]] \
                -buffer_name error_in_buf_$index -net_name error_in_net_$index
            incr index
        } elseif {[regexp {^BUF} [$master getName]]} {
            [$load getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        }
    }

    # error register groups
    # ERROR_CLOCK_GROUPS holds, for each pattern of register names, first match wins, how far ahead of the
    # top's mean register arrival at FF the group is clocked. A group of more than ERROR_CLOCK_FANOUT
    # registers is split from west to east.
    set groups [dict create]
    foreach register [lmap object $error_registers { get_full_name $object }] {
        set lead ""
        foreach {pattern group_lead} $::env(ERROR_CLOCK_GROUPS) {
            if {[string match $pattern $register]} {
                set lead $group_lead
                break
            }
        }
        if {$lead eq ""} {
            utl::error FLW 944 "error register $register matches no ERROR_CLOCK_GROUPS pattern"
        }
        dict lappend groups $lead [[$block findInst $register] findITerm CLK]
    }
    set chunks {}
    dict for {lead clock_terms} $groups {
        set count [expr {([llength $clock_terms] + $::env(ERROR_CLOCK_FANOUT) - 1) / $::env(ERROR_CLOCK_FANOUT)}]
        set sorted [lsort -integer -index 1 [lmap term $clock_terms { list $term [[$term getBBox] xCenter] }]]
        set size [expr {([llength $sorted] + $count - 1) / $count}]
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            lappend chunks $lead [lmap pair [lrange $sorted $first [expr {$first + $size - 1}]] { lindex $pair 0 }]
        }
    }

    # earliest clock arrival of a group's registers in one scene
    proc group_arrival {scene clock_terms} {
        set first {}
        foreach term $clock_terms {
            set pin [sta::db_to_sta_pin $term]
            with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                utl::error FLW 945 "no clock arrival at [[$term getInst] getName] in $scene"
            }
            set arrival [expr {($early + $late) / 2}]
            if {$first eq {} || $arrival < $first} {
                set first $arrival
            }
        }
        return $first
    }

    # one buffer for each group, at the group's centre
    # The buffer's input goes on a net of the tree above the group's leaf buffers, with or without a second
    # buffer ahead of it, so that the group's earliest register at FF is the furthest ahead of the top's mean
    # while no register at SS is more than the group's lead ahead of it. Sign-off holds every port register
    # within 5% of the period of the mean at SS. Groups that share a source net load it for each other, so
    # the choice is made again for every group with all the others in place, until no choice changes.
    estimate_parasitics -placement
    set top_slow [mean_clock_arrival clk slow]
    set top_fast [mean_clock_arrival clk fast]
    set cells $::env(ERROR_CLOCK_BUFFERS)
    set groups_chosen {}
    set index 0
    foreach {lead clock_terms} $chunks {
        set sources {}
        foreach term $clock_terms {
            set net [$term getNet]
            while {1} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
                set net [[$driver findITerm A] getNet]
                if {[lsearch -exact $sources [$net getName]] < 0} {
                    lappend sources [$net getName]
                }
            }
        }
        if {![llength $sources]} {
            utl::error FLW 941 "error registers on [[[lindex $clock_terms 0] getNet] getName] have no clock buffer above them"
        }

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] error_clkbuf_$index]
        set net [odb::dbNet_create $block error_clknet_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set x 0.0
        set y 0.0
        foreach term $clock_terms {
            $term connect $net
            set box [$term getBBox]
            set x [expr {$x + [$box xCenter]}]
            set y [expr {$y + [$box yCenter]}]
        }
        set x [expr {int($x / [llength $clock_terms])}]
        set y [expr {int($y / [llength $clock_terms])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        # a second buffer ahead of the first, for arrivals between two levels of the tree, beside the first or
        # beside the source's driver, where a small one drives the wire to the group and adds the delay that a
        # source one level higher needs to stay within the bound
        set feed [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(ERROR_CLOCK_FEEDS) 0]] error_clkfeed_$index]
        set feed_net [odb::dbNet_create $block error_clkfeednet_$index]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        lappend groups_chosen [dict create index $index lead $lead clock_terms $clock_terms sources $sources \
                                   buffer $buffer feed $feed feed_net $feed_net choice {}]
        incr index
    }

    # $choice: source net, feed cell or none, feed site (the group's centre or the source's driver), buffer cell
    proc connect_group {block group choice} {
        lassign $choice source_name feed_cell site cell
        set buffer [dict get $group buffer]
        set feed [dict get $group feed]
        if {$feed_cell eq "none"} {
            [$feed findITerm A] disconnect
            [$buffer findITerm A] connect [$block findNet $source_name]
        } else {
            set location [$buffer getLocation]
            if {$site eq "source"} {
                foreach term [[$block findNet $source_name] getITerms] {
                    if {[$term isOutputSignal]} {
                        set location [[$term getInst] getLocation]
                    }
                }
            }
            $feed setLocation {*}$location
            [$feed findITerm A] connect [$block findNet $source_name]
            $feed swapMaster [[ord::get_db] findMaster $feed_cell]
            [$buffer findITerm A] connect [dict get $group feed_net]
        }
        $buffer swapMaster [[ord::get_db] findMaster $cell]
    }

    set round 0
    set changed 1
    while {$changed && $round < 4} {
        incr round
        set changed 0
        set updated {}
        foreach group $groups_chosen {
            set lead [dict get $group lead]
            set clock_terms [dict get $group clock_terms]
            set best ""
            set best_miss {}
            foreach source_name [lrange [dict get $group sources] 0 2] {
                foreach {feed_cell site} [concat none centre [concat {*}[lmap feed_cell $::env(ERROR_CLOCK_FEEDS) {
                            list $feed_cell centre $feed_cell source }]]] {
                    foreach cell $cells {
                        connect_group $block $group [list $source_name $feed_cell $site $cell]
                        estimate_parasitics -placement
                        set offset [expr {[group_arrival slow $clock_terms] - $top_slow}]
                        set fast_offset [expr {[group_arrival fast $clock_terms] - $top_fast}]
                        if {$offset < -$lead} continue
                        if {$best_miss eq {} || $fast_offset < $best_miss} {
                            set best [list $source_name $feed_cell $site $cell]
                            set best_miss $fast_offset
                        }
                    }
                }
            }
            if {$best eq ""} {
                utl::error FLW 946 "no clock source keeps error_clkbuf_[dict get $group index] within $lead ps of the top's mean at SS"
            }
            connect_group $block $group $best
            if {$best ne [dict get $group choice]} {
                set changed 1
            }
            dict set group choice $best
            lappend updated $group
        }
        set groups_chosen $updated
    }
    estimate_parasitics -placement
    utl::info FLW 947 "error clock buffers chosen in $round rounds"

    foreach group $groups_chosen {
        lassign [dict get $group choice] source_name feed_cell site cell
        set buffer [dict get $group buffer]
        set feed [dict get $group feed]
        set feed_net [dict get $group feed_net]
        if {$feed_cell eq "none"} {
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
        } else {
            $feed setDoNotTouch 1
            $feed_net setDoNotTouch 1
        }
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    estimate_parasitics -placement
    foreach group $groups_chosen {
        lassign [dict get $group choice] source_name feed_cell site cell
        set clock_terms [dict get $group clock_terms]
        set chain [expr {$feed_cell eq "none" ? $cell : "$feed_cell at the $site, $cell"}]
        set offset [expr {[group_arrival slow $clock_terms] - $top_slow}]
        set fast_offset [expr {[group_arrival fast $clock_terms] - $top_fast}]
        utl::info FLW 943 [format "%d error registers on error_clkbuf_%d (%s) from %s, the earliest %+.1f ps from the top's mean at SS (at most %s ps ahead), %+.1f ps at FF" \
                             [llength $clock_terms] [dict get $group index] $chain $source_name $offset [dict get $group lead] $fast_offset]
    }

    set kept_nets 0
    set kept_cells 0
    set pending [lmap object $error_ports { [$block findBTerm [get_full_name $object]] getNet }]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        incr kept_nets
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || [[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            incr kept_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    utl::info FLW 942 "$kept_nets nets and $kept_cells cells from the error pins kept"

    # the port budgets' reference register is chosen again on the changed tree
    read_sdc $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# partition clock pins
# The tree builder balances a partition's clock pin against the latest register of its timing model
# (max_clock_tree_path), while the port budgets, and flat timing's reference register with them, count from
# the mean arrival of the registers. So each partition's clock pin gets clock buffers ahead of it until the
# mean arrival of its registers at SS, from the table that its views carry, comes nearest the mean arrival of
# the top's registers.
if {[info exists ::env(PARTITION_ARRIVAL)]} {
    set partition_tables {}
    set partition_pins {}
    foreach {scene file} $::env(PARTITION_ARRIVAL) {
        set channel [open $file]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line master pin_name slew time
            dict lappend partition_tables "$scene $master" [list $slew $time]
            dict set partition_pins $master $pin_name
        }
        close $channel
    }

    # mean arrival of a partition's registers: the pin's mid arrival and the table at the pin's slew
    proc partition_mean {tables scene term} {
        set pin [sta::db_to_sta_pin $term]
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        with_output_to_variable slews {report_slews -scenes $scene -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
            || ![regexp {\^ ([0-9.]+):([0-9.]+)} $slews -> least most]} {
            utl::error FLW 937 "no clock arrival or slew at [[$term getInst] getName] in $scene"
        }
        set slew [expr {($least + $most) / 2}]
        set points [lsort -real -index 0 [dict get $tables "$scene [[[$term getInst] getMaster] getName]"]]
        set index 1
        while {$index < [llength $points] - 1 && [lindex $points $index 0] < $slew} {
            incr index
        }
        lassign [lindex $points [expr {$index - 1}]] slew_0 time_0
        lassign [lindex $points $index] slew_1 time_1
        set insertion [expr {$time_0 + ($time_1 - $time_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
        return [expr {($early + $late) / 2 + $insertion}]
    }

    estimate_parasitics -placement
    set top_mean [dict create]
    foreach {scene file} $::env(PARTITION_ARRIVAL) {
        dict set top_mean $scene [mean_clock_arrival clk $scene]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $partition_pins $master]} continue
        set term [$inst findITerm [dict get $partition_pins $master]]
        set before [expr {[partition_mean $partition_tables slow $term] - [dict get $top_mean slow]}]
        set gap $before
        set added {}
        while {1} {
            # best buffer ahead of the pin
            set driver_location ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [[$other getInst] getLocation] x y
                    set driver_location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
                }
            }
            set best ""
            set best_gap $gap
            foreach cell $::env(CTS_BUF_LIST) {
                set buffer [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $term] \
                                -location $driver_location -buffer_name [$inst getName]_clkbuf \
                                -net_name [$inst getName]_clknet]
                estimate_parasitics -placement
                set trial [expr {[partition_mean $partition_tables slow $term] - [dict get $top_mean slow]}]
                remove_buffers [list $buffer]
                if {abs($trial) < abs($best_gap)} {
                    set best $cell
                    set best_gap $trial
                }
            }
            estimate_parasitics -placement
            if {$best eq ""} break
            set buffer [insert_buffer -buffer_cell $best -load_pins [sta::db_to_sta_pin $term] \
                            -location $driver_location -buffer_name [$inst getName]_clkbuf \
                            -net_name [$inst getName]_clknet]
            estimate_parasitics -placement
            set gap $best_gap
            lappend added $best
        }
        set fast_gap [expr {[partition_mean $partition_tables fast $term] - [dict get $top_mean fast]}]
        utl::info FLW 938 [format "%s: registers' mean arrival %+.1f ps from the top's at SS, %+.1f ps with %s ahead of the pin; %+.1f ps at FF" \
                             [$inst getName]/[dict get $partition_pins $master] $before $gap [expr {[llength $added] ? [join $added ", "] : "no buffer"}] $fast_gap]
    }
}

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
if {[info exists ::env(PORT_CELL_PORTS)]} {
    source [file dirname [info script]]/port_cells.tcl
    move_port_cells $block
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# memory clock arrivals
source [file dirname [info script]]/memory_clock_report.tcl
