# timing model of one corner from the hand-off parasitics, as write_views.tcl writes the partition's
set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# The constraints carry no set_driving_cell, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${name}_$corner $::env(HANDOFF_LEVEL_DIR)/${name}_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEVEL_DIR)/$name.lef
}
