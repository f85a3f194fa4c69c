# tap bank clocks
# The tree builder would put the banks on a macro tree of their own, clocked well ahead of the registers
# that feed them, so their clock pins leave the clock net here. cts_repair.tcl hangs them on the register
# tree once it is built.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} continue
        if {![get_property [sta::db_to_sta_pin $term] is_register_clock]} continue
        lappend ::detached_clock_pins [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
        $term disconnect
    }
}
utl::info FLW 930 "[llength $::detached_clock_pins] macro clock pins taken off the clock net"
