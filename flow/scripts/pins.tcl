# partition pins
# Every pin lies on the spine-facing edge in the half nearer the hub, and clk at the inner corner.
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
set die_bottom [expr {[$die yMin] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set middle [expr {($die_left + $die_right) / 2.0}]

if {$::env(PIN_SPAN) eq "right"} {
    lassign [list $middle $die_right] span_begin span_end
    set corner_x [expr {$die_right - 0.5}]
} else {
    lassign [list $die_left $middle] span_begin span_end
    set corner_x [expr {$die_left + 0.5}]
}
set corner_y [expr {$::env(PIN_EDGE) eq "bottom" ? $die_bottom : $die_top}]

place_pin -pin_name clk -layer M5 -location [list $corner_x $corner_y] -force_to_die_boundary

set signal_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getName] ne "clk"} {
        lappend signal_pins [$port getName]
    }
}
set_io_pin_constraint -pin_names $signal_pins -region $::env(PIN_EDGE):[format %.3f $span_begin]-[format %.3f [expr {$span_end - 1.0}]]
