# Crossbar top abstract for chip integration

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_db $::env(RESULTS)/final.odb

# The top routes up to M7 and carries its grid on M8 and M9, so every layer over the macro is taken.
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
