# worst slack at each interface of the top, timed from the layout or from the top's own timing model
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set label "$::env(CHECK_NAME) func $corner"
set results [open $::env(CHECK_RESULTS) a]

proc verdict {passed item text} {
    set line "[expr {$passed ? "PASS" : "FAIL"}] $item $::label: $text"
    puts $::results $line
    puts $line
}

proc stop {item text} {
    verdict 0 $item $text
    close $::results
    exit 1
}

# port groups as in the functional constraints
set groups {
    spectrum_in  -from {spec_in_valid spec_in_first spec_in_data*}
    spectrum_out -to {spec_out_valid spec_out_first spec_out_data*}
    error_in     -from {err_in_valid err_in_first err_in_data*}
    apb_in       -from {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    apb_out      -to {apb_prdata* apb_pready apb_pslverr}
}

set inputs [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_BOUNDARY_SDC)]
if {$design eq "layout"} {
    lappend inputs $::env(CHECK_SPEF)
} else {
    lappend inputs $::env(CHECK_LAYOUT_SLACKS)
}
foreach file $inputs {
    if {![file readable $file]} {
        stop $design "cannot read $file"
    }
}

# the model stands in a wrapper with the same ports
if {$design eq "model"} {
    set channel [open $::env(CHECK_NETLIST)]
    set text [read $channel]
    close $channel
    set ports {}
    set declarations {}
    foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
        lappend ports $name
        lappend declarations " $direction $range$name;"
    }
    set netlist $::env(CHECK_WORK)/fdeq_slice_wrapper.v
    set channel [open $netlist w]
    puts $channel "module fdeq_slice_wrapper ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel " fdeq_slice u_slice ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
    puts $channel "endmodule"
    close $channel
    set top fdeq_slice_wrapper
} else {
    set netlist $::env(CHECK_NETLIST)
    set top fdeq_slice
}

if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    if {$design eq "layout"} {
        read_spef $::env(CHECK_SPEF)
    }
    read_sdc $::env(CHECK_BOUNDARY_SDC)
    set_operating_conditions -analysis_type on_chip_variation
} message]} {
    stop $design $message
}

proc worst {direction ports kind} {
    set slacks [lmap path [find_timing_paths $direction [get_ports $ports] -path_delay $kind -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

set slacks {}
foreach {group direction ports} $groups {
    dict set slacks $group [list [worst $direction $ports max] [worst $direction $ports min]]
}

if {$design eq "layout"} {
    set channel [open $::env(CHECK_LAYOUT_SLACKS) w]
    puts $channel $slacks
    close $channel
    close $results
    exit 0
}

# model against layout, 2 ps at most
set channel [open $::env(CHECK_LAYOUT_SLACKS)]
set layout [read $channel]
close $channel
foreach {group direction ports} $groups {
    lassign [dict get $slacks $group] model_setup model_hold
    lassign [dict get $layout $group] layout_setup layout_hold
    if {"" in [list $model_setup $model_hold $layout_setup $layout_hold]} {
        verdict 0 model "$group has no path timed (model: setup '$model_setup', hold '$model_hold';\
            layout: setup '$layout_setup', hold '$layout_hold')"
        continue
    }
    verdict [expr {abs($model_setup - $layout_setup) <= 2.0 && abs($model_hold - $layout_hold) <= 2.0}] model \
        [format "%s setup %.2f ps in the model against %.2f in the layout, hold %.2f against %.2f (limit 2 ps)" \
             $group $model_setup $layout_setup $model_hold $layout_hold]
}
close $results
