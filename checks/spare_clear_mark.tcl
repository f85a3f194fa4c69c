source [file join [file dirname [info script]] spare_use.tcl]

foreach name {CHECK_ODB FAULT_ODB FAULT_CELL} {
    if {![info exists ::env($name)]} {
        puts "spare_clear_mark: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# the cell must be a free spare, which its group's tie net tells
set inst [$block findInst $::env(FAULT_CELL)]
set parsed [spare_name $::env(FAULT_CELL)]
if {$inst eq "NULL" || ![llength $parsed]} {
    puts "spare_clear_mark: no spare $::env(FAULT_CELL) in $::env(CHECK_ODB)"
    exit 1
}
set tie_net ""
foreach candidate [$block getInsts] {
    if {[spare_name [$candidate getName]] eq [list [lindex $parsed 0] tielo]} {
        set tie_net [[$candidate findITerm L] getNet]
    }
}
set inputs [dict get $spare_inputs [lindex $parsed 1]]
foreach pin $inputs {
    if {$tie_net eq "" || $tie_net eq "NULL" || [[$inst findITerm $pin] getNet] ne $tie_net} {
        puts "spare_clear_mark: $::env(FAULT_CELL) is not free, since its pin $pin is off its group's tie net"
        exit 1
    }
}
if {![$inst isDoNotTouch]} {
    puts "spare_clear_mark: $::env(FAULT_CELL) carries no dont_touch mark in $::env(CHECK_ODB)"
    exit 1
}

$inst setDoNotTouch false
write_db $::env(FAULT_ODB)
puts "cleared the dont_touch mark of $::env(FAULT_CELL) into $::env(FAULT_ODB)"
