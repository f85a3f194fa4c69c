# metal-only ECO of the routed top on its spare cells
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# start state
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_signature $net]
    }
}

# patch procedures
# OpenROAD refuses to connect or disconnect a pin of a don't-touch instance or net, so the marks come off the
# used spares and the tie nets that they leave, and go back on once the spares are connected.
proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_release_marks {insts nets} {
    foreach name $insts {
        set inst [eco_find_inst $name]
        if {![$inst isDoNotTouch]} {
            error "eco: spare $name has no don't-touch mark"
        }
        $inst setDoNotTouch 0
    }
    foreach name $nets {
        [eco_find_net $name] setDoNotTouch 0
    }
}

proc eco_restore_marks {insts nets} {
    foreach name $insts {
        [eco_find_inst $name] setDoNotTouch 1
    }
    foreach name $nets {
        [eco_find_net $name] setDoNotTouch 1
    }
}

proc eco_create_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst_name pin net_name} {
    set inst [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [eco_find_net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        if {[[$iterm getNet] isDoNotTouch]} {
            error "eco: $inst_name/$pin is on the don't-touch net [[$iterm getNet] getName]"
        }
        $iterm disconnect
    }
    $iterm connect $net
    incr ::eco_connections
}

# routing layers as the flow routes
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

global_route -start_incremental

set ::eco_connections 0
source $::env(ECO_PATCH)
utl::info FLW 971 "$::eco_connections pins connected on [llength $eco_used_spares] spares"

# nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
        lappend rerouted $net
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted_file [open $::env(ECO_REPORTS)/eco_nets_rerouted.txt w]
foreach net $rerouted {
    puts $rerouted_file [$net getName]
}
close $rerouted_file

# the connected database, timed before routing
write_db $::env(ECO_CONNECTED_ODB)

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# no cell added, removed, resized, moved or turned
set added 0
set resized 0
set moved 0
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $start_insts $name] location master orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed [expr {[dict size $start_insts] - [dict size $kept]}]

# every spare keeps its mark, used or free
set unmarked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        incr unmarked
    }
}

set report [open $::env(ECO_REPORTS)/eco_figures.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "pins_connected $::eco_connections"
puts $report "spares_used [llength $eco_used_spares]"
puts $report "spares_without_mark $unmarked"
close $report
utl::info FLW 972 "ECO: cells added $added, removed $removed, resized $resized, moved $moved;\
 nets rerouted [llength $rerouted]; spares without their mark $unmarked"
if {$added || $removed || $resized || $moved || $unmarked} {
    error "eco: the change is not metal-only"
}
write_db $::env(ECO_RESULT_ODB)
