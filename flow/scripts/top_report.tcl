source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set block [ord::get_db_block]
set units [expr { double([$block getDefUnits]) }]
set report [open $::env(TOP_REPORT) w]

proc box_um { inst } {
  global units
  set box [$inst getBBox]
  return [list [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] \
            [expr { [$box xMax] / $units }] [expr { [$box yMax] / $units }]]
}

proc center_um { inst } {
  lassign [box_um $inst] x1 y1 x2 y2
  return [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
}

# outline
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um" [expr { [$die dx] / $units }] [expr { [$die dy] / $units }]]
foreach name {u_sf_xx u_sf_xy u_sf_yx u_sf_yy} {
  set inst [$block findInst $name]
  puts $report [format "%s %s at %.3f %.3f %.3f %.3f" $name [$inst getOrient] {*}[box_um $inst]]
}
lassign [box_um [$block findInst u_sf_xx]] - north_bottom north_west_right -
lassign [box_um [$block findInst u_sf_xy]] north_east_left - - -
lassign [box_um [$block findInst u_sf_yx]] - - south_west_right south_top
lassign [box_um [$block findInst u_sf_yy]] south_east_left - - -
puts $report [format "north channel %.3f um, south channel %.3f um, spine %.3f um" \
  [expr { $north_east_left - $north_west_right }] [expr { $south_east_left - $south_west_right }] \
  [expr { $north_bottom - $south_top }]]

set hub_x [expr { ($north_west_right + $north_east_left) / 2 }]
set hub_y [expr { ($north_bottom + $south_top) / 2 }]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    puts $report [format "%s %s at %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] {*}[box_um $inst]]
  }
}

# pins by edge
set edges {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
      set side [expr { $x < 1 ? "west" : $x > [$die dx] / $units - 1 ? "east" : $y < 1 ? "south" : "north" }]
      dict lappend edges $side [list [$bterm getName] $x $y]
    }
  }
}
foreach side [lsort [dict keys $edges]] {
  set pins [dict get $edges $side]
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  puts $report [format "%s pins: %d, x %.3f to %.3f, y %.3f to %.3f" $side [llength $pins] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# the top's own cells, with the spares apart
set counts {register 0 logic 0 tap 0 spare 0}
set areas {register 0.0 logic 0.0 tap 0.0 spare 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    set kind spare
  } elseif { [string match TAPCELL* [$master getName]] } {
    set kind tap
  } else {
    set kind [expr { [$master isSequential] ? "register" : "logic" }]
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [$master getWidth] * [$master getHeight] / $units / $units }]
}
foreach kind {register logic tap spare} {
  puts $report [format "%-8s cells %6d, %8.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set own [expr { [dict get $counts register] + [dict get $counts logic] + [dict get $counts tap] }]
puts $report [format "own cells: %d, of them %d without taps" $own [expr { $own - [dict get $counts tap] }]]
set logic_cells [expr { $own - [dict get $counts tap] }]
foreach flavour {R L SL} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match *_ASAP7_75t_$flavour $name] && ![string match TAPCELL* $name] && ![string match spare_* [$inst getName]] } {
      incr count
    }
  }
  puts $report [format "%-4s share %.3f of the cells without taps" ${flavour}VT [expr { double($count) / $logic_cells }]]
}

# edge fences and hub registers
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  puts $report [format "fence %s: %d cells in %.3f %.3f %.3f %.3f" [$group getName] [llength [$group getInsts]] \
    [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] [expr { [$box xMax] / $units }] [expr { [$box yMax] / $units }]]
}

if { [string match 3_* $::env(STAGE)] } {
  set partitions [get_cells u_sf_*]
  set hub_registers [concat \
    [get_fanin -to [get_pins -of_objects $partitions -filter "direction == input"] -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $partitions -filter "direction == output"] -endpoints_only -only_cells]]
  # the hub reaches from the inner west bank to the inner east bank
  set hub_left 0
  set hub_right [expr { [$die dx] / $units }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
      lassign [box_um $inst] x1 - x2 -
      if { $x2 < $hub_x } {
        set hub_left [expr { max($hub_left, $x2) }]
      } else {
        set hub_right [expr { min($hub_right, $x1) }]
      }
    }
  }
  set distances {}
  set inside 0
  foreach cell $hub_registers {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
      continue
    }
    lassign [center_um $inst] x y
    lappend distances [expr { abs($x - $hub_x) + abs($y - $hub_y) }]
    if { $x > $hub_left && $x < $hub_right } {
      incr inside
    }
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  if { $count > 0 } {
    puts $report [format "hub registers: %d, %d between the inner banks (x %.1f to %.1f um)" $count $inside $hub_left $hub_right]
    puts $report [format "  distance to the inner corners: median %.1f um, 90%% %.1f um, most %.1f um" \
      [lindex $distances [expr { $count / 2 }]] [lindex $distances [expr { int(0.9 * $count) }]] [lindex $distances end]]
  }

  estimate_parasitics -placement
  puts $report [format "setup, worst of the corners: worst slack %.1f ps, tns %.1f ps" \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
}
close $report

if { [string match 3_* $::env(STAGE)] } {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout}
}
puts [exec cat $::env(TOP_REPORT)]
