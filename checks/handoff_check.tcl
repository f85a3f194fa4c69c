# one level, grade, mode and corner of the hand-off, read as integration reads it
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "$::env(CHECK_NAME) $mode $corner"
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

# a command's output, with the command run in the caller's scope
proc capture {name body} {
    upvar 1 $name text
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -code error $result
    }
}

# STA warnings in a command's output
proc warnings {text} {
    lsearch -all -inline -regexp [split $text \n] {WARNING STA-}
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $file]} {
        stop files "cannot read $file"
    }
}

# netlist against the LEF and Liberty views
capture link_messages {
    set link_failed [catch {
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        read_verilog $::env(CHECK_NETLIST)
        link_design $level
    } message]
}
set link_faults [lsearch -all -inline -regexp [split $link_messages \n] {ERROR|STA-0198}]
if {$link_failed || [llength $link_faults]} {
    stop link [join [concat $message [lrange $link_faults 0 2]] {; }]
}
set cells [get_cells *]
set missing {}
foreach master [lsort -unique [lmap cell $cells { get_property $cell ref_name }]] {
    if {![llength [get_lib_cells -quiet */$master]] || [[ord::get_db] findMaster $master] eq "NULL"} {
        lappend missing $master
    }
}
if {$mode eq "func"} {
    verdict [expr {![llength $missing]}] link \
        [string trim "[llength $cells] cells, [llength $missing] without a Liberty and a LEF view [lrange $missing 0 4]"]
}

# parasitics
# A port net without a load has nothing to annotate, and the extractor writes no section for it.
capture spef_messages { read_spef $::env(CHECK_SPEF) }
capture annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> drivers partial]} {
    stop parasitics "cannot read report_parasitic_annotation"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} continue
    # a port's net has the port's name in these netlists
    if {[llength [get_ports -quiet $driver]]} {
        set net [get_nets $driver]
    } else {
        set net [get_nets -of_objects [get_pins $driver]]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                   [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend unannotated $driver
    } else {
        incr unloaded
    }
}
if {$mode eq "func"} {
    set spef_warnings [warnings $spef_messages]
    verdict [expr {![llength $unannotated] && !$partial && ![llength $spef_warnings]}] parasitics \
        [string trim "[llength $unannotated] nets unannotated, $partial in part, $unloaded port nets without a load,\
            [llength $spef_warnings] warnings [join [concat [lrange $unannotated 0 4] [lrange $spef_warnings 0 2]] {; }]"]
}

# constraints
capture sdc_messages { read_sdc $::env(CHECK_SDC) }
set sdc_warnings [warnings $sdc_messages]
verdict [expr {![llength $sdc_warnings]}] constraints \
    [string trim "[llength $sdc_warnings] warnings while reading [file tail $::env(CHECK_SDC)] [join [lrange $sdc_warnings 0 2] {; }]"]

# timing against sign-off, which times the same checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$::env(CHECK_SETUP_NS) eq "" || $::env(CHECK_HOLD_NS) eq ""} {
    verdict 0 timing [format "setup %.3f ps, hold %.3f ps, and no sign-off figure to compare" $setup $hold]
} else {
    set signoff_setup [expr {$::env(CHECK_SETUP_NS) * 1e3}]
    set signoff_hold [expr {$::env(CHECK_HOLD_NS) * 1e3}]
    verdict [expr {abs($setup - $signoff_setup) <= 1.0 && abs($hold - $signoff_hold) <= 1.0}] timing \
        [format "setup %.3f ps against sign-off's %.3f, hold %.3f ps against %.3f (limit 1 ps)" \
             $setup $signoff_setup $hold $signoff_hold]
}

# boundary constraints for the timing model
# A model has no clock pin inside, so each reference pin becomes its clock arrival, late for input maxima
# and output minima, early for the others. Both the model and the layout are then timed with this file.
if {[info exists ::env(CHECK_BOUNDARY_SDC)]} {
    set channel [open $::env(CHECK_SDC)]
    set lines [split [read $channel] \n]
    close $channel
    set boundary {}
    foreach line $lines {
        if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
                 -> command direction delay options pin objects]} {
            set late [expr {[string match *-max* $options] == ($direction eq "input")}]
            set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            set line [format "%s %.6f %s %s" $command $delay $options $objects]
        }
        lappend boundary $line
    }
    set channel [open $::env(CHECK_BOUNDARY_SDC) w]
    puts $channel [join $boundary \n]
    close $channel
}
close $results
