# parasitics of one corner, extracted by OpenRCX from the final DEF as sign-off extracts them
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# OpenRCX takes via resistance from the technology alone, so the via values of the layer file (kohm) go there.
set channel [open $::env(LAYER_PARASITICS_FILE)]
foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
}
close $channel

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
