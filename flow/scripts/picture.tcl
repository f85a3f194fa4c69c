# layout picture of a DEF, for the README and runs/
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# without a window, the image needs its area given
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
               [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

# the supply mesh would hide the design: its wires and pins leave this session's copy only
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
# a picture of a change shows only the wires of the nets that it routed again, within the area given
if {[info exists ::env(PICTURE_NETS)]} {
    set handle [open $::env(PICTURE_NETS)]
    set kept [split [string trim [read $handle]] "\n"]
    close $handle
    foreach net [$block getNets] {
        if {![$net isSpecial] && [lsearch -exact $kept [$net getName]] < 0 && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
