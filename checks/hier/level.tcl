# Cell mix, hold-buffer area and routing layers of one level's layout

source checks/hier/verdict.tcl
source flow/tile/grid.tcl
source flow/common/cells.tcl

set level $::env(LEVEL)

# The figures become the summary only at the end, so that a stopped run leaves none.
set summary [open $::env(OUT).partial w]

proc record {key value} {
    puts $::summary "$key $value"
    flush $::summary
}

read_layout read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_layout read_lef $lef
}
if {$level eq "top"} {
    read_layout read_lef $::env(TILE_LEF)
}
read_layout read_def $::env(DEF)
record level $level
record layout $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Cells, as the flow's stage reports count them
set census [level_cells]
record cells [dict get $census cells]
foreach {key flavor} {lvt_cells L rvt_cells R slvt_cells SL} {
    record $key [dict get $census $flavor]
}
record cell_area_um2 [format %.2f [dict get $census area_um2]]
record hold_cells [dict get $census hold_cells]
record hold_area_um2 [format %.2f [dict get $census hold_area_um2]]

# Routing layers
# Layers of signal wires and vias, layers of supply wires, and, in the tile, signal shapes on the top's M6 tracks.
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
set first [expr {round($m6_first * $dbu)}]
set step [expr {round($grid_step * $dbu)}]

proc via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Whether a box covers one of the top's M6 tracks
proc on_reserved {bottom top} {
    global first step half
    set nearest [expr {$first + round(double(($bottom + $top) / 2 - $first) / $step) * $step}]
    foreach y [list [expr {$nearest - $step}] $nearest [expr {$nearest + $step}]] {
        if {$bottom < $y + $half && $top > $y - $half} {
            return 1
        }
    }
    return 0
}

set signal_layers [dict create]
set supply_layers [dict create]
set routed 0
set reserved 0
set examples {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set layers [via_layers $shape]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                dict incr signal_layers $layer
            }
            if {$level eq "tile" && "M6" in $layers && [on_reserved [$shape yMin] [$shape yMax]]} {
                incr reserved
                if {[llength $examples] < 5} {
                    lappend examples "[$net getName] at ([um [$shape xMin]], [um [$shape yMin]])"
                }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {[$net getSigType] in {POWER GROUND}} {
                    dict incr supply_layers $layer
                } else {
                    dict incr signal_layers $layer
                }
            }
        }
    }
}
record routed_nets $routed
record signal_layers [lsort [dict keys $signal_layers]]
record supply_layers [lsort [dict keys $supply_layers]]
if {$level eq "tile"} {
    record reserved_track_shapes $reserved
    record reserved_track_examples [join $examples {; }]
}
record complete yes
close $summary
file rename -force $::env(OUT).partial $::env(OUT)
