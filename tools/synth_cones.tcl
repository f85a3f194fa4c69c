# gatesyn tools/synth_cones.tcl: the changed cones of an ECO, with the settings in the environment
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
flow_source $::env(SYNTH_RC)
set_design_rules -same_polarity

read_rtl -top eco_cones $::env(SYNTH_SOURCES)
link_design eco_cones

# the cones run between registers of the layout, timed at the layout's period
synthesize -period $::env(SYNTH_PERIOD)

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORTS)/cones_cells.txt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/cones_paths.txt
