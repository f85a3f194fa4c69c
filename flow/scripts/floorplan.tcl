set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# scan flops
# Every DFFHQNx* becomes the SDFHx* of the same drive and Vt. The scan input is tied to the flop's own
# output until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 910 "no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $pins $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $pins QN]
    incr swapped
}
utl::info FLW 911 "$swapped flops swapped to scan flops"

# clock gates
# A gate is clocked about 145 ps ahead of the registers that the port budgets count from, and rst_n reaches
# its SE pin within the partition with little logic, so the gate's own setup sets the slack. The SLVT gate
# needs about 20 ps less setup at SS than the RVT one that the RTL names. The memories' x8 gates take SLVT
# too, for the sharper edge at the memory's clock pin.
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx1|ICGx8DC)_ASAP7_75t_R$} $name -> kind]} {
        $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_SL]
        incr gates
    }
}
utl::info FLW 918 "$gates clock gates swapped to SLVT"

# boundary registers
# Registers that take a data input straight from a port, or drive an output port, through buffers and
# inverters at most, are fenced into a strip of rows along the pin edge.
proc is_register {inst} {
    return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_loads {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_register $inst] && [[$term getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[port_loads [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc port_driver {net depth} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_register $inst]} {
            return [list $inst]
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [port_driver [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return {}
}

set boundary {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk rst_n scan_en}} continue
    if {[$port getIoType] eq "INPUT"} {
        set registers [port_loads $net 2]
    } else {
        set registers [port_driver $net 2]
    }
    foreach inst $registers {
        dict set boundary [$inst getName] $inst
    }
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {$::env(EDGE_REGISTER_ROWS) * $row_height}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {$::env(PIN_SPAN) eq "right"} {
    lassign [list $middle [$core xMax]] strip_left strip_right
} else {
    lassign [list [$core xMin] $middle] strip_left strip_right
}
if {$::env(PIN_EDGE) eq "bottom"} {
    lassign [list [$core yMin] [expr {[$core yMin] + $strip}]] strip_bottom strip_top
} else {
    lassign [list [expr {[$core yMax] - $strip}] [$core yMax]] strip_bottom strip_top
}

set region [odb::dbRegion_create $block edge_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_left $strip_bottom $strip_right $strip_top
set group [odb::dbGroup_create $region edge_registers]
foreach inst [dict values $boundary] {
    $group addInst $inst
}
utl::info FLW 912 "[dict size $boundary] boundary registers fenced in [expr {($strip_right - $strip_left) / double($units)}] x [expr {$strip / double($units)}] um"
