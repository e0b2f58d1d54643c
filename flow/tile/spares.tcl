# Spare groups of the lane tile

source flow/common/spares.tcl

# The groups go in after the constraint check, since their flops have tied clock pins that the check would call
# unclocked. They lie on a grid over the registers, close enough that every register is within about 27 um of a
# centre before legalization moves anything: four groups, one in each quarter.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set centres {}
set group 0
foreach {x y} [spare_grid [origin_box [registers]] 27.0 $dbu] {
    lappend centres $group $x $y
    incr group
}
spare_groups $block $centres

# Legalization
detailed_placement
check_placement -verbose
global_connect
check_supply
report_spares $::env(REPORTS)/place_spares.txt
