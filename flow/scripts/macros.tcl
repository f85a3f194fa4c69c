# tap banks
# Both banks sit flush against the outer edge, either side of the middle, with their pins facing each other.
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set middle [expr {($core_left + $core_right) / 2.0}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lsort -index 0 $banks]
if {[llength $banks] != 2} {
    utl::error FLW 901 "expected two tap banks, found [llength $banks]"
}

lassign [lindex $banks 0] left_name left_bank
lassign [lindex $banks 1] right_name right_bank
set width [expr {[[$left_bank getMaster] getWidth] / double($units)}]
set height [expr {[[$left_bank getMaster] getHeight] / double($units)}]

# the pin edge is the spine side, so the banks go to the opposite one
# The banks' pins lie on M4 tracks when their origin is on the M4 pitch, taken inside the core.
set pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($units)}]
if {$::env(PIN_EDGE) eq "bottom"} {
    set bank_y [expr {floor(($core_top - $height) / $pitch + 1e-6) * $pitch}]
} else {
    set bank_y [expr {ceil($core_bottom / $pitch - 1e-6) * $pitch}]
}
set half_gap [expr {$::env(BANK_GAP) / 2.0}]

place_macro -macro_name $left_name -location [list [expr {$middle - $half_gap - $width}] $bank_y] -orientation MY -exact
place_macro -macro_name $right_name -location [list [expr {$middle + $half_gap}] $bank_y] -orientation R0 -exact

foreach bank [list $left_bank $right_bank] {
    $bank setPlacementStatus FIRM
    set box [$bank getBBox]
    utl::info FLW 902 "[$bank getName] [$bank getOrient] at [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]"
}
