# Top filler cells in every gap of the rows, after routing

source flow/common/platform.tcl
source flow/common/checks.tcl
read_lef $::env(TILE_LEF)
read_db $::env(RESULTS)/9_eco.odb

# Fill
# The fillers carry only the rails, so they go in after routing without touching a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply

write_db $::env(RESULTS)/10_fill.odb
