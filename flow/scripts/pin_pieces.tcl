# supply pins in pieces
# Each M6 supply pin is cut into pieces, one for each M5 strap of its net that joins it from below,
# with the cuts midway between those straps. The static IR analysis at the top draws the current
# at the middle of each pin shape, so the pieces put it where the partition's cells take it.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set middles {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        lappend middles [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set middles [lsort -integer -unique $middles]
  set cuts {}
  foreach left [lrange $middles 0 end-1] right [lrange $middles 1 end] {
    lappend cuts [expr { ($left + $right) / 2 }]
  }
  set pieces 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set edges [list $x1]
        foreach cut $cuts {
          if { $cut > $x1 && $cut < $x2 } {
            lappend edges $cut
          }
        }
        lappend edges $x2
        foreach start [lrange $edges 0 end-1] end [lrange $edges 1 end] {
          set piece [odb::dbBPin_create $bterm]
          odb::dbBox_create $piece $layer $start $y1 $end $y2
          $piece setPlacementStatus FIRM
          incr pieces
        }
      }
    }
  }
  utl::info FLW 919 "$net_name: $pieces supply pin pieces on M6"
}
