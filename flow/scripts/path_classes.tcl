# the worst paths of one level alone at one stage and corner, by class
# The stage is timed as report_stage.tcl times it. With CLASS_LEFS and CLASS_SPEF it is read from its DEF with
# those parasitics instead, as sign-off reads it.
set stage $::env(STAGE)
set stage_number [string index $stage 0]
set report $::env(CLASS_REPORT)
file delete $report
set from_def [info exists ::env(CLASS_LEFS)]

set inputs [concat $::env(CORNER_LIBS) $::env(FLOW_SDC_FILE)]
if {$from_def} {
    lappend inputs {*}$::env(CLASS_LEFS) $::env(RESULTS_DIR)/$stage.def $::env(CLASS_SPEF)
} else {
    lappend inputs $::env(RESULTS_DIR)/$stage.odb
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL path classes: $file is missing"
        exit 1
    }
}

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {$from_def} {
    foreach lef $::env(CLASS_LEFS) {
        read_lef $lef
    }
    read_def $::env(RESULTS_DIR)/$stage.def
} else {
    read_db $::env(RESULTS_DIR)/$stage.odb
    source $::env(LAYER_PARASITICS_FILE)
}

# parasitics
if {$from_def} {
    read_spef $::env(CLASS_SPEF)
} elseif {$stage_number >= 5 && $stage ne "5_1_grt"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $report.spef
    read_spef $report.spef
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

# classes
source [file join [file dirname [info script]] path_class_rules.tcl]
set level $::env(CLASS_LEVEL)
set delay $::env(CLASS_DELAY)
set check [expr {$delay eq "max" ? "setup" : "hold"}]
if {[catch {path_class_table $level $delay $::env(CLASS_PATHS)} rows]} {
    puts "FAIL path classes: $rows"
    exit 1
}
path_class_write $report \
    "# $level alone, $stage, [file tail $::env(FLOW_SDC_FILE)], $check at $::env(CORNER_NAME), at most $::env(CLASS_PATHS) paths a query and one an endpoint" \
    $rows
set channel [open $report]
puts [read -nonewline $channel]
close $channel
