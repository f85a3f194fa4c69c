# timing at a stage, one corner a session
set stage $::env(STAGE)
set corner $::env(CORNER_NAME)
set stage_number [string index $stage 0]

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics
# Placement and the tree are estimated from placement, global routing from its guides, and a routed
# design is extracted.
if {$stage_number >= 5 && $stage ne "5_1_grt"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
    read_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# the port budgets count from the mean clock arrival once the tree is built
if {$stage_number >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
}

# summary
# Spare cells are counted apart from the function's cells.
set block [ord::get_db_block]
set cells 0
set spares 0
set slvt 0
set lvt 0
set scan 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match "spare_*" [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {[string match "*_SL" $name]} { incr slvt }
    if {[string match "*_L" $name]} { incr lvt }
    if {[string match "SDFH*" $name]} { incr scan }
    if {[string match "ICG*" $name]} { incr gates }
}
puts "stage $stage"
puts "corner $corner"
puts "cells $cells"
puts "spare_cells $spares"
puts "scan_flops $scan"
puts "clock_gates $gates"
puts "hold_buffers [llength [get_cells -quiet -regexp {hold[0-9]+}]]"
puts [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts [format "lvt_share %.3f" [expr {double($lvt) / $cells}]]
report_design_area
check_setup -verbose
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_failures 0
set hold_total 0.0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
    incr hold_failures
    set hold_total [expr {$hold_total + [get_property $path slack]}]
}
puts [format "hold_tns %.1f" $hold_total]
puts "hold_failing_endpoints $hold_failures"
if {$stage_number >= 4} {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
}

# worst paths
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3 -digits 1
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
