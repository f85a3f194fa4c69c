set block [ord::get_db_block]
set units [expr { double([$block getDefUnits]) }]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / $units }]
set die_height [expr { [$die yMax] / $units }]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc snap { value grid direction } {
  set steps [expr { $value / $grid }]
  switch $direction {
    down { set steps [expr { floor($steps + 1e-6) }] }
    up { set steps [expr { ceil($steps - 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $steps * $grid }]
}

# partitions
# The outline comes from the partition's abstract: the die is two partitions wide plus the
# channel and two partitions high plus the spine.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_sf_* [$inst getName]] } {
    lappend partitions [$inst getName]
  }
}
if { [lsort $partitions] ne {u_sf_xx u_sf_xy u_sf_yx u_sf_yy} } {
  utl::error FLW 911 "expected the partitions u_sf_xx, u_sf_xy, u_sf_yx and u_sf_yy, found: $partitions"
}
set partition_master [[$block findInst u_sf_xx] getMaster]
set partition_width [expr { [$partition_master getWidth] / $units }]
set partition_height [expr { [$partition_master getHeight] / $units }]
set channel_width [expr { $die_width - 2 * $partition_width }]
set spine_height [expr { $die_height - 2 * $partition_height }]
set spine_bottom $partition_height
set spine_top [expr { $partition_height + $spine_height }]
set channel_left $partition_width
set channel_right [expr { $partition_width + $channel_width }]
utl::info FLW 912 [format "partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $partition_width $partition_height $channel_width $spine_height]

# The inner corners meet at the hub, and every partition's pin edge faces the spine. The
# partitions stand flush with the die, beyond the core's edge row, which place_macro refuses, so
# they are placed in the database.
foreach {name orientation x y} [list u_sf_xx R0 0 $spine_top u_sf_xy MY $channel_right $spine_top \
                                  u_sf_yx MX 0 0 u_sf_yy R180 $channel_right 0] {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $units) }] [expr { round($y * $units) }]
  $inst setPlacementStatus FIRM
}

# span of the partition pins along the spine-facing edge, in the partition's own frame
set pin_left $partition_width
set pin_right 0
foreach mterm [$partition_master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_left [expr { min($pin_left, [$box xMin] / $units) }]
      set pin_right [expr { max($pin_right, [$box xMax] / $units) }]
    }
  }
}
utl::info FLW 913 [format "partition pins from %.3f to %.3f um of %.3f" $pin_left $pin_right $partition_width]

# history banks
# Two banks stand upright on each side of the hub, pins toward it, the inner one ending where the
# span of the partition pins begins, so the hub's wiring to the partitions passes over standard
# cells only.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" && [string match *u_hist* [$inst getName]] } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] != 4 } {
  utl::error FLW 914 "expected four history banks, found: $banks"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr { [$bank_master getWidth] / $units }]
set bank_height [expr { [$bank_master getHeight] / $units }]

# Bank corners sit on the M4 tracks vertically and where sites and M5 tracks meet horizontally.
set bank_y [snap [expr { $spine_bottom + ($spine_height - $bank_height) / 2 }] 0.048 nearest]
set inner_west [snap [expr { $pin_left - $bank_width }] 0.432 down]
set outer_west [snap [expr { $inner_west - $::env(BANK_GAP) - $bank_width }] 0.432 down]
set inner_east [snap [expr { $die_width - $pin_left }] 0.432 up]
set outer_east [snap [expr { $inner_east + $bank_width + $::env(BANK_GAP) }] 0.432 up]
if { $outer_west < $::env(EDGE_REGISTER_DEPTH) + $halo_x } {
  utl::error FLW 915 "the west banks leave no room for the ingress registers"
}

lassign $banks outer_west_bank inner_west_bank inner_east_bank outer_east_bank
place_macro -macro_name $outer_west_bank -location [list $outer_west $bank_y] -orientation MY -exact
place_macro -macro_name $inner_west_bank -location [list $inner_west $bank_y] -orientation MY -exact
place_macro -macro_name $inner_east_bank -location [list $inner_east $bank_y] -orientation R0 -exact
place_macro -macro_name $outer_east_bank -location [list $outer_east $bank_y] -orientation R0 -exact

foreach name [concat $partitions $banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 916 [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }]]
}

# edge registers
# The first register of each input and the last of each output stand in a fence at their edge:
# spectrum in at the west end of the spine, spectrum out at the east end, the error at the north
# end of the north channel.
proc fence_registers { name cells x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x1 * $units) }] [expr { round($y1 * $units) }] \
    [expr { round($x2 * $units) }] [expr { round($y2 * $units) }]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst eq "NULL" || ![[$inst getMaster] isSequential] } {
      continue
    }
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($units * $units) }]
  }
  utl::info FLW 917 [format "%s: %d registers, %.1f%% of %.1f um2" $name $count \
    [expr { 100.0 * $area / (($x2 - $x1) * ($y2 - $y1)) }] [expr { ($x2 - $x1) * ($y2 - $y1) }]]
}

set depth $::env(EDGE_REGISTER_DEPTH)
set spine_rows_bottom [expr { $spine_bottom + $halo_y }]
set spine_rows_top [expr { $spine_top - $halo_y }]

set registers [get_fanout -from [get_ports {spec_in_*}] -endpoints_only -only_cells]
fence_registers west_ingress $registers 0 $spine_rows_bottom $depth $spine_rows_top

set registers [get_fanin -to [get_ports {spec_out_*}] -startpoints_only -only_cells]
fence_registers east_output $registers [expr { $die_width - $depth }] $spine_rows_bottom \
  $die_width $spine_rows_top

# The error registers stand ERROR_REGISTER_OFFSET below the north edge, so that the wire from each pin's
# buffer gives the error input the hold at FF that it may not get from hold buffers.
set offset $::env(ERROR_REGISTER_OFFSET)
set registers [get_fanout -from [get_ports {err_in_*}] -endpoints_only -only_cells]
fence_registers north_error $registers [expr { $channel_left + $halo_x }] [expr { $die_height - $offset - $depth }] \
  [expr { $channel_right - $halo_x }] [expr { $die_height - $offset }]
