# slack at every endpoint that the ECO's tapped nets feed, one mode and corner a session
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

# endpoints fed through a tapped net or a used spare: register and macro inputs and output ports, found by
# walking the loads through combinational cells
proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

set block [ord::get_db_block]
set nets {}
foreach name [read_names $::env(ECO_TAPPED)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    lappend nets $net
}
foreach name [read_names $::env(ECO_NEW_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set seen [dict create]
set endpoints [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set endpoints [$bterm getName] [get_ports [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_endpoint $inst]} {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set endpoints $name [get_pins $name]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "endpoints [dict size $endpoints]"

set delay [expr {$::env(ECO_CORNER) eq "slow" ? "max" : "min"}]
dict for {name pin} $endpoints {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $path] == 0} {
        puts "slack $name untimed"
        continue
    }
    puts [format "slack %s %.1f" $name [expr {[get_property [lindex $path 0] slack]}]]
}
