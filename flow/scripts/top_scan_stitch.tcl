# scan chains
# Chain 8 takes the top's clk flops and chain 9 its pclk flops, so no chain mixes clocks. Each runs
# from its scan_in pin to the nearest flop not yet taken, and SDFH has only QN, so every stage
# inverts. No chain ends on the first stage of a synchronizer, and no spare flop is on a chain.
set block [ord::get_db_block]

# flops of a clock, found by following its net through clock gates and buffers
proc clock_flops { block port } {
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$term getMTerm] getName] eq "CLK" } {
        if { ![string match spare_* [$inst getName]] } {
          lappend flops $inst
        }
      } elseif { [regexp {^(ICG|BUF|INV|CKINV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Scan pins are placed only after this step, in the south channel, so a chain starts where clk
# stands until they are.
proc pin_location { block bterm } {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    set pins [[$block findBTerm clk] getBPins]
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest_first { flops x y } {
  set ordered {}
  while { [llength $flops] } {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best_distance eq {} || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# the net that a port drives, past its port buffer
proc driven_net { block port } {
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { [$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# the sink that drives a port, its port buffer's input where there is one
proc port_sink { port } {
  set net [$port getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { [$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          return $input
        }
      }
    }
  }
  return $port
}

foreach {chain clock} {8 clk 9 pclk} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set members [nearest_first [clock_flops $block $clock] {*}[pin_location $block $scan_in]]
  while { [string match *sync_stage1_q* [[lindex $members end] getName]] } {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  set previous [driven_net $block $scan_in]
  foreach flop $members {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the scan output low. A tie that then drives nothing goes with its net.
  set sink [port_sink $scan_out]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads [lmap term [$old getITerms] { expr { [$term isInputSignal] ? $term : [continue] } }]
    if { [llength $loads] == 0 } {
      foreach term [$old getITerms] {
        if { [string match TIE* [[[$term getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$term getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 953 "scan chain $chain ($clock): [llength $members] flops"
}

# scan enable tree
source [file join [file dirname [info script]] top_scan_enable.tcl]
