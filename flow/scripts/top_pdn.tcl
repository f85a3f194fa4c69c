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
# M7 has half the M6 pitch, and its offset puts a strap of each net within 0.81 um of the middle of
# every partition pin, where the static IR analysis lumps the partition's current. M8 and M9 straps
# are as wide and as close as the rule deck allows, since the bumps stand 40 um apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.43
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants, which the
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps, which the M7 straps above join.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fdeq_subfilter
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.08}

# history banks
# The banks' M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
