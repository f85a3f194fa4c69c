# gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk sets them)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# wire estimate from the project's layer values
flow_source $::env(SYNTH_RC)

# registers stay as written, so the register check on RTL can pair them, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $::env(SYNTH_STAGES) {*}$::env(SYNTH_OPTIONS)

write_netlist $::env(SYNTH_NETLIST)
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
report_wns > $::env(SYNTH_REPORTS)/synth_wns.txt
report_tns >> $::env(SYNTH_REPORTS)/synth_wns.txt
