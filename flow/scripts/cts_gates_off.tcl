# memory clock gates
# Each memory's clock pin hangs on a clock gate of its own. The tree builder skips the one-sink net behind a
# gate and would clock the gate as one more sink, so the memory would land a gate's delay behind the
# registers that feed it and read its output. The gates' clock pins leave the clock net here, and
# cts_repair.tcl hangs each on the register tree once it is built, ahead of the leaf buffers. A memory whose
# clock pin is not driven by a clock gate stops the step.
set block [ord::get_db_block]
set ::detached_clock_pins {}
set ::memory_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} continue
        if {![get_property [sta::db_to_sta_pin $term] is_register_clock]} continue
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} {
            utl::error FLW 935 "[$inst getName]/[[$term getMTerm] getName] is not alone behind a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend ::detached_clock_pins [list [$gate getName] CLK [[$gate_clock getNet] getName]]
        lappend ::memory_gates [list [$inst getName] [[$term getMTerm] getName] [$gate getName]]
        $gate_clock disconnect
    }
}
utl::info FLW 936 "[llength $::memory_gates] memory clock gates taken off the clock net"
