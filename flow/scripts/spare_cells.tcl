# spare cell groups
# Every group holds the same 13 RVT cells, named spare_gNN_KIND_N. The group's TIELO drives every
# input but the flops' clock pins, and every other output is left open, so no spare ever switches.
set ::spare_kinds {
  sdfh SDFHx1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}

# free sites
# Each row keeps the runs of sites that no placed cell, macro with its halo, fence or placement
# blockage covers. Rows are found by their level, counted in row heights from the core's bottom.
proc spare_free_sites { block halo_x halo_y } {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::spare_rows {}
  set ::spare_levels {}
  set ::spare_row_height $row_height
  set ::spare_core_bottom [$core yMin]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set site_width [$row getSpacing]
    dict set ::spare_rows $index [list $x $y $site_width [$row getOrient] [list [list 0 [$row getSiteCount]]]]
    dict lappend ::spare_levels [expr { ($y - [$core yMin]) / $row_height }] $index
    incr index
  }

  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      spare_block_out [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
        [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]
    } else {
      spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      spare_block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc spare_block_out { x1 y1 x2 y2 } {
  set first [expr { int(floor(($y1 - $::spare_core_bottom) / double($::spare_row_height))) }]
  set last [expr { int(ceil(($y2 - $::spare_core_bottom) / double($::spare_row_height))) - 1 }]
  for { set level $first } { $level <= $last } { incr level } {
    if { ![dict exists $::spare_levels $level] } {
      continue
    }
    foreach index [dict get $::spare_levels $level] {
      lassign [dict get $::spare_rows $index] x y site_width orient runs
      set from [expr { int(floor(($x1 - $x) / double($site_width))) }]
      set to [expr { int(ceil(($x2 - $x) / double($site_width))) }]
      set kept {}
      foreach run $runs {
        lassign $run start end
        if { $to <= $start || $from >= $end } {
          lappend kept $run
          continue
        }
        if { $from > $start } {
          lappend kept [list $start $from]
        }
        if { $to < $end } {
          lappend kept [list $to $end]
        }
      }
      dict set ::spare_rows $index [list $x $y $site_width $orient $kept]
    }
  }
}

# The cell goes to the free run whose nearest position to the target is closest, within 15 um
# above or below it, and the sites it takes are no longer free.
proc spare_place { inst target_x target_y } {
  set master [$inst getMaster]
  set reach [expr { int(15.0 * [[ord::get_db_block] getDefUnits] / $::spare_row_height) }]
  set target_level [expr { int(($target_y - $::spare_core_bottom) / $::spare_row_height) }]
  set best {}
  for { set level [expr { $target_level - $reach }] } { $level <= $target_level + $reach } { incr level } {
    if { ![dict exists $::spare_levels $level] } {
      continue
    }
    foreach index [dict get $::spare_levels $level] {
      lassign [dict get $::spare_rows $index] x y site_width orient runs
      set sites [expr { int(ceil([$master getWidth] / double($site_width))) }]
      set middle_y [expr { $y + $::spare_row_height / 2.0 }]
      foreach run $runs {
        lassign $run start end
        if { $end - $start < $sites } {
          continue
        }
        set site [expr { round(($target_x - $x) / double($site_width) - $sites / 2.0) }]
        set site [expr { min(max($site, $start), $end - $sites) }]
        set distance [expr { abs($x + ($site + $sites / 2.0) * $site_width - $target_x) + abs($middle_y - $target_y) }]
        if { $best eq {} || $distance < [lindex $best 0] } {
          set best [list $distance $index $site $sites]
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 970 "no free sites for [$inst getName] within 15 um of the target"
  }

  lassign $best - index site sites
  lassign [dict get $::spare_rows $index] x y site_width orient runs
  $inst setOrient $orient
  $inst setLocation [expr { $x + $site * $site_width }] $y
  $inst setPlacementStatus FIRM
  set kept {}
  foreach run $runs {
    lassign $run start end
    if { $site < $start || $site >= $end } {
      lappend kept $run
      continue
    }
    if { $site > $start } {
      lappend kept [list $start $site]
    }
    if { $site + $sites < $end } {
      lappend kept [list [expr { $site + $sites }] $end]
    }
  }
  dict set ::spare_rows $index [list $x $y $site_width $orient $kept]
}

# one group around a target point, in database units, with its flops on the given clock net
# The widest cells are placed first, so that the narrow ones fill in around them.
proc spare_group { block number target_x target_y clock } {
  set db [$block getDb]
  set prefix [format "spare_g%02d" $number]
  set cells {}
  foreach { kind master_name count } $::spare_kinds {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 971 "no master $master_name for the spare cells"
    }
    for { set copy 1 } { $copy <= $count } { incr copy } {
      lappend cells [list [$master getWidth] ${prefix}_${kind}_$copy $master]
    }
  }

  set tie [odb::dbNet_create $block ${prefix}_tie]
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    lassign $cell - name master
    set inst [odb::dbInst_create $block $master $name]
    spare_place $inst $target_x $target_y
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [string match SDFH* [$master getName]] && [$mterm getName] eq "CLK" } {
        $term connect $clock
      } elseif { [$mterm getIoType] eq "INPUT" || [string match TIELO* [$master getName]] } {
        $term connect $tie
      }
    }
  }
  utl::info FLW 972 [format "%s: 13 cells at %.2f %.2f um, flops on %s" $prefix \
    [expr { $target_x / double([$block getDefUnits]) }] [expr { $target_y / double([$block getDefUnits]) }] [$clock getName]]
}

# Repair, sizing, buffering, placement and fill then leave the spares and their tie nets alone. The
# mark is kept in the database. The clock tree still takes the spare flops' clock pins as sinks, which
# cts_repair.tcl verifies.
proc spare_protect {} {
  set_dont_touch [get_cells spare_g*]
  set_dont_touch [get_nets spare_g*_tie]
}
