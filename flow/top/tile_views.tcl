# Lane tile views: its abstract, and its timing view where the tile flow has written one

read_lef $::env(TILE_LEF)
if {[info exists ::env(TILE_LIB)] && [file exists $::env(TILE_LIB)]} {
    read_liberty $::env(TILE_LIB)
} else {
    puts "Note: no timing view of mrx_tile, so paths into and out of the tiles are not timed"
}
