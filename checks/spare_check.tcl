source [file join [file dirname [info script]] spare_use.tcl]

set failed 0

proc verdict {name ok detail} {
    global failed
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global failed
    puts [expr {$failed ? "SPARE CHECK FAIL" : "SPARE CHECK PASS"}]
    exit [expr {$failed ? 1 : 0}]
}

proc centre {inst} {
    global units
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The walk goes back from a clock pin through single-input cells and the clock input of a gate to a port.
proc clock_source {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [$port getName] $gates]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list "undriven [$net getName]" $gates]
        }
        set master [[$driver getMaster] getName]
        set inputs {}
        foreach term [$driver getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} continue
            lappend inputs $term
        }
        if {[llength $inputs] != 1} {
            return [list "[$driver getName] ($master)" $gates]
        }
        if {[string match ICG* $master]} {
            lappend gates [$driver getName]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "no port within 64 cells" $gates]
}

# logic cells beyond reach of the given groups, and the worst of them
# The farthest cell of a group sets its distance, and the farthest of four corner sums gives it exactly.
proc coverage {chosen} {
    global groups logic reach
    set bounds {}
    foreach group $chosen {
        set sums {}
        set differences {}
        foreach member [dict get $groups $group] {
            lassign [centre [lindex $member 1]] x y
            lappend sums [expr {$x + $y}]
            lappend differences [expr {$x - $y}]
        }
        lappend bounds [list $group [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
                            [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
    set worst -1.0
    set worst_cell ""
    set beyond 0
    foreach inst $logic {
        lassign [centre $inst] x y
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        set nearest 1e9
        set nearest_group none
        foreach bound $bounds {
            lassign $bound group low_sum high_sum low_difference high_difference
            set distance [tcl::mathfunc::max [expr {$sum - $low_sum}] [expr {$high_sum - $sum}] \
                              [expr {$difference - $low_difference}] [expr {$high_difference - $difference}]]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [format "%s (%s) at %.1f %.1f, %s from g%s" [$inst getName] \
                [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""] $x $y \
                [expr {$nearest_group eq "none" ? "no group" : [format "%.1f um" $nearest]}] $nearest_group]
        }
    }
    return [list $beyond $worst_cell]
}

set sources {}

proc source_of {term} {
    global sources
    set net [$term getNet]
    if {$net eq "NULL"} {
        return [list unconnected {}]
    }
    if {![dict exists $sources [$net getId]]} {
        dict set sources [$net getId] [clock_source $net]
    }
    return [dict get $sources [$net getId]]
}

if {[catch {
    if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
        verdict setup 0 "CHECK_ODB is not set or names no file"
        finish
    }
    foreach name {SPARE_GROUPS SPARE_CLOCKS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            verdict setup 0 "$name is not set"
            finish
        }
    }
    set expected_groups $::env(SPARE_GROUPS)
    lassign $::env(SPARE_CLOCKS) main_clock local_clock
    set reach_patterns [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : ""}]
    set used_allowed [expr {[info exists ::env(SPARE_USED_ALLOWED)] && $::env(SPARE_USED_ALLOWED) eq "1"}]
    set reach 25.0

    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set units [expr {double([$block getDefUnits])}]
    puts "spares of [$block getName] in $::env(CHECK_ODB)"

    # spares by group
    set group_set {sdfh {SDFHx1 2} inv {INVx2 2} nand2 {NAND2x1 2} nor2 {NOR2x1 2} aoi22 {AOI22x1 1}
                   oai22 {OAI22x1 1} xor2 {XOR2x1 1} buf {BUFx2 1} tielo {TIELOx1 1}}
    set groups {}
    set unparsed {}
    set logic {}
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match spare* $name]} {
            set parsed [spare_name $name]
            if {[llength $parsed]} {
                lassign $parsed group kind
                dict lappend groups $group [list $kind $inst]
            } else {
                lappend unparsed $name
            }
            continue
        }
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
        lappend logic $inst
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
            lappend registers $inst
        }
    }
    verdict spare_names [expr {[llength $unparsed] == 0}] \
        [expr {[llength $unparsed] ? "[llength $unparsed] not named spare_gNN_KIND_N: [lrange $unparsed 0 9]" : "every spare is named spare_gNN_KIND_N"}]
    set placed {}
    dict for {group members} $groups {
        set unplaced 0
        foreach member $members {
            if {[[lindex $member 1] getPlacementStatus] eq "NONE"} {
                incr unplaced
            }
        }
        if {!$unplaced} {
            lappend placed $group
        }
    }
    verdict group_count [expr {[llength $placed] == $expected_groups}] \
        "[llength $placed] groups placed, [expr {[llength $placed] ? [join [lsort $placed] { }] : {none}}], expected $expected_groups"
    if {[dict size $groups] == 0} {
        finish
    }

    # free and used spares
    set spares {}
    set tie_loads {}
    dict for {group members} $groups {
        foreach member $members {
            lassign $member kind inst
            set pins {}
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
                    dict set pins [[$term getMTerm] getName] [[$term getNet] getName]
                }
            }
            dict set spares [$inst getName] [list $group $kind $pins]
            if {$kind eq "tielo" && [dict size $pins] == 1} {
                set net [$block findNet [lindex [dict values $pins] 0]]
                set loads [lmap term [$net getITerms] { [$term getInst] getName }]
                foreach port [$net getBTerms] {
                    lappend loads "port [$port getName]"
                }
                dict set tie_loads [$net getName] $loads
            }
        }
    }
    set use [spare_use $spares $tie_loads]
    set free_count [llength [lsearch -all [dict values $use] free]]
    if {![llength $logic]} {
        verdict logic 0 "no logic cells in the database"
        finish
    }

    # cells of each group
    set complete {}
    set whole {}
    set wrong {}
    set group_centre {}
    foreach group [lsort [dict keys $groups]] {
        set counts {}
        set faults {}
        foreach member [dict get $groups $group] {
            lassign $member kind inst
            set master [[$inst getMaster] getName]
            dict incr counts $kind
            if {![dict exists $group_set $kind]} {
                lappend faults "[$inst getName] is no kind of the set"
                continue
            }
            set cell [lindex [dict get $group_set $kind] 0]
            if {![string match ${cell}_ASAP7_75t_* $master]} {
                lappend faults "[$inst getName] is $master, not $cell"
            } elseif {$master ne "${cell}_ASAP7_75t_R"} {
                lappend faults "[$inst getName] is $master, not RVT"
            }
            if {[$inst getPlacementStatus] eq "NONE"} {
                lappend faults "[$inst getName] is not placed"
            }
        }
        dict for {kind figures} $group_set {
            set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            set wanted [lindex $figures 1]
            if {$count < $wanted} {
                lappend faults "lacks [expr {$wanted - $count}] $kind"
            } elseif {$count > $wanted} {
                lappend faults "has [expr {$count - $wanted}] $kind too many"
            }
        }
        set xs {}
        set ys {}
        foreach member [dict get $groups $group] {
            lassign [centre [lindex $member 1]] x y
            lappend xs $x
            lappend ys $y
        }
        set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set group_centre $group $middle
        set listed {}
        foreach kind [concat [dict keys $group_set] [dict keys [dict remove $counts {*}[dict keys $group_set]]]] {
            if {[dict exists $counts $kind]} {
                lappend listed "$kind [dict get $counts $kind]"
            }
        }
        set used_members [lmap member [dict get $groups $group] {
            expr {[dict get $use [[lindex $member 1] getName]] eq "used" ? [[lindex $member 1] getName] : [continue]} }]
        puts [format "  g%s at %.1f %.1f: %s%s" $group {*}$middle [join $listed ", "] \
            [expr {[llength $used_members] ? ", [llength $used_members] used" : ", all free"}]]
        if {[llength $faults]} {
            lappend wrong "g$group [join $faults {, }]"
            continue
        }
        lappend complete $group
        if {![llength $used_members]} {
            lappend whole $group
        }
    }
    verdict group_cells [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "every group holds the 13 RVT cells of the set"}]

    # used spares
    # The released layouts have none. After an ECO each used spare must have every input on a net and its
    # output loaded.
    set used_faults {}
    set used_names [lsort [lmap {name state} $use { expr {$state eq "used" ? $name : [continue]} }]]
    foreach name $used_names {
        lassign [dict get $spares $name] group kind pins
        set inst [$block findInst $name]
        set described {}
        set loaded 0
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term getNet] eq "NULL" || !([$term isInputSignal] || [$term isOutputSignal])} continue
            set net [$term getNet]
            if {[$term isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                set loaded [expr {$loads > 0}]
                lappend described "$pin [$net getName] ($loads loads)"
            } else {
                lappend described "$pin [$net getName]"
            }
        }
        set missing [expr {[dict exists $spare_inputs $kind] ?
            [lmap pin [dict get $spare_inputs $kind] { expr {[dict exists $pins $pin] ? [continue] : $pin} }] : {}}]
        puts "  used $name: [join $described {, }], dont_touch [expr {[$inst isDoNotTouch] ? {set} : {clear}}]"
        if {[llength $missing]} {
            lappend used_faults "$name has [join $missing { and }] open"
        }
        if {!$loaded} {
            lappend used_faults "$name drives no load"
        }
    }
    if {!$used_allowed} {
        verdict used_spares [expr {[llength $used_names] == 0}] \
            [expr {[llength $used_names] ? "[llength $used_names] used on a released layout: [lrange $used_names 0 9]" : "no spare is used"}]
    } else {
        verdict used_spares [expr {[llength $used_faults] == 0}] \
            [expr {[llength $used_faults] ? [join [lrange $used_faults 0 9] "; "] : \
                "[llength $used_names] used, each with its inputs on nets and its output loaded"}]
    }

    # distance to a group
    # Placement is judged against every group that holds its set, which a metal-only ECO cannot change, and the
    # pool below counts the same distance to the whole groups alone.
    lassign [coverage $complete] beyond worst_cell
    verdict distance [expr {$beyond == 0 && [llength $complete] > 0}] \
        [format "%d logic cells, %d beyond %.0f um of a group, worst %s" [llength $logic] $beyond $reach $worst_cell]

    # pool left
    # The free cells by kind, and for each named set of references the free cells within reach and the whole
    # groups that lie within reach with every cell. SPARE_REACH pairs a set's name with an instance pattern
    # (hub=u_ctrl*), and without it the reference is the whole logic of the level.
    set by_kind {}
    dict for {name state} $use {
        if {$state eq "free"} {
            dict incr by_kind [lindex [dict get $spares $name] 1]
        }
    }
    set kinds_left [lmap kind [dict keys $group_set] {
        format "%s %d" $kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}] }]
    lassign [coverage $whole] beyond_whole
    verdict pool [expr {[llength $whole] > 0}] \
        [format "%d free of %d spares (%s), %d whole groups, %d logic cells beyond %.0f um of a whole group" \
            $free_count [dict size $use] [join $kinds_left {, }] [llength $whole] $beyond_whole $reach]

    set references {}
    if {$reach_patterns eq ""} {
        dict set references logic {}
    }
    foreach entry $reach_patterns {
        if {![regexp {^([a-z]+)=(.+)$} $entry -> set_name pattern]} {
            error "SPARE_REACH entry $entry is not NAME=PATTERN"
        }
        dict lappend references $set_name $pattern
    }
    set reach_faults {}
    set reach_summary {}
    dict for {set_name patterns} $references {
        if {![llength $patterns]} {
            set reference $logic
            set reference_name "the logic"
        } else {
            set reference {}
            foreach inst $logic {
                foreach pattern $patterns {
                    if {[string match $pattern [$inst getName]]} {
                        lappend reference $inst
                        break
                    }
                }
            }
            set reference_name "$set_name, [join $patterns { and }]"
        }
        if {![llength $reference]} {
            lappend reach_faults "no cell of $reference_name"
            continue
        }
        set reference_centres [lmap inst $reference { centre $inst }]
        set gates 0
        set flops 0
        set main_flops 0
        set near_groups {}
        foreach group [lsort [dict keys $groups]] {
            set all_near 1
            foreach member [dict get $groups $group] {
                lassign $member kind inst
                if {$kind eq "tielo"} continue
                set spot [centre $inst]
                set near 0
                foreach point $reference_centres {
                    if {[manhattan $spot $point] <= $reach} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    set all_near 0
                    continue
                }
                if {[dict get $use [$inst getName]] ne "free"} continue
                if {$kind ne "sdfh"} {
                    incr gates
                    continue
                }
                incr flops
                if {[lindex [source_of [$inst findITerm CLK]] 0] eq $main_clock} {
                    incr main_flops
                }
            }
            if {$all_near && $group in $whole} {
                lappend near_groups g$group
            }
        }
        puts [format "  within %.0f um of %s (%d cells): %d free gates and %d free flops (%d on %s), whole groups %s" \
            $reach $reference_name [llength $reference] $gates $flops $main_flops $main_clock \
            [expr {[llength $near_groups] ? "[llength $near_groups] ([join $near_groups { }])" : "none"}]]
        lappend reach_summary [format "%s %d whole groups, %d gates, %d flops (%d on %s)" \
            $set_name [llength $near_groups] $gates $flops $main_flops $main_clock]
    }
    verdict reach [expr {[llength $reach_faults] == 0}] \
        [expr {[llength $reach_faults] ? [join $reach_faults "; "] : [join $reach_summary "; "]}]

    # spare flop clocks
    # One group, within reach of the centre of the local clock's registers, is on the local clock, and
    # every other group on the main clock.
    set local_group ""
    set clock_problems {}
    if {$local_clock ne ""} {
        set xs {}
        set ys {}
        foreach inst $registers {
            if {[lindex [source_of [$inst findITerm CLK]] 0] eq $local_clock} {
                lassign [centre $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            verdict clocks 0 "no register of the level is on $local_clock"
            finish
        }
        set local_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set local_groups {}
        foreach group [lsort [dict keys $groups]] {
            foreach member [dict get $groups $group] {
                lassign $member kind inst
                if {$kind eq "sdfh" && [$inst findITerm CLK] ne "NULL" &&
                    [lindex [source_of [$inst findITerm CLK]] 0] eq $local_clock} {
                    lappend local_groups $group
                    break
                }
            }
        }
        if {[llength $local_groups] != 1} {
            lappend clock_problems "[llength $local_groups] groups on $local_clock, expected 1"
        } else {
            set local_group [lindex $local_groups 0]
            set distance [manhattan [dict get $group_centre $local_group] $local_centre]
            puts [format "  %d %s registers centred at %.1f %.1f, group g%s on %s at %.1f um" \
                [llength $xs] $local_clock {*}$local_centre $local_group $local_clock $distance]
            if {$distance > $reach} {
                lappend clock_problems [format "g%s on %s is %.1f um from the %s registers' centre" \
                    $local_group $local_clock $distance $local_clock]
            }
        }
    }
    set wrong {}
    set flop_count 0
    foreach group [lsort [dict keys $groups]] {
        set wanted [expr {$group eq $local_group ? $local_clock : $main_clock}]
        foreach member [dict get $groups $group] {
            lassign $member kind inst
            if {$kind ne "sdfh"} continue
            incr flop_count
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                lappend wrong "[$inst getName] has no CLK pin"
                continue
            }
            lassign [source_of $clock_pin] source gates
            set net [expr {[$clock_pin getNet] eq "NULL" ? "none" : [[$clock_pin getNet] getName]}]
            puts "  [$inst getName] net $net from $source[expr {[llength $gates] ? " through [join $gates {, }]" : ""}]"
            if {$source ne $wanted} {
                lappend wrong "[$inst getName] on $source, not $wanted"
            }
        }
    }
    set wrong [concat $clock_problems $wrong]
    verdict clocks [expr {[llength $wrong] == 0 && $flop_count > 0}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "$flop_count spare flops, [expr {$local_group eq "" ? "all on $main_clock" : "g$local_group on $local_clock, the rest on $main_clock"}]"}]

    # tied inputs and open outputs of the free spares
    # A free spare has its inputs on its group's tie net by definition, so the count shows what the rule found.
    set driving {}
    set tied 0
    foreach group [lsort [dict keys $groups]] {
        foreach member [dict get $groups $group] {
            lassign $member kind inst
            if {[dict get $use [$inst getName]] ne "free"} continue
            foreach term [$inst getITerms] {
                set pin [[$term getMTerm] getName]
                if {[$term isInputSignal] && !($kind eq "sdfh" && $pin eq "CLK")} {
                    incr tied
                } elseif {$kind ne "tielo" && [$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set net [$term getNet]
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                        lappend driving "[$inst getName]/$pin drives [$net getName]"
                    }
                }
            }
        }
    }
    verdict tied_inputs [expr {$free_count > 0}] \
        "$tied inputs of $free_count free spares on their group's TIELO"
    verdict open_outputs [expr {[llength $driving] == 0}] \
        [expr {[llength $driving] ? [join [lrange $driving 0 9] "; "] : "no free spare output drives a load, and each free TIELO drives free cells of its own group alone"}]

    # dont_touch on the free spares
    # The mark keeps repair, resizing and buffering off a free spare and its tie net. An ECO clears it only on the
    # spares that it uses and the tie nets that they leave.
    set unmarked {}
    set marked 0
    foreach group [lsort [dict keys $groups]] {
        set any_free 0
        foreach member [dict get $groups $group] {
            lassign $member kind inst
            if {[dict get $use [$inst getName]] ne "free"} continue
            set any_free 1
            if {[$inst isDoNotTouch]} {
                incr marked
            } else {
                lappend unmarked [$inst getName]
            }
        }
        if {$any_free} {
            set tie_nets [lsort -unique [lmap member [dict get $groups $group] {
                set pins [lindex [dict get $spares [[lindex $member 1] getName]] 2]
                expr {[lindex $member 0] eq "tielo" && [dict size $pins] ? [lindex [dict values $pins] 0] : [continue]} }]]
            foreach name $tie_nets {
                if {[[$block findNet $name] isDoNotTouch]} {
                    incr marked
                } else {
                    lappend unmarked "net $name"
                }
            }
        }
    }
    verdict dont_touch [expr {[llength $unmarked] == 0 && $marked > 0}] \
        [expr {[llength $unmarked] ? "[llength $unmarked] without the mark: [lrange $unmarked 0 9]" : "$marked free spares and tie nets marked"}]

    finish
} message]} {
    puts "FAIL run: $message"
    puts "SPARE CHECK FAIL"
    exit 1
}
