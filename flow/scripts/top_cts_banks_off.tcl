# history bank clocks
# The tree builder would give the banks a macro tree of their own, clocked well ahead of the registers
# that feed them, so their clock pins leave the clock net here, and cts_repair.tcl hangs them on the
# register tree once it is built. The partitions stay on the net: the tree balances their clock pins
# against the insertion delay that their timing views give.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || ![$term isInputSignal] } {
      continue
    }
    if { ![get_property [sta::db_to_sta_pin $term] is_register_clock] } {
      continue
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}
utl::info FLW 960 "[llength $::detached_clock_pins] history bank clock pins taken off the clock net"
