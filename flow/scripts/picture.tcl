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

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
