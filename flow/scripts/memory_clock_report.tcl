# memory clock arrival against the registers around each memory
# Sourced at the end of the clock tree step, it reports each scene of the session under the scene's name.
# Run alone, it loads one stage at one corner first.
set ::memory_master fakeram_256x64

# late arrivals at the slow corner, early ones at the fast
set ::memory_clock_sides {slow max fast min}

proc memory_clock_fail {message} {
    utl::error FLW 941 "memory clock report: $message"
}

# The pin properties give the extremes over all scenes, so the arrival and slew of one scene are read from
# its report. Only a rising edge from the clock's rising edge is read, so an inverted branch fails.
proc memory_clock_arrival {pin clock_name scene side} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set number {(-?[0-9.]+)}
    if {![regexp "\\($clock_name \\^\\) r $number:$number" $text -> early late]} {
        memory_clock_fail "no rising arrival of $clock_name at [get_full_name $pin] in scene $scene"
    }
    return [expr {$side eq "min" ? $early : $late}]
}

proc memory_clock_slew {pin scene side} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    set number {(-?[0-9.]+)}
    if {![regexp "\\^ $number:$number" $text -> early late]} {
        memory_clock_fail "no rising slew at [get_full_name $pin] in scene $scene"
    }
    return [expr {$side eq "min" ? $early : $late}]
}

proc register_clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# one row for each memory
proc memory_clock_rows {scene corner} {
    if {![dict exists $::memory_clock_sides $corner]} {
        memory_clock_fail "no side is known for the corner $corner"
    }
    set side [dict get $::memory_clock_sides $corner]
    set rows {}
    set memories 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::memory_master} continue
        incr memories
        set name [get_full_name [sta::db_to_sta_inst $inst]]

        # pins
        set clock_pin ""
        set inputs {}
        set outputs {}
        foreach term [$inst getITerms] {
            set pin [sta::db_to_sta_pin $term]
            if {[$term isInputSignal] && [get_property $pin is_register_clock]} {
                set clock_pin $pin
                set clock_term $term
            } elseif {[$term getNet] eq "NULL"} {
                continue
            } elseif {[$term isInputSignal]} {
                lappend inputs $pin
            } elseif {[$term isOutputSignal]} {
                lappend outputs $pin
            }
        }
        if {$clock_pin eq "" || [$clock_term getNet] eq "NULL"} {
            memory_clock_fail "$name has no connected clock pin"
        }
        if {![llength $inputs] || ![llength $outputs]} {
            memory_clock_fail "$name has no connected data input or output"
        }
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            memory_clock_fail "$name is clocked by [llength $clocks] clocks"
        }
        set clock_name [get_name [lindex $clocks 0]]

        # gate
        set gate ""
        foreach term [[$clock_term getNet] getITerms] {
            if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
                set gate [$term getInst]
            }
        }
        if {$gate eq ""} {
            memory_clock_fail "$name has no clock gate on its clock pin"
        }
        set gate_input [sta::db_to_sta_pin [$gate findITerm CLK]]
        set gate_output [sta::db_to_sta_pin [$gate findITerm GCLK]]
        set gate_delay [expr {[memory_clock_arrival $gate_output $clock_name $scene $side] \
            - [memory_clock_arrival $gate_input $clock_name $scene $side]}]
        set gate_slew [memory_clock_slew $gate_output $scene $side]
        set arrival [memory_clock_arrival $clock_pin $clock_name $scene $side]

        # launch registers
        set launch_pins {}
        set launch_arrivals {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                lappend launch_pins $pin
                lappend launch_arrivals [memory_clock_arrival $pin $clock_name $scene $side]
            }
        }
        if {![llength $launch_pins]} {
            memory_clock_fail "no register feeds $name"
        }
        set hold_in [worst_path -from $launch_pins -to $inputs -path_delay min -scenes $scene]
        if {$hold_in eq ""} {
            memory_clock_fail "no timing path into $name in scene $scene"
        }
        set hold_register [get_property [get_property $hold_in startpoint] instance]
        set hold_pin [register_clock_pin $hold_register]
        if {$hold_pin eq ""} {
            memory_clock_fail "the hold path into $name starts at [get_full_name $hold_register], not a register"
        }
        set hold_arrival [memory_clock_arrival $hold_pin $clock_name $scene $side]

        # capture registers
        set capture_arrivals {}
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set capture_pin [register_clock_pin [get_property $pin instance]]
            if {$capture_pin ne ""} {
                lappend capture_arrivals [memory_clock_arrival $capture_pin $clock_name $scene $side]
            }
        }
        if {![llength $capture_arrivals]} {
            memory_clock_fail "no register takes the output of $name"
        }
        set setup_out [worst_path -from $clock_pin -path_delay max -scenes $scene]
        if {$setup_out eq ""} {
            memory_clock_fail "no timing path out of $name in scene $scene"
        }

        set launch_min [tcl::mathfunc::min {*}$launch_arrivals]
        set launch_max [tcl::mathfunc::max {*}$launch_arrivals]
        set capture_min [tcl::mathfunc::min {*}$capture_arrivals]
        set capture_max [tcl::mathfunc::max {*}$capture_arrivals]
        lappend rows [list $name $arrival $launch_min $launch_max $hold_arrival $capture_min $capture_max \
            [expr {$arrival - $hold_arrival}] [expr {$arrival - $capture_min}] \
            [get_property $hold_in slack] [get_property $setup_out slack] $gate_slew $gate_delay \
            [llength $launch_pins] [llength $capture_arrivals] [get_full_name $hold_register]]
    }
    if {!$memories} {
        memory_clock_fail "no $::memory_master in the design"
    }
    return $rows
}

proc memory_clock_table {scene corner title} {
    set rows [memory_clock_rows $scene $corner]
    set side [dict get $::memory_clock_sides $corner]
    set width [tcl::mathfunc::max 6 {*}[lmap row $rows {string length [lindex $row 0]}]]
    set lines [list "$title, $corner corner, [expr {$side eq "max" ? "late" : "early"}] arrivals, ps"]
    lappend lines [format "%-${width}s %7s %7s %7s %7s %7s %7s %11s %11s %7s %9s %9s %10s %7s %8s  %s" \
        memory clock in_min in_max in_hold out_min out_max clk-in_hold clk-out_min hold_in setup_out \
        gate_slew gate_delay regs_in regs_out hold_launch]
    foreach row $rows {
        lappend lines [format "%-${width}s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %11.1f %11.1f %7.1f %9.1f %9.1f %10.1f %7d %8d  %s" \
            {*}$row]
    }
    return [join $lines \n]
}

# design
if {[[ord::get_db] getChip] eq "NULL"} {
    set stage $::env(STAGE)
    set corner $::env(CORNER_NAME)
    set stage_number [string index $stage 0]
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_db $::env(RESULTS_DIR)/$stage.odb
    source $::env(LAYER_PARASITICS_FILE)

    # parasitics
    if {$stage_number >= 5 && $stage ne "5_1_grt"} {
        set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
        if {![file exists $spef]} {
            memory_clock_fail "no extracted parasitics $spef"
        }
        read_spef $spef
    } elseif {$stage eq "5_1_grt"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    if {$stage_number >= 4} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC_FILE)
    if {$stage_number >= 4} {
        set_propagated_clock [all_clocks]
    }

    # The flow repairs hold into the memories with more room than the constraints give them.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::memory_master} continue
        foreach term [$inst getITerms] {
            set pin [sta::db_to_sta_pin $term]
            if {[$term isInputSignal] && [get_property $pin is_register_clock]} {
                set_clock_uncertainty -hold $::env(BANK_HOLD_UNCERTAINTY) $pin
            }
        }
    }

    set table [memory_clock_table [[lindex [sta::scenes] 0] name] $corner "memory clocks of $stage"]
    puts $table
    set output [open $::env(MEMORY_CLOCK_REPORT) w]
    puts $output $table
    close $output
} else {
    foreach scene [sta::scenes] {
        puts [memory_clock_table [$scene name] [$scene name] "memory clocks after the clock tree"]
    }
}
