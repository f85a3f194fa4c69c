# timing at a stage, at the slow corner alone
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set results $::env(RESULTS_DIR)
set library $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach lib [glob $library/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $library/fakeram_256x64.lib
read_db $results/$stage.odb
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
source $::env(PROJECT_ROOT)/flow/asap7_rc.tcl
estimate_parasitics -placement

# summary
set block [ord::get_db_block]
set cells 0
set slvt 0
set lvt 0
set scan 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match "TAPCELL*" $master]} continue
    incr cells
    if {[string match "*_SL" $master]} { incr slvt }
    if {[string match "*_L" $master]} { incr lvt }
    if {[string match "SDFH*" $master]} { incr scan }
    if {[string match "ICG*" $master]} { incr gates }
}
puts "stage $stage"
puts "cells $cells"
puts "scan_flops $scan"
puts "clock_gates $gates"
puts [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts [format "lvt_share %.3f" [expr {double($lvt) / $cells}]]
report_design_area
check_setup -verbose
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# worst paths
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3 -digits 1
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1
