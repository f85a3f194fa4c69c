# port cells
# A timing model gives each input port one lumped capacitance, where the layout's driver sees the port net's
# wire. So the first cell on the net of each port that PORT_CELL_PORTS names (glob patterns) is moved beside
# its pin when it lies more than PORT_CELL_REACH um away, which leaves the wire on that cell's output, inside
# the model's arcs. A port with no load is skipped. A port net with several loads, or a fixed or untouchable
# load, is left alone and reported.
# The caller legalizes the placement afterwards.
proc move_port_cells {block} {
    set units [expr {double([$block getDefUnits])}]
    set reach [expr {$::env(PORT_CELL_REACH) * $units}]
    set core [$block getCoreArea]
    set moved 0
    set left 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set name [$bterm getName]
        set wanted 0
        foreach pattern $::env(PORT_CELL_PORTS) {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted || [$bterm getNet] eq "NULL"} continue
        set loads [lmap term [[$bterm getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set box [$bterm getBBox]
        set pin_x [$box xCenter]
        set pin_y [$box yCenter]
        if {![llength $loads]} continue
        if {[llength $loads] != 1} {
            utl::warn FLW 958 "$name has [llength $loads] loads, left in place"
            incr left
            continue
        }
        set inst [[lindex $loads 0] getInst]
        lassign [$inst getLocation] x y
        set cell_box [$inst getBBox]
        set width [expr {[$cell_box xMax] - [$cell_box xMin]}]
        set height [expr {[$cell_box yMax] - [$cell_box yMin]}]
        set distance [expr {abs([$cell_box xCenter] - $pin_x) + abs([$cell_box yCenter] - $pin_y)}]
        if {$distance <= $reach} continue
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            utl::warn FLW 958 "$name: [$inst getName] is fixed, [format %.1f [expr {$distance / $units}]] um from its pin"
            incr left
            continue
        }
        # the nearest spot inside the core, the legalizer takes it to a row
        set new_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set new_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation [expr {int($new_x)}] [expr {int($new_y)}]
        utl::info FLW 959 [format "%s: %s moved beside its pin, %.1f um away before" $name [$inst getName] [expr {$distance / $units}]]
        incr moved
    }
    utl::info FLW 959 "port cells: $moved moved, $left left in place"
}
