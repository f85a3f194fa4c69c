# Writes the supply feed points for the static IR analysis, from the M9 straps as built. Bumps of
# 16 um stand on a grid of FEED_PITCH centred on the die, VDD and VSS in a checkerboard, and each
# feeds the straps of its net under it at points 4 um apart.
set block [ord::get_db_block]
set units [expr { double([$block getDefUnits]) }]
set die [$block getDieArea]
set die_width [expr { [$die dx] / $units }]
set die_height [expr { [$die dy] / $units }]
set pitch $::env(FEED_PITCH)
set pad 16.0

# M9 straps of each net, as x ranges
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        dict lappend straps $net_name [list [expr { [$box xMin] / $units }] [expr { [$box xMax] / $units }] \
                                          [expr { [$box yMin] / $units }] [expr { [$box yMax] / $units }]]
      }
    }
  }
}

set columns [expr { int(floor(($die_width - $pad) / $pitch)) + 1 }]
set rows [expr { int(floor(($die_height - $pad) / $pitch)) + 1 }]
set first_x [expr { ($die_width - ($columns - 1) * $pitch) / 2 }]
set first_y [expr { ($die_height - ($rows - 1) * $pitch) / 2 }]

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set net_name [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    set bump_x [expr { $first_x + $column * $pitch }]
    set bump_y [expr { $first_y + $row * $pitch }]
    dict incr bumps $net_name
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 x2 y1 y2
      set x [expr { ($x1 + $x2) / 2 }]
      if { abs($x - $bump_x) > $pad / 2 } {
        continue
      }
      foreach offset {-6 -2 2 6} {
        set y [expr { $bump_y + $offset }]
        if { $y > $y1 && $y < $y2 } {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
}

set file_name $::env(RESULTS_DIR)/power_sources.toml
set channel [open $file_name w]
puts $channel "# feed points under the bumps, written by flow/scripts/top_feed_points.tcl"
foreach net_name {VDD VSS} {
  if { [llength [dict get $points $net_name]] == 0 } {
    utl::error FLW 931 "no M9 strap of $net_name lies under a bump"
  }
  puts $channel "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  utl::info FLW 932 [format "%s: %d bumps, %d feed points" $net_name [dict get $bumps $net_name] \
    [llength [dict get $points $net_name]]]
}
close $channel
