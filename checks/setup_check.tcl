# Holds a placed layout to its constraints, macros and supplies.
# Environment: CHECK_ODB (placed database), CHECK_LIBS (Liberty files), CHECK_SDCS (constraint files).
# Exits 1 on any miss, and on anything that keeps a check from running.

set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

proc first_lines {lines} {
    set shown [lrange $lines 0 4]
    if {[llength $lines] > 5} {
        lappend shown "and [expr {[llength $lines] - 5}] more"
    }
    return [join $shown "; "]
}

# constraints, one file a session
# Every message that reading the file prints counts as a miss, so a name that matches nothing fails.
if {[info exists ::env(CHECK_ONE_SDC)]} {
    set sdc $::env(CHECK_ONE_SDC)
    set name [file tail $sdc]
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_ODB)

    utl::teeStringBegin
    set read_error [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    set messages [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR)}]
    if {$read_error} {
        lappend messages $message
    }
    verdict "$name read" [expr {[llength $messages] == 0}] \
        [expr {[llength $messages] ? [first_lines $messages] : "read without a message"}]

    # setup: unconstrained endpoints, unclocked registers, loops, missing port delays
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    set findings [lsearch -all -inline -regexp [split $text "\n"] {\S}]
    verdict "$name setup" [expr {[llength $findings] == 0}] \
        [expr {[llength $findings] ? [first_lines $findings] : "every endpoint constrained, every register clocked"}]
    finish
}

foreach name {CHECK_ODB CHECK_LIBS CHECK_SDCS} {
    if {![info exists ::env($name)]} {
        verdict setup 0 "$name is not set"
        finish
    }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_LIBS) $::env(CHECK_SDCS)] {
    if {![file exists $file]} {
        verdict setup 0 "$file does not exist"
        finish
    }
}

foreach sdc $::env(CHECK_SDCS) {
    set status [catch {exec env CHECK_ONE_SDC=$sdc [info nameofexecutable] -exit -no_init [info script] 2>@1} output]
    set lines [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL) }]
    if {[llength $lines] != 2} {
        verdict "[file tail $sdc]" 0 "the session ended without its verdicts: [lindex [split [string trim $output] "\n"] end]"
        continue
    }
    foreach line $lines {
        regexp {^(PASS|FAIL) ([^:]+): (.*)$} $line -> word name detail
        verdict $name [expr {$word eq "PASS"}] $detail
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}

# macros
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at [expr {$x / double($units)}] [expr {$y / double($units)}] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set one [[lindex $macros $i] getBBox]
        set other [[lindex $macros $j] getBBox]
        if {[$one xMax] > [$other xMin] && [$other xMax] > [$one xMin] && [$one yMax] > [$other yMin] && [$other yMax] > [$one yMin]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [first_lines $faults] : "[llength $macros] macros placed inside the core, on grid, apart"}]

# placement legality
set placement_error [catch {check_placement -verbose} message]
verdict placement [expr {!$placement_error}] [expr {$placement_error ? $message : "every cell legally placed"}]

# supplies
set open {}
set pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set net [$term getNet]
        if {$net eq "NULL"} {
            lappend open "[$inst getName]/[[$term getMTerm] getName] unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$term getMTerm] getName] on [$net getName], a [string tolower [$net getSigType]] net"
        }
    }
}
verdict supply_pins [expr {$pins > 0 && [llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] of $pins: [first_lines $open]" : "all $pins supply pins on a supply net of their kind"}]

set unpinned {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
        lappend unpinned [$net getName]
    }
}
verdict supply_ports [expr {[llength $unpinned] == 0}] \
    [expr {[llength $unpinned] ? "no port on [join $unpinned {, }]" : "every supply net has a port"}]

finish
