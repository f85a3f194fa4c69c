# constraints of one mode, evaluated on the final layout at one corner and written with every value literal
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# as sign-off reads them, with the tree built and the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $sdc.written
set channel [open $sdc.written]
set text [read $channel]
close $channel
file delete $sdc.written

set channel [open $sdc w]
puts $channel "# written by make handoff (flow/scripts/handoff_sdc.tcl) from $::env(HANDOFF_CONSTRAINTS)"
puts $channel "# on the final layout at the $::env(HANDOFF_CORNER) corner, in ps and fF"
puts -nonewline $channel $text
close $channel

# port budgets count from these registers at this corner
foreach pin [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    puts "REFERENCE $::env(HANDOFF_CORNER) [lindex [regexp -inline {\{([^\}]*)\}} $pin] 1]"
}
