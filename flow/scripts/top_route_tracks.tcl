# partition pin tracks
# A mirrored partition (MY, R180) keeps its pins on the top's tracks only where the die width is twice
# the track offset plus whole pitches. For M5 the outline keeps that, but no die width can keep M3 as
# well, so the pins of u_sf_xy and u_sf_yy on M3 lie half a pitch off the top's tracks. Each such layer
# gets a second set of tracks through those pins, at the same pitch.
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64" } {
    continue
  }
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set boxes [concat {*}[lmap mpin [[$term getMTerm] getMPins] { $mpin getGeometry }]]
    foreach box $boxes {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if { $grid eq "NULL" || [$layer getDirection] ne "VERTICAL" } {
        continue
      }
      set x [expr { ([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2 }]
      set on_track 0
      for { set index 0 } { $index < [$grid getNumGridPatternsX] } { incr index } {
        lassign [$grid getGridPatternX $index] origin count step
        if { ($x - $origin) % $step == 0 } {
          set on_track 1
        }
      }
      if { !$on_track } {
        lassign [$grid getGridPatternX 0] origin count step
        set offset [expr { $x % $step }]
        set units [$block getDefUnits]
        make_tracks [$layer getName] -x_offset [expr { $offset / double($units) }] -x_pitch [expr { $step / double($units) }]
        lappend added "[$layer getName] at [expr { $offset / double($units) }]"
      }
      break
    }
  }
}
utl::info FLW 961 "tracks added for partition pins: [expr { [llength $added] ? [join $added {, }] : {none} }]"

# partition clock pins
# A partition's clock pin lies in a gcell inside the partition, which only M7 reaches, between its
# straps, with four tracks. The tree's double spacing takes more than one there, so the nets that end
# on these pins keep the default rule.
set cleared {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64" } {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
  lappend cleared "[$inst getName] on [$net getName]"
}
utl::info FLW 962 "clock nets to partition pins at default spacing: [join $cleared {, }]"
