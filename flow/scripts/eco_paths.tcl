# worst paths through the ECO's new cells, one corner a session
set corner $::env(CORNER_NAME)

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set names {}
set list [open $::env(ECO_CELLS) r]
foreach line [split [read $list] "\n"] {
    if {[llength $line]} {
        lappend names [lindex $line 0]
    }
}
close $list
set pins [get_pins -of_objects [get_cells $names] -filter "direction == output"]
if {[llength $pins] == 0} {
    error "no output pin of the ECO's [llength $names] new cells"
}

set delay [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $delay -through $pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
