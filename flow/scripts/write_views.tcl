# one corner a session
# With several corners loaded, every view takes the slow clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
file mkdir $::env(VIEW_DIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/${name}_$corner.spef
read_spef $::env(VIEW_DIR)/${name}_$corner.spef

# The constraints carry no set_driving_cell, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# mean register arrival
# The model's clock tree paths give only the earliest and the latest register, while port budgets count from
# the mean arrival of the registers. The top's clock step sets each partition's clock pin by this mean, which
# is written for clock pin slews up to 80 ps.
set arrival_file [open $::env(VIEW_DIR)/${name}_${corner}_arrival.txt w]
foreach slew {0 5 10 20 40 80} {
    set_input_transition $slew [get_ports clk]
    puts $arrival_file [format "%s clk %g %.2f" $name $slew [mean_clock_arrival clk]]
}
close $arrival_file

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
utl::info FLW 940 "$corner view of $name in $::env(VIEW_DIR)"
