source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
spare_free_sites $block $halo_x $halo_y

# spare groups
# Three columns and four rows of groups over the logic: the middle column on the core's centre line
# and the outer ones against the tap banks' halos, on the side away from the middle. The first row
# lies in the strip between the pin edge and the banks' halos, and the others follow at an even
# pitch that ends half a pitch short of the far edge of the core.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $banks] != 2} {
    utl::error FLW 973 "expected two tap banks, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]
set left_box [[lindex $banks 0 1] getBBox]
set right_box [[lindex $banks 1 1] getBBox]
set columns [list [expr {[$left_box xMin] - $halo_x}] [expr {([$core xMin] + [$core xMax]) / 2}] \
    [expr {[$right_box xMax] + $halo_x}]]

if {$::env(PIN_EDGE) eq "bottom"} {
    set first_row [expr {([$core yMin] + min([$left_box yMin], [$right_box yMin]) - $halo_y) / 2.0}]
    set pitch [expr {([$core yMax] - $first_row) / 3.5}]
} else {
    set first_row [expr {([$core yMax] + max([$left_box yMax], [$right_box yMax]) + $halo_y) / 2.0}]
    set pitch [expr {([$core yMin] - $first_row) / 3.5}]
}

set clock [[$block findBTerm clk] getNet]
set number 1
foreach x $columns {
    for {set row 0} {$row < 4} {incr row} {
        spare_group $block $number $x [expr {round($first_row + $row * $pitch)}] $clock
        incr number
    }
}
spare_protect
