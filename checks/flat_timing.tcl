# Times the top with its partitions in place, from both levels' final netlists and parasitics,
# in one mode and corner a session.
# Environment: FLAT_NAME (the grade's sign-off name), FLAT_MODE, FLAT_CORNER, FLAT_SDC, FLAT_LEFS, FLAT_LIBS,
# FLAT_NETLISTS (partition first), FLAT_TOP_SPEF, FLAT_PARTITION_SPEF, FLAT_DIR, and for func FLAT_PARTITION_SDC
# (the partition's constraints of the grade) and FLAT_ERROR_HOLD (the least hold at the error input registers at
# the fast corner). FLAT_HOLD is the least hold of every hold line, in both modes and at both corners.
# FLAT_FAULT_HOLD_UNCERTAINTY, when set, replaces every clock's hold uncertainty (ps), to see the hold bar fail.
# Writes FLAT_DIR/summary_MODE_CORNER.txt, whose lines end in MET or VIOLATED, and in func the worst paths by
# class (classes_func_CORNER.txt) and at the slow corner the boundary crossings (boundary_func_slow.txt). It
# exits 1 on anything that keeps the timing or a report from being made.

set name $::env(FLAT_NAME)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set summary_file $::env(FLAT_DIR)/summary_${mode}_$corner.txt
foreach file [glob -nocomplain $::env(FLAT_DIR)/*_${mode}_$corner.txt] {
  file delete $file
}
proc stop { message } {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

if { ![info exists ::env(FLAT_HOLD)] || ![string is double -strict $::env(FLAT_HOLD)] } {
  stop "FLAT_HOLD is not set to a number"
}
set hold_bar $::env(FLAT_HOLD)

set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
              $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)]
if { $mode eq "func" } {
  lappend inputs $::env(FLAT_PARTITION_SDC)
}
foreach file $inputs {
  if { ![file exists $file] } {
    stop "$file is missing"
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
if { [info exists ::env(FLAT_FAULT_HOLD_UNCERTAINTY)] } {
  puts "fault: hold uncertainty of every clock set to $::env(FLAT_FAULT_HOLD_UNCERTAINTY) ps"
  set_clock_uncertainty -hold $::env(FLAT_FAULT_HOLD_UNCERTAINTY) [all_clocks]
}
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
  # setup at 0 or more, hold at FLAT_HOLD or more
  set least [expr { $check eq "hold" ? $hold_bar : 0.0 }]
  set status [expr { $worst >= $least ? "MET" : "VIOLATED" }]
  lappend lines [format "%-15s %-5s %-4s %-5s worst %8.1f ps (at least %.1f), across the partition pins %8.1f ps, tns %9.1f ps, %d failing endpoints  %s" \
                   $name $mode $corner $check $worst $least $across $total [llength $failing] $status]
}

# clock arrival at a register, midway between early and late, as the port budgets count it
proc clock_arrival { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / [llength $values] }
}

if { $mode eq "func" } {
  # mean clock arrival of the registers of each level, memories left out
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } continue
    set level top
    regexp {^(u_sf_[a-z]+)/} [get_full_name $pin] -> level
    dict lappend arrivals $level [clock_arrival $pin]
  }
  foreach level [concat top $partitions] {
    if { ![dict exists $arrivals $level] } {
      stop "no register of $level is clocked by clk"
    }
    dict set mean_arrival $level [mean [dict get $arrivals $level]]
  }

  # error input registers: those that the err_in ports feed, with every path into them
  set error_pins [lmap path [find_timing_paths -from [get_ports err_in_*] -path_delay max -group_path_count 1000 \
                               -endpoint_path_count 1] { get_property $path endpoint }]
  if { ![llength $error_pins] } {
    stop "the err_in ports reach no register"
  }
  set error_clocks {}
  foreach pin $error_pins {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if { [get_property $clock_pin is_clock] } {
        lappend error_clocks [clock_arrival $clock_pin]
      }
    }
  }
  if { [llength $error_clocks] != [llength $error_pins] } {
    stop "an error input register has no clock pin or several"
  }
  set error_setup [worst_of [find_timing_paths -to $error_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
  set error_hold [worst_of [find_timing_paths -to $error_pins -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
  if { $error_setup eq "" || $error_hold eq "" } {
    stop "no timed path into the error input registers"
  }
  set hold_least [expr { $corner eq "fast" ? $::env(FLAT_ERROR_HOLD) : 0.0 }]
  set latest [tcl::mathfunc::max {*}$error_clocks]
  set status [expr { $error_hold >= $hold_least && $error_setup >= 0 ? "MET" : "VIOLATED" }]
  lappend lines [format "%-15s %-5s %-4s error registers (%d) hold %6.1f ps (at least %.1f), setup %6.1f ps, clock %.1f to %.1f ps, %+.1f ps from the top's mean %.1f ps  %s" \
                   $name $mode $corner [llength $error_pins] $error_hold $hold_least $error_setup \
                   [tcl::mathfunc::min {*}$error_clocks] $latest [expr { $latest - [dict get $mean_arrival top] }] \
                   [dict get $mean_arrival top] $status]

  # worst paths by class, setup at the slow corner and hold at the fast one
  source [file join [file dirname [info script]] .. flow scripts path_class_rules.tcl]
  set class_delay [expr { $corner eq "slow" ? "max" : "min" }]
  set class_paths 1000
  if { [catch { path_class_table flat $class_delay $class_paths } rows] } {
    stop $rows
  }
  path_class_write $::env(FLAT_DIR)/classes_${mode}_$corner.txt \
    "# $name flat, func, [expr { $class_delay eq "max" ? "setup" : "hold" }] at $corner, at most $class_paths paths a query and one an endpoint" \
    $rows
}

# boundary crossings, setup at the slow corner
# Each crossing is split at the partition pin. The net that crosses it counts to the top's side, since its wire is
# the channel's. The capture side is the setup time, the uncertainty and the capture clock's offset from the
# partition's mean arrival, and goes with the endpoint, so that with the slack the parts add up to the period.
if { $mode eq "func" && $corner eq "slow" } {
  set channel [open $::env(FLAT_PARTITION_SDC)]
  set partition_sdc [read $channel]
  close $channel
  if { ![regexp {set outside_share ([0-9.]+)} $partition_sdc -> share]
       || ![regexp {set_clock_uncertainty -setup ([0-9.]+)} $partition_sdc -> uncertainty] } {
    stop "no outside share or setup uncertainty in $::env(FLAT_PARTITION_SDC)"
  }
  set period [get_property [get_clocks clk] period]

  # the pins of each partition by bus, clock pins left out
  set buses [dict create]
  foreach pin $boundary {
    if { [llength [get_property $pin clocks]] } continue
    set bus [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
    dict lappend buses [list [get_property $pin direction] $bus] $pin
  }

  # the worst path through each bus
  set found [dict create input {} output {}]
  set quiet {}
  dict for {key pins} $buses {
    lassign $key direction bus
    set partition [lindex [split $bus /] 0]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if { ![llength $paths] } {
      lappend quiet $bus
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if { [get_full_name [get_property $path endpoint_clock]] ne "clk" } {
      stop "$start -> $end is not captured by clk"
    }
    set points [get_property $path points]
    set levels [lmap point $points {
      expr { [regexp {^(u_sf_[a-z]+)/} [get_full_name [get_property $point pin]] -> level] ? $level : "top" }
    }]
    set at -1
    for { set index 1 } { $index < [llength $points] } { incr index } {
      set before [lindex $levels [expr { $index - 1 }]]
      set after [lindex $levels $index]
      if { $direction eq "input" && $before eq "top" && $after eq $partition } {
        set at $index
        break
      }
      if { $direction eq "output" && $before eq $partition && $after eq "top" } {
        set at [expr { $index - 1 }]
        break
      }
    }
    if { $at < 0 } {
      stop "$start -> $end does not cross $bus"
    }

    # the pin itself, by the net of the top that meets it
    set outer [get_property [lindex $points [expr { $direction eq "input" ? $at - 1 : $at + 1 }]] pin]
    set outer_net [get_full_name [get_nets -of_objects $outer]]
    set pin ""
    foreach candidate $pins {
      if { [get_full_name [get_nets -of_objects $candidate]] eq $outer_net } {
        set pin [get_full_name $candidate]
      }
    }
    if { $pin eq "" } {
      stop "$start -> $end: the net $outer_net reaches no pin of $bus"
    }

    set at_pin [get_property [lindex $points $at] arrival]
    set at_end [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    set slack [get_property $path slack]
    if { abs($required - $at_end - $slack) > 0.05 } {
      stop "$start -> $end: arrival and required time do not give the slack"
    }
    set mean [dict get $mean_arrival $partition]
    set capture [expr { $period + $mean - $required }]
    if { $direction eq "input" } {
      set top_side [expr { $at_pin - $mean }]
      set partition_side [expr { $at_end - $at_pin }]
      set top_share [expr { $top_side / $period }]
      set partition_share [expr { ($partition_side + $capture) / $period }]
      set margin [expr { $mean + $share * $period - $at_pin }]
    } else {
      set partition_side [expr { $at_pin - $mean }]
      set top_side [expr { $at_end - $at_pin }]
      set top_share [expr { ($top_side + $capture) / $period }]
      set partition_share [expr { $partition_side / $period }]
      set margin [expr { $mean + (1 - $share) * $period - $uncertainty - $at_pin }]
    }
    dict lappend found $direction [list $slack [format "%-6s %-24s %+8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f %+8.1f %5s  %s -> %s" \
      $direction $pin $slack $at_pin [expr { $at_pin - $mean }] $top_side $partition_side $capture \
      [expr { 100 * $top_share }] [expr { 100 * $partition_share }] $margin \
      "[llength $paths][expr { [llength $paths] >= 1000 ? {+} : {} }]" $start $end]]
  }
  set rows {}
  foreach direction {input output} {
    if { ![llength [dict get $found $direction]] } {
      stop "no path through a partition $direction"
    }
    foreach row [lrange [lsort -real -index 0 [dict get $found $direction]] 0 19] {
      lappend rows [lindex $row 1]
    }
    lappend rows ""
  }

  set channel [open $::env(FLAT_DIR)/boundary_${mode}_$corner.txt w]
  puts $channel "# $name flat, func, setup at $corner, period [format %.1f $period] ps, outside share [format %.0f [expr { 100 * $share }]]%, the 20 worst pins or buses each way"
  puts $channel "# mean register clock arrival, ps: [join [lmap level [concat top $partitions] { format "%s %.1f" $level [dict get $mean_arrival $level] }] {, }]"
  puts $channel "# a row is the worst path through one partition pin or bus; margin is the pin's arrival inside the partition's budget"
  puts $channel "# no path in this mode through: [expr { [llength $quiet] ? [join $quiet {, }] : {none} }]"
  puts $channel [format "%-6s %-24s %8s %8s %8s %8s %8s %8s %6s %6s %8s %5s  %s" way pin slack pin_at from_mean \
                   top partition capture top% part% margin paths "start -> end"]
  puts $channel [join $rows "\n"]
  close $channel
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
