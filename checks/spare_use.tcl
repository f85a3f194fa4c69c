# free and used spares
# A spare gate is free while all its inputs are on its group's tie net, and a spare flop while D, SE and SI
# are. A group's TIELO is free while its net reaches free cells of its own group alone. Any other spare is used.
set spare_inputs {sdfh {D SE SI} inv A nand2 {A B} nor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2}
                  xor2 {A B} buf A}

# group and kind of a spare name, or nothing
proc spare_name {name} {
    if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
        return [list $group $kind]
    }
    return {}
}

# $spares maps each spare to {group kind pins}, where pins maps each connected pin to its net.
# $tie_loads maps each tie net to the other instances and ports on it.
proc spare_use {spares tie_loads} {
    global spare_inputs
    set tie_nets {}
    dict for {name spare} $spares {
        lassign $spare group kind pins
        if {$kind eq "tielo" && [dict size $pins] == 1} {
            dict set tie_nets $group [lindex [dict values $pins] 0]
        }
    }

    set use {}
    dict for {name spare} $spares {
        lassign $spare group kind pins
        if {$kind eq "tielo"} continue
        set state used
        if {[dict exists $tie_nets $group] && [dict exists $spare_inputs $kind]} {
            set state free
            foreach pin [dict get $spare_inputs $kind] {
                if {![dict exists $pins $pin] || [dict get $pins $pin] ne [dict get $tie_nets $group]} {
                    set state used
                }
            }
        }
        dict set use $name $state
    }

    dict for {name spare} $spares {
        lassign $spare group kind pins
        if {$kind ne "tielo"} continue
        set state used
        if {[dict exists $tie_nets $group] && [dict exists $tie_loads [dict get $tie_nets $group]]} {
            set state free
            foreach load [dict get $tie_loads [dict get $tie_nets $group]] {
                if {$load eq $name} continue
                if {![dict exists $use $load] || [lindex [dict get $spares $load] 0] ne $group ||
                    [dict get $use $load] ne "free"} {
                    set state used
                }
            }
        }
        dict set use $name $state
    }
    return $use
}
