# One corner a session: with several corners loaded, the fast model takes the slow clock-to-output
# and would hide hold misses at the top. The constraints carry no set_driving_cell, which the
# model would otherwise count into every arc.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# the port budgets count from the mean clock arrival once the tree is built
set stage [string range [file tail $::env(ABSTRACT_ODB)] 0 0]
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

# parasitics
# A routed partition has its own extraction. Before routing the estimate from placement serves,
# and a partition without a tree has ideal clocks, so the model then lacks its insertion delay.
if { $stage >= 5 } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)/$::env(ABSTRACT_CORNER)
write_timing_model -library_name fdeq_subfilter_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(ABSTRACT_CORNER)/fdeq_subfilter.lib
if { $::env(ABSTRACT_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/fdeq_subfilter.lef
}
utl::info FLW 941 "$::env(ABSTRACT_CORNER) view of fdeq_subfilter from [file tail $::env(ABSTRACT_ODB)]"
