# Picture of the routed tile, every routing layer shown

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false

# The whole die, named, since the viewer has no size of its own here
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 600 $::env(IMAGE)
