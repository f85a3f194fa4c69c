# Times the top with its partitions in place, from both levels' final netlists and parasitics,
# in one mode and corner a session.
# Environment: FLAT_NAME (the grade's sign-off name), FLAT_MODE, FLAT_CORNER, FLAT_SDC, FLAT_LEFS, FLAT_LIBS,
# FLAT_NETLISTS (partition first), FLAT_TOP_SPEF, FLAT_PARTITION_SPEF, FLAT_DIR.
# Writes FLAT_DIR/summary_MODE_CORNER.txt, whose lines end in MET or VIOLATED, and exits 1 on anything
# that keeps the timing from running.

set name $::env(FLAT_NAME)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set summary_file $::env(FLAT_DIR)/summary_${mode}_$corner.txt
file delete $summary_file
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
  if { ![file exists $file] } {
    puts "FAIL flat timing $mode $corner: $file is missing"
    exit 1
  }
}

# design
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier fdeq_slice

set partitions {u_sf_xx u_sf_xy u_sf_yx u_sf_yy}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# constraints as sign-off reads them, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

# figures
proc worst_of { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set boundary [get_pins -of_objects [get_cells $partitions]]
set lines {}
foreach kind {max min} check {setup hold} {
  set worst [expr { [sta::worst_slack_cmd $kind] * 1e12 }]
  set across [worst_of [find_timing_paths -path_delay $kind -through $boundary -group_path_count 1000 -endpoint_path_count 1]]
  set failing [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
  set status [expr { $worst >= 0 ? "MET" : "VIOLATED" }]
  lappend lines [format "%-15s %-5s %-4s %-5s worst %8.1f ps, across the partition pins %8.1f ps, tns %9.1f ps, %d failing endpoints  %s" \
                   $name $mode $corner $check $worst $across $total [llength $failing] $status]
}

# paths
set report $::env(FLAT_DIR)/paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

set channel [open $summary_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
