# inputs
foreach name {ERROR_CLOCK_ODB ERROR_CLOCK_SPEF ERROR_CLOCK_FLAT ERROR_CLOCK_REPORT ERROR_CLOCK_OUTPUT ERROR_CLOCK_SEARCH
              ERROR_CLOCK_BUFFERS ERROR_CLOCK_FEEDS ERROR_CLOCK_PORT_SKEW ERROR_CLOCK_SKEW_MARGIN ERROR_CLOCK_HOLD ERROR_CLOCK_GAIN
              FLOW_SDC_FILE CORNERS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        utl::error FLW 990 "$name is not set"
    }
}
# Both lists put cells on a clock net, so each must be one of the platform's clock buffers.
foreach list_name {ERROR_CLOCK_BUFFERS ERROR_CLOCK_FEEDS} {
    foreach cell $::env($list_name) {
        if {![info exists ::env(CLOCK_BUF_CELLS)] || [lsearch -exact $::env(CLOCK_BUF_CELLS) $cell] < 0} {
            utl::error FLW 957 "$list_name holds $cell, which is not one of the platform's CLOCK_BUF_CELLS"
        }
    }
}
file delete -force $::env(ERROR_CLOCK_OUTPUT)
set files [concat $::env(ERROR_CLOCK_ODB) $::env(ERROR_CLOCK_SPEF) $::env(ERROR_CLOCK_FLAT) $::env(FLOW_SDC_FILE)]
foreach corner $::env(CORNERS) {
    set files [concat $files $::env([string toupper $corner]_LIB_FILES)]
}
foreach file $files {
    if {![file exists $file]} {
        utl::error FLW 990 "$file is missing"
    }
}
set report [open $::env(ERROR_CLOCK_REPORT) w]
proc say {text} {
    puts $::report $text
    flush $::report
    puts $text
}

# design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ERROR_CLOCK_ODB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ERROR_CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# error registers and their buffers
# A group is the registers on one error_clkbuf_N, with the error_clkfeed_N that drives it where the tree step put
# one. Every register that an error input reaches must be in a group.
set error_pins {}
foreach path [find_timing_paths -from [get_ports err_in_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend error_pins [get_full_name [get_property $path endpoint]]
}
if {![llength $error_pins]} {
    utl::error FLW 991 "the err_in ports reach no register"
}
set groups {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp {^error_clkbuf_([0-9]+)$} $inst -> index]} continue
    set buffer [$block findInst $inst]
    set feed [$block findInst error_clkfeed_$index]
    set feed_name ""
    if {$feed ne "NULL"} {
        if {[[$feed findITerm Y] getNet] ne [[$buffer findITerm A] getNet]} {
            utl::error FLW 991 "error_clkfeed_$index does not drive $inst"
        }
        set feed_name error_clkfeed_$index
    }
    set clocks {}
    set inputs {}
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal] || ![[[$term getInst] getMaster] isSequential]} continue
        set clock [sta::db_to_sta_pin $term]
        set data [get_pins -of_objects [get_cells -of_objects $clock] -filter "name == D"]
        if {[get_full_name $data] ni $error_pins} {
            utl::error FLW 991 "[get_full_name [get_cells -of_objects $clock]] on $inst takes no error input"
        }
        lappend clocks $clock
        lappend inputs $data
    }
    dict set groups $inst [dict create feed $feed_name clocks $clocks inputs $inputs cells [get_cells -of_objects $clocks]]
}
if {![dict size $groups]} {
    utl::error FLW 992 "no error clock buffer (error_clkbuf_N) in $::env(ERROR_CLOCK_ODB)"
}
set grouped [lmap pin [concat {*}[lmap {name group} $groups { dict get $group inputs }]] { get_full_name $pin }]
foreach pin $error_pins {
    if {$pin ni $grouped} {
        utl::error FLW 992 "[file dirname $pin] has no error clock buffer"
    }
}
set error_inputs [concat {*}[lmap {name group} $groups { dict get $group inputs }]]

# every buffer of a group on extracted wires
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
dict for {name group} $groups {
    foreach inst [concat $name [dict get $group feed]] {
        if {[string first "$inst/" $text] >= 0} {
            utl::error FLW 993 "$inst drives a net that $::env(ERROR_CLOCK_SPEF) does not annotate"
        }
    }
}

# limits
# The lead over the top's mean arrival stays ERROR_CLOCK_SKEW_MARGIN inside sign-off's port skew at the flow's
# period, the tightest grade's.
set period [get_property [get_clocks clk] period]
set skew_limit [expr {$::env(ERROR_CLOCK_PORT_SKEW) / 100.0 * $period - $::env(ERROR_CLOCK_SKEW_MARGIN)}]
set hold_least $::env(ERROR_CLOCK_HOLD)

# flat timing's offset
# Flat timing counts the error inputs from a reference register near the mean of both levels' registers, and the
# top alone from one near the top's mean. Each error path's flat slack is its slack at the top alone plus the
# arrival gap between the two references, which the error clock buffers barely move. The gap is taken once from
# flat timing's error line of this layout, hold at FF and setup at SS.
proc flat_line {corner} {
    foreach file $::env(ERROR_CLOCK_FLAT) {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp "func +$corner +error registers \\((\[0-9\]+)\\) hold +(\[-0-9.\]+) ps \\(at least \[-0-9.\]+\\), setup +(\[-0-9.\]+) ps" \
                 $text -> count hold setup]} {
            if {$count != [llength $::error_pins]} {
                utl::error FLW 994 "flat timing at $corner has $count error registers, the top [llength $::error_pins]"
            }
            return [list $hold $setup]
        }
    }
    utl::error FLW 994 "no error register line at $corner in $::env(ERROR_CLOCK_FLAT)"
}

proc worst_slack {corner kind args} {
    set worst 1e30
    foreach path [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

foreach corner {slow fast} kind {max min} {
    if {[worst_slack $corner $kind -to $error_inputs] > 1e29} {
        utl::error FLW 994 "no timed path into the error registers at $corner"
    }
}
set flat_hold_gap [expr {[lindex [flat_line fast] 0] - [worst_slack fast min -to $error_inputs]}]
set flat_setup_gap [expr {[lindex [flat_line slow] 1] - [worst_slack slow max -to $error_inputs]}]
say [format "flat timing's reference against the top's: hold %+.1f ps at FF, setup %+.1f ps at SS" $flat_hold_gap $flat_setup_gap]

# figures of every group
# offset: earliest and latest register's clock against the top's mean (mean_clock_arrival), at SS and FF
# hold and setup: the error inputs of the group as flat timing reads them
# other: the group's scan and enable inputs and the paths that its registers launch, at the top alone
proc clock_offsets {scene pins mean} {
    set offsets {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            utl::error FLW 995 "no clock arrival at [get_full_name $pin] in $scene"
        }
        lappend offsets [expr {($early + $late) / 2 - $mean}]
    }
    list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

proc figures {} {
    set slow_mean [mean_clock_arrival clk slow]
    set fast_mean [mean_clock_arrival clk fast]
    set result {}
    dict for {name group} $::groups {
        set cells [dict get $group cells]
        set others [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != D"]
        lassign [clock_offsets slow [dict get $group clocks] $slow_mean] slow_first slow_last
        lassign [clock_offsets fast [dict get $group clocks] $fast_mean] fast_first fast_last
        set hold [expr {[worst_slack fast min -to [dict get $group inputs]] + $::flat_hold_gap}]
        set setup [expr {[worst_slack slow max -to [dict get $group inputs]] + $::flat_setup_gap}]
        set other_hold [tcl::mathfunc::min [worst_slack fast min -to $others] [worst_slack fast min -from $cells]]
        set other_setup [tcl::mathfunc::min [worst_slack slow max -to $others] [worst_slack slow max -from $cells]]
        dict set result $name [dict create skew [expr {max(-$slow_first, $slow_last)}] slow_first $slow_first \
                                   fast_first $fast_first hold $hold setup $setup other_hold $other_hold other_setup $other_setup]
    }
    return $result
}

proc meets {figures} {
    expr {[dict get $figures skew] <= $::skew_limit && [dict get $figures hold] >= $::hold_least
          && [dict get $figures setup] >= 0 && [dict get $figures other_hold] >= 0 && [dict get $figures other_setup] >= 0}
}

proc cells_of {name} {
    set cells {}
    foreach inst [concat [dict get $::groups $name feed] $name] {
        lappend cells [[[$::block findInst $inst] getMaster] getName]
    }
    return $cells
}

proc judged {name figures} {
    format "%-15s %-40s %2d registers: lead %5.1f ps at SS (at most %.1f), %5.1f ps at FF; hold %5.1f ps at FF (at least %.1f), setup %5.1f ps at SS, other paths %5.1f and %5.1f ps  %s" \
        $name [join [cells_of $name] ", "] [llength [dict get $::groups $name clocks]] \
        [expr {-[dict get $figures slow_first]}] $::skew_limit [expr {-[dict get $figures fast_first]}] \
        [dict get $figures hold] $::hold_least [dict get $figures setup] [dict get $figures other_hold] \
        [dict get $figures other_setup] [expr {[meets $figures] ? "MET" : "VIOLATED"}]
}

set start [figures]
set state [expr {$::env(ERROR_CLOCK_SEARCH) ? "before" : "routed"}]
say [format "error clock groups %s, at %.0f ps, hold and setup as flat timing reads them:" $state $period]
dict for {name figures} $start {
    say [judged $name $figures]
}

# choice
# Each group tries every buffer of ERROR_CLOCK_BUFFERS on its buffer and of ERROR_CLOCK_FEEDS on its feed, with
# the other groups as they stand, on the routed wires. A choice meets the limits and holds every group that met them, and the one with the
# most hold at FF is taken. A group that meets its limits keeps its buffers unless another choice gains at least
# ERROR_CLOCK_GAIN ps of hold, the accuracy of a choice timed on the old wires. Two rounds settle the groups that
# share a clock net.
proc use {inst cell} {
    set inst [$::block findInst $inst]
    if {[[$inst getMaster] getName] eq $cell} return
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $cell]
    $inst setDoNotTouch $kept
}

proc use_all {choice} {
    dict for {inst cell} $choice {
        use $inst $cell
    }
}

set start_cells {}
dict for {name group} $groups {
    foreach inst [concat [dict get $group feed] $name] {
        dict set start_cells $inst [[[$block findInst $inst] getMaster] getName]
    }
}
set chosen $start_cells

if {$::env(ERROR_CLOCK_SEARCH)} {
    set current $start
    for {set round 1} {$round <= 2} {incr round} {
        dict for {name group} $groups {
            set feed [dict get $group feed]
            set candidates {}
            foreach feed_cell [expr {$feed eq "" ? "none" : $::env(ERROR_CLOCK_FEEDS)}] {
                foreach cell $::env(ERROR_CLOCK_BUFFERS) {
                    lappend candidates [expr {$feed eq "" ? [list $name $cell] : [list $feed $feed_cell $name $cell]}]
                }
            }
            set kept [dict filter $chosen script {inst cell} { expr {$inst in [list $feed $name]} }]
            set best ""
            set best_hold ""
            foreach candidate $candidates {
                use_all $candidate
                set trial [figures]
                set fits [meets [dict get $trial $name]]
                dict for {other figures} $trial {
                    if {[meets [dict get $current $other]] && ![meets $figures]} {
                        set fits 0
                    }
                }
                set hold [dict get $trial $name hold]
                puts [format "round %d %-15s %-60s lead %5.1f ps at SS, hold %5.1f, setup %5.1f%s" $round $name $candidate \
                          [expr {-[dict get $trial $name slow_first]}] $hold [dict get $trial $name setup] [expr {$fits ? "" : "  out"}]]
                if {$fits && ($best_hold eq "" || $hold > $best_hold)} {
                    set best $candidate
                    set best_hold $hold
                    set best_figures $trial
                }
            }
            use_all $kept
            if {$best eq ""} continue
            if {[meets [dict get $current $name]] && $best_hold < [dict get $current $name hold] + $::env(ERROR_CLOCK_GAIN)} continue
            use_all $best
            set chosen [dict merge $chosen $best]
            set current $best_figures
        }
    }
    use_all $start_cells

    set changes [dict filter $chosen script {inst cell} { expr {[dict get $start_cells $inst] ne $cell} }]
    set failing [dict keys [dict filter $current script {name figures} { expr {![meets $figures]} }]]
    if {[llength $failing]} {
        say "no choice of ERROR_CLOCK_BUFFERS meets the limits for [join $failing {, }]; the layout is not written"
        close $report
        exit 1
    }
    if {![dict size $changes]} {
        say "confirmed: every group keeps its buffers"
        close $report
        file copy $::env(ERROR_CLOCK_ODB) $::env(ERROR_CLOCK_OUTPUT)
        exit 0
    }
    say "expected on the routed wires:"
    use_all $changes
    dict for {name figures} $current {
        say [judged $name $figures]
    }
    use_all $start_cells
    dict for {inst cell} $start_cells {
        say [expr {[dict exists $changes $inst] ? "$inst: $cell to [dict get $changes $inst]" : "$inst: $cell kept"}]
    }
} else {
    set failing [dict keys [dict filter $start script {name figures} { expr {![meets $figures]} }]]
    if {[llength $failing]} {
        say "error clock buffers VIOLATED: [join $failing {, }]"
        close $report
        exit 1
    }
    say "error clock buffers MET: [dict size $groups] groups"
    close $report
    file copy $::env(ERROR_CLOCK_ODB) $::env(ERROR_CLOCK_OUTPUT)
    exit 0
}

# buffer change
# Only the changed buffers are placed again, with every other cell locked, and only the nets on their pins are
# routed again.
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
}
proc wire_of {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count]]}
}
set start_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_wires [$net getName] [wire_of $net]
    }
}

remove_fillers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

use_all $changes
set unlocked {}
foreach inst [$block getInsts] {
    if {[dict exists $changes [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted {}
dict for {name cell} $changes {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} continue
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
set drc_report [file rootname $::env(ERROR_CLOCK_REPORT)]_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# nothing else changed
set moved {}
set other {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        lappend other "$name added"
        continue
    }
    lassign [dict get $start_places $name] location master orient
    if {[dict exists $changes $name]} {
        if {$location ne [$inst getLocation]} {
            lappend moved [format "%s by %.3f um" $name [expr {(abs([lindex $location 0] - [lindex [$inst getLocation] 0]) \
                + abs([lindex $location 1] - [lindex [$inst getLocation] 1])) / double([$block getDefUnits])}]]
        }
    } elseif {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName] || $orient ne [$inst getOrient]} {
        lappend other "$name moved or resized"
    }
    dict unset start_places $name
}
foreach name [dict keys $start_places] {
    lappend other "$name removed"
}
# The router leaves its report empty when it ends clean.
set drc_size [expr {[file exists $drc_report] ? [file size $drc_report] : 0}]
set unrouted {}
foreach net $rerouted {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set antennas [check_antennas]

# The detailed router may also move a neighbour's wire to clear a violation.
set neighbours {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} continue
    if {![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] ne [wire_of $net]} {
        lappend neighbours [$net getName]
    }
}
say "rerouted: [join [lmap net $rerouted { $net getName }] {, }]"
say "other wires changed by the router: [expr {[llength $neighbours] ? [join $neighbours {, }] : {none}}]"
say "moved: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"
if {[llength $other] || $drc_size || [llength $unrouted] || $antennas} {
    say "the change failed: [llength $other] other cells changed [lrange $other 0 4], routing violations in\
         $drc_report: [expr {$drc_size ? {yes} : {none}}], unrouted nets: [expr {[llength $unrouted] ? $unrouted : {none}}],\
         $antennas antenna violations"
    close $report
    exit 1
}
close $report
write_db $::env(ERROR_CLOCK_OUTPUT)
