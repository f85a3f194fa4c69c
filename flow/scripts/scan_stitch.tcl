# scan chains
# The scan flops are split into SCAN_CHAINS groups side by side, and each group is chained from the flop
# nearest its scan_in pin to the nearest flop not yet taken, so that the scan wire on each QN net stays
# short. SDFH has only QN, so every stage inverts. The spare flops stay off the chains.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]

proc nearest_first {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance {}
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $flops $best] x y inst
        lappend ordered $inst
        set flops [lreplace $flops $best $best]
    }
    return $ordered
}

# a port buffer, where placement put one, stays at the head or tail of its chain
proc chain_head {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$port getName]_net"]
        $port connect $net
        return $net
    }
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach term [[[lindex $loads 0] getInst] getITerms] {
            if {[$term isOutputSignal]} {
                return [$term getNet]
            }
        }
    }
    return $net
}

proc chain_tail {block port net} {
    set old [$port getNet]
    set sink $port
    if {$old ne "NULL"} {
        foreach term [$old getITerms] {
            if {[$term isOutputSignal] && [string match "BUF*" [[[$term getInst] getMaster] getName]]} {
                foreach input [[$term getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set sink $input
                        set old [$input getNet]
                    }
                }
            }
        }
    }
    # the RTL ties scan_out low, so placement gave it no port buffer: the chain's end gets one of its own
    if {$sink eq $port} {
        set name [regsub -all {\W} [$port getName] ""]
        set buffer [odb::dbInst_create $block [[$block getDb] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
        set port_net [odb::dbNet_create $block ${name}_port]
        set box [[lindex [$port getBPins] 0] getBBox]
        set core [$block getCoreArea]
        $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] \
            [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
        $buffer setPlacementStatus PLACED
        $port disconnect
        $port connect $port_net
        [$buffer findITerm Y] connect $port_net
        set sink [$buffer findITerm A]
    }
    $sink disconnect
    $sink connect $net

    # the RTL ties scan_out low; a tie cell that now drives nothing goes with its net
    if {$old ne "NULL" && $old ne $net} {
        set loads 0
        foreach term [$old getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach term [$old getITerms] {
                if {[string match "TIE*" [[[$term getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

set chains $::env(SCAN_CHAINS)
set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set die [$block getDieArea]
    lassign [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]] start_x start_y
    foreach pin [$scan_in getBPins] {
        lassign [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]] start_x start_y
    }
    set group [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set members [nearest_first $group $start_x $start_y]
    set previous [chain_head $block $scan_in]
    foreach flop $members {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    chain_tail $block [$block findBTerm "scan_out\[$chain\]"] $previous
    utl::info FLW 920 "scan chain $chain: [llength $members] flops"
}

# supplies of the port buffers added above
global_connect
