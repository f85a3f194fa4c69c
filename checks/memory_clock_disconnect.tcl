foreach name {CHECK_ODB FAULT_ODB} {
    if {![info exists ::env($name)]} {
        puts "memory_clock_disconnect: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_ODB)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    [$inst findITerm clk] disconnect
    write_db $::env(FAULT_ODB)
    puts "disconnected [$inst getName]/clk into $::env(FAULT_ODB)"
    exit 0
}
puts "memory_clock_disconnect: no memory in $::env(CHECK_ODB)"
exit 1
