foreach name {CHECK_ODB FAULT_ODB} {
    if {![info exists ::env($name)]} {
        puts "error_clock_rename: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_ODB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^error_clk(buf|feed)_([0-9]+)$} [$inst getName] -> kind index]} {
        $inst rename clock_$kind$index
        incr renamed
    }
}
if {!$renamed} {
    puts "error_clock_rename: no error clock buffer in $::env(CHECK_ODB)"
    exit 1
}
write_db $::env(FAULT_ODB)
puts "renamed $renamed error clock buffers into $::env(FAULT_ODB)"
