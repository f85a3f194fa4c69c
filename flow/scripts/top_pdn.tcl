# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# In the spine and channels the grid is the partition's own: M1 and M2 rails, M5 and M6 straps.
# M7 straps then cross the whole die, partitions included, under an M8 and M9 mesh that the
# bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Sign-off draws a partition's current at the middle of each of its M6 supply pins, and all those
# middles lie on the partition's vertical centre line, so the current reaches the grid sideways
# through the narrow pins. M7 therefore puts a VDD and VSS pair, 0.072 um apart, astride the centre
# line of both partition columns, at a 40th of the distance between the columns, and a second pair
# flanks each centre line. M8 and M9 straps are as wide and as close as the rule deck allows, since
# the bumps stand 40 um apart.
set block [ord::get_db_block]
set units [$block getDefUnits]
set middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fdeq_subfilter" } {
    set box [$inst getBBox]
    lappend middles [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
lassign [lsort -integer -unique $middles] west_middle east_middle
set strap 0.544
set gap 0.072
set pitch [expr { ($east_middle - $west_middle) / 40.0 / $units }]
set offset [expr { fmod($west_middle / double($units) - ($strap + $gap) / 2, $pitch) }]
add_pdn_stripe -grid core -layer M7 -width $strap -spacing $gap -pitch $pitch -offset $offset -starts_with GROUND
# pdngen drops a strap of a second set that comes closer than about 0.15 um to the first set
set flank_gap 0.152
set flank_offset [expr { $west_middle / double($units) - $strap / 2 - $gap / 2 - $strap - $flank_gap }]
add_pdn_stripe -grid core -layer M7 -width $strap -spacing [expr { 2 * ($strap + $flank_gap) + $gap }] \
  -pitch [expr { ($east_middle - $west_middle) / double($units) }] -offset $flank_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants, which the
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.077}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps, which the M7 straps above join.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fdeq_subfilter
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.077}

# history banks
# The banks' M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
