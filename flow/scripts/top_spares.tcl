source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $units) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $units) }]
spare_free_sites $block $halo_x $halo_y

# floorplan
# The spine and channels come from the partitions, the bank gaps and the hub from the history
# banks, and the ends of the spine and the north edge from the fences of the edge registers.
set spine_bottom [[[$block findInst u_sf_yx] getBBox] yMax]
set spine_top [[[$block findInst u_sf_xx] getBBox] yMin]
set channel_left [[[$block findInst u_sf_xx] getBBox] xMax]
set channel_right [[[$block findInst u_sf_xy] getBBox] xMin]
set channel_middle [expr { ($channel_left + $channel_right) / 2 }]
set rows_bottom [expr { $spine_bottom + $halo_y }]
set rows_top [expr { $spine_top - $halo_y }]
set centre_line [expr { ($spine_bottom + $spine_top) / 2 }]
set lower_quarter [expr { $rows_bottom + ($rows_top - $rows_bottom) / 4 }]
set upper_quarter [expr { $rows_top - ($rows_top - $rows_bottom) / 4 }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 974 "expected four history banks, found [llength $banks]"
}
lassign [lmap bank [lsort -integer -index 0 $banks] { lindex $bank 1 }] outer_west inner_west inner_east outer_east

set fences {}
foreach region [$block getRegions] {
  dict set fences [$region getName] [lindex [$region getBoundaries] 0]
}
foreach name {west_ingress east_output north_error} {
  if { ![dict exists $fences $name] } {
    utl::error FLW 975 "no fence $name for the spare cells"
  }
}
set west_fence [dict get $fences west_ingress]
set east_fence [dict get $fences east_output]
set north_fence [dict get $fences north_error]

# spare groups
# Two groups stand at each end of the spine and two in each bank gap, a quarter of the rows from
# either end. The hub has four on its centre line and three along each edge of the spine. Three more
# stand on the control side, where the fixes so far were made: at the middle of the hub and either
# side of the south channel's mouth, by u_ctrl. The north channel has one under the error fence, one
# halfway down and one between the fence and the error pins, and the south channel one near its pins and, on pclk, one by the APB registers
# two thirds of the way up.
set targets {}
set west_end [expr { ([$west_fence xMax] + [$outer_west xMin] - $halo_x) / 2 }]
set west_gap [expr { ([$outer_west xMax] + [$inner_west xMin]) / 2 }]
set east_gap [expr { ([$inner_east xMax] + [$outer_east xMin]) / 2 }]
set east_end [expr { ([$outer_east xMax] + $halo_x + [$east_fence xMin]) / 2 }]
foreach x [list $west_end $west_gap] {
  lappend targets $x $lower_quarter clk $x $upper_quarter clk
}

set hub_left [expr { [$inner_west xMax] + $halo_x }]
set hub_right [expr { [$inner_east xMin] - $halo_x }]
set hub_width [expr { $hub_right - $hub_left }]
foreach third {0 1 2 3} {
  lappend targets [expr { $hub_left + $third * $hub_width / 3 }] $centre_line clk
}
foreach sixth {1 3 5} {
  set x [expr { $hub_left + $sixth * $hub_width / 6 }]
  lappend targets $x $rows_bottom clk $x $rows_top clk
}
set channel_width [expr { $channel_right - $channel_left }]
lappend targets $channel_middle $centre_line clk
lappend targets [expr { $channel_left - $channel_width / 2 }] $rows_bottom clk
lappend targets [expr { $channel_right + $channel_width / 2 }] $rows_bottom clk

foreach x [list $east_gap $east_end] {
  lappend targets $x $lower_quarter clk $x $upper_quarter clk
}

set error_x [expr { ([$north_fence xMin] + [$north_fence xMax]) / 2 }]
lappend targets $error_x [$north_fence yMin] clk
lappend targets $channel_middle [expr { ($spine_top + [$north_fence yMin]) / 2 }] clk
lappend targets $channel_middle [expr { ([$north_fence yMax] + [$die yMax]) / 2 }] clk
lappend targets $channel_middle [expr { [$die yMin] + $spine_bottom / 6 }] clk
lappend targets $channel_middle [expr { [$die yMin] + 2 * $spine_bottom / 3 }] pclk

set number 1
foreach { x y clock } $targets {
  spare_group $block $number [expr { round($x) }] [expr { round($y) }] [[$block findBTerm $clock] getNet]
  incr number
}
spare_protect
