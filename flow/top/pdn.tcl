# Top power grid: region rails and straps, M8 and M9 mesh, M7 stubs down to the tiles' M6 supply pins

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_db $::env(RESULTS)/2_floorplan.odb
source flow/top/regions.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tile supply pins
# The tile's VDD and VSS pins are short M6 pieces in columns at a fixed pitch. Each column gets an M7 stub, so the
# stub places come from the abstract: the x of the first column of each net and the pitch between columns.
set tile_master [[ord::get_db] findMaster mrx_tile]
foreach net {VDD VSS} {
    set columns {}
    foreach mpin [[$tile_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set columns [lsort -integer -unique $columns]
    if {[llength $columns] < 2} {
        error "mrx_tile has [llength $columns] columns of $net pins on M6"
    }
    dict set stub_x $net [lindex $columns 0]
    set stub_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
}
if {[dict get $stub_x VSS] < [dict get $stub_x VDD]} {
    error "the abstract's first VSS column lies west of its first VDD column"
}

# Region grid
# Rails follow the rows of the regions and margins, and M5 straps at the tiles' supply period join them to the mesh.
# The straps and their via stacks must stay out of the gaps and channels, where the top's wires cross on M5 and
# M6, so an M5 obstruction covers the band between the regions while the grid is built.
set rows [tile_rows]
set west_edge [[lindex [[$block findRegion west0] getBoundaries] 0] xMax]
set east_edge [[lindex [[$block findRegion east0] getBoundaries] 0] xMin]
set band_obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    $west_edge [lindex [dict get $rows 0] 1] $east_edge [lindex [dict get $rows 3] 3]]
set period [expr {$stub_pitch / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$period / 2 - 0.12}] -pitch $period -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Mesh
# M8 and M9 carry power alone, at twice the tiles' supply period. The V8 cuts need a pitch the deck accepts.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$period - 1.6}] -pitch [expr {2 * $period}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$period - 1.6}] -pitch [expr {2 * $period}] -offset 2.0
# The stacks from the M5 straps to M8 pass V6, which wants 45 nm between cuts, and their M6 and M7 pads may be no
# taller than 0.64 um, so each stack gets a wider cut pitch and at most four rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# One M7 stub over each column of supply pins, from the tile's M6 up to the M8 mesh; the grid trims each stub to
# the span between its outermost connections. In a tile's grid the offset places the first stub's centre line.
# V6 cuts need the pitch that the deck accepts.
set stub_width 0.16
define_pdn_grid -name tile -macro -cells mrx_tile -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid tile -layer M7 -width $stub_width \
    -spacing [expr {([dict get $stub_x VSS] - [dict get $stub_x VDD]) / double($dbu) - $stub_width}] \
    -pitch $period \
    -offset [expr {[dict get $stub_x VDD] / double($dbu)}]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen
odb::dbObstruction_destroy $band_obstruction

# One V6 via for each pin pair
# The tile's M6 supply pins come in pairs of single-track wires one M6 pitch apart, and a via on each would leave
# their cuts 32 nm apart, where the deck wants 45. The tile joins the two wires below M6, so each stub keeps the
# via on the lower wire of a pair and drops the one above it.
set pin_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set dropped 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7* [[$box getBlockVia] getName]]} {
                dict set vias "[$box xCenter] [$box yCenter]" $box
            }
        }
        dict for {place box} $vias {
            lassign $place x y
            if {[dict exists $vias "$x [expr {$y - $pin_pitch}]"]} {
                odb::dbSBox_destroy $box
                incr dropped
            }
        }
    }
}
puts "V6 vias dropped over the upper wire of a pin pair: $dropped"

# Checks
# M8 and M9 have no resistance in the platform's parasitics; the extraction rules' figures stand in for the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The cells are not placed yet, so only the grid and the tiles' pins are judged.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS)/3_pdn.odb
