source [file join [file dirname [info script]] spare_use.tcl]

if {$argc == 0} {
    puts stderr "usage: scan_count.tcl NETLIST..."
    exit 1
}

# instances of a flat netlist as {master name pins}
proc netlist_instances {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[0-9]+|\S} $text]

    set instances {}
    set count [llength $tokens]
    set index 0
    while {$index < $count} {
        set word [lindex $tokens $index]
        if {$word in {module input output inout wire assign supply0 supply1 reg tri}} {
            while {$index < $count && [lindex $tokens $index] ne ";"} {
                incr index
            }
            incr index
            continue
        }
        if {$word eq "endmodule"} {
            incr index
            continue
        }
        if {[lindex $tokens $index+2] ne "(" || ![regexp {^[A-Za-z_\\]} [lindex $tokens $index+1]]} {
            error "$path: statement at token $index starts with '$word [lindex $tokens $index+1]'"
        }
        set name [string trimleft [lindex $tokens $index+1] \\]
        set pins {}
        set index [expr {$index + 3}]
        while {[lindex $tokens $index] eq "."} {
            set pin [lindex $tokens $index+1]
            if {[lindex $tokens $index+2] ne "("} {
                error "$path: pin $pin of $name has no connection list"
            }
            set index [expr {$index + 3}]
            set depth 1
            set net ""
            while {$index < $count} {
                set token [lindex $tokens $index]
                if {$token eq "("} {
                    incr depth
                } elseif {$token eq ")"} {
                    incr depth -1
                    if {$depth == 0} break
                }
                append net $token
                incr index
            }
            if {$net ne ""} {
                dict set pins $pin $net
            }
            incr index
            if {[lindex $tokens $index] eq ","} {
                incr index
            }
        }
        if {[lindex $tokens $index] ne ")" || [lindex $tokens $index+1] ne ";"} {
            error "$path: instance $name does not end at token $index"
        }
        lappend instances [list $word $name $pins]
        incr index 2
    }
    return $instances
}

# flops on the chains
# Every flop but the free spares, since a used spare flop is stitched in with the logic that it serves.
set total 0
set counted {}
foreach path $argv {
    if {[dict exists $counted $path]} {
        lassign [dict get $counted $path] flops line
    } else {
        set instances [netlist_instances $path]
        set spares {}
        set tie_loads {}
        foreach instance $instances {
            lassign $instance master name pins
            set parsed [spare_name $name]
            if {[llength $parsed]} {
                dict set spares $name [list {*}$parsed $pins]
                if {[lindex $parsed 1] eq "tielo"} {
                    dict set tie_loads [lindex [dict values $pins] 0] {}
                }
            }
        }
        foreach instance $instances {
            lassign $instance master name pins
            foreach net [lsort -unique [dict values $pins]] {
                if {[dict exists $tie_loads $net]} {
                    dict lappend tie_loads $net $name
                }
            }
        }
        set use [spare_use $spares $tie_loads]

        set logic 0
        set used {}
        set free 0
        foreach instance $instances {
            lassign $instance master name pins
            if {![regexp {^(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master]} continue
            if {![dict exists $use $name]} {
                incr logic
            } elseif {[dict get $use $name] eq "used"} {
                lappend used $name
            } else {
                incr free
            }
        }
        set flops [expr {$logic + [llength $used]}]
        set line [format "%s: %d flops, %d of the logic and %d used spares%s, %d free spares left out" \
            $path $flops $logic [llength $used] [expr {[llength $used] ? " ([join $used {, }])" : ""}] $free]
        dict set counted $path [list $flops $line]
    }
    puts $line
    incr total $flops
}
puts $total
