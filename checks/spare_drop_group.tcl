foreach name {CHECK_ODB FAULT_ODB FAULT_GROUP} {
    if {![info exists ::env($name)]} {
        puts "spare_drop_group: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set dropped 0
foreach inst [$block getInsts] {
    if {[string match "spare_g$::env(FAULT_GROUP)_*" [$inst getName]]} {
        $inst setDoNotTouch false
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch false
            }
        }
        odb::dbInst_destroy $inst
        incr dropped
    }
}
if {!$dropped} {
    puts "spare_drop_group: no group $::env(FAULT_GROUP) in $::env(CHECK_ODB)"
    exit 1
}
write_db $::env(FAULT_ODB)
puts "dropped the $dropped cells of group $::env(FAULT_GROUP) into $::env(FAULT_ODB)"
