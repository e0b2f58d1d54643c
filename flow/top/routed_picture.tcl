# Picture of the routed top: the signal layers M2 to M7, without the M8 and M9 mesh, and the tiles as their outlines

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Blockages/*" visible false
foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The whole die, named, since the viewer has no size of its own here
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 800 $::env(IMAGE)
