# Top floorplan: port regions, tile array, rows, blockages, pins, ties and taps

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_verilog $::env(NETLIST)
link_design mrx_top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Tile step
# Outline, step and every offset below are multiples of 0.192 um, the common pitch of M4 to M7, so the tracks of
# every tile lie on the top's own. The step is the largest one whose channel stays within 10 um.
set grid [expr {round(0.192 * $dbu)}]
set tile_master [[ord::get_db] findMaster mrx_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
if {$tile_width % $grid || $tile_height % $grid} {
    error "the tile outline [expr {$tile_width / double($dbu)}] x [expr {$tile_height / double($dbu)}] um is off the 0.192 um step"
}
set channel_limit [expr {round(10.0 * $dbu)}]
set step_x [expr {($tile_width + $channel_limit) / $grid * $grid}]
set step_y [expr {($tile_height + $channel_limit) / $grid * $grid}]

# Regions
# West: cluster port registers, ring node, sequencer, configuration agent, reset logic and clock root. East: bank
# port registers. Each is set apart from the array by a gap for the top's wires, and the margins north and south
# hold the rows of tie cells for the array's outer inputs.
set west_width [expr {130 * $grid}]
set east_width [expr {104 * $grid}]
set gap [expr {52 * $grid}]
set margin [expr {52 * $grid}]
set array_left [expr {$west_width + $gap}]
set array_bottom $margin
set array_right [expr {$array_left + 3 * $step_x + $tile_width}]
set array_top [expr {$array_bottom + 3 * $step_y + $tile_height}]
set die_width [expr {$array_right + $gap + $east_width}]
set die_height [expr {$array_top + $margin}]
set east_left [expr {$die_width - $east_width}]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list 0 0 [um $die_width] [um $die_height]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/common/timing.tcl

# Tiles
# Lane i sits at row i/4 (row 0 south) and column i%4 (column 0 west), every tile in R0.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrx_tile"} continue
    if {![regexp {lanes\\?\[(\d+)} [$inst getName] -> lane]} {
        error "no lane in the tile name [$inst getName]"
    }
    dict set tiles $lane $inst
}
if {[dict size $tiles] != 16} {
    error "[dict size $tiles] tiles in the netlist"
}
dict for {lane inst} $tiles {
    set x [expr {$array_left + $lane % 4 * $step_x}]
    set y [expr {$array_bottom + $lane / 4 * $step_y}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Rows
# Rows lie only in the regions and the margins. A row beside the array keeps its west and east pieces.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $array_bottom || [$box yMin] >= $array_top} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site 0 $y $orient HORIZONTAL \
        [expr {$west_width / $site_width}] $site_width
    set east_start [expr {($east_left + $site_width - 1) / $site_width * $site_width}]
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL \
        [expr {($die_width - $east_start) / $site_width}] $site_width
}

# Blockages
# No cell goes into a channel or into the gaps between the regions and the array.
proc block_placement {x1 y1 x2 y2} {
    global block
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
block_placement $west_width $array_bottom $array_left $array_top
block_placement $array_right $array_bottom $east_left $array_top
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$array_left + $column * $step_x + $tile_width}]
    block_placement $x $array_bottom [expr {$x + $step_x - $tile_width}] $array_top
}
for {set row 0} {$row < 3} {incr row} {
    set y [expr {$array_bottom + $row * $step_y + $tile_height}]
    block_placement $array_left $y $array_right [expr {$y + $step_y - $tile_height}]
}

# Pins
source flow/top/pins.tcl

# Ties
# Every tile input on the array's outer sides gets a tie cell of its own, placed beside the pin in the region or
# margin that faces it, so no tie net crosses a channel or runs along an edge.
repair_tie_fanout -separation 0.5

# Undriven tile inputs
set undriven 0
foreach tile [dict values $tiles] {
    foreach iterm [$tile getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driven 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driven 1
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driven 1
                }
            }
        }
        if {!$driven} {
            incr undriven
            puts "undriven: [$tile getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$undriven} {
    error "$undriven tile inputs have no driver"
}

# Fences
source flow/top/regions.tcl
make_regions $west_width $east_left
assign_regions

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# Report
# Cell area counts the taps, and each plain flop as the scan flop that replaces it.
set cell_area 0
set region_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_}]
    if {$twin ne [$master getName]} {
        set master [[ord::get_db] findMaster $twin]
    }
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    incr region_area [expr {[$box dx] * [$box dy]}]
}
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report "die_um [um $die_width] x [um $die_height]"
puts $report "tile_um [um $tile_width] x [um $tile_height]"
puts $report "tile_step_um [um $step_x] x [um $step_y]"
puts $report "channel_um [um [expr {$step_x - $tile_width}]] x [um [expr {$step_y - $tile_height}]]"
puts $report "array_um [um $array_left] [um $array_bottom] [um $array_right] [um $array_top]"
puts $report "west_region_um [um $west_width]"
puts $report "east_region_um [um $east_width]"
puts $report [format "cell_area_um2 %.1f" [expr {$cell_area / double($dbu * $dbu)}]]
puts $report [format "row_area_um2 %.1f" [expr {$region_area / double($dbu * $dbu)}]]
puts $report [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $region_area}]]
close $report

write_db $::env(RESULTS)/2_floorplan.odb
