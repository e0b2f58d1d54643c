# Tile floorplan: square outline on the 0.192 um step, rows, tracks, pins and taps

source flow/common/platform.tcl
source flow/common/checks.tcl
read_verilog $::env(NETLIST)
link_design mrx_tile
source flow/tile/grid.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell area, each plain flop counted as the scan flop that replaces it after the floorplan
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_}]
    if {$twin ne [$master getName]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline and rows
# The side is the smallest multiple of the 0.192 um step whose rows hold the cells at 52% or less, so every tile
# pin and reserved track lands on the top's grid. Rows start 1.08 um in, a multiple of the site width, the row
# height and the M1 pitch, so that cell pins stay on the M1 and M2 tracks.
set utilization 0.52
set core_margin 1.080
set site_width 0.054
set row_height 0.270
for {set steps 200} {1} {incr steps} {
    set side [expr {$steps * $grid_step}]
    set rows [expr {int(($side - 2 * $core_margin) / $row_height)}]
    set sites [expr {int(($side - 2 * $core_margin) / $site_width)}]
    set row_area [expr {$rows * $row_height * $sites * $site_width}]
    if {$cell_area <= $utilization * $row_area} break
}
set side [format %.3f $side]
set core_top [expr {$core_margin + $rows * $row_height}]
set core_right [expr {$core_margin + $sites * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $side $side] \
    -core_area [list $core_margin $core_margin $core_right $core_top]

# Tracks
# The same offsets from the tile's corner as the top uses from its own, so tracks run on across the channels.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
# M6 gets only the tile's own two tracks of each step.
foreach offset $m6_own_offsets {
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch $grid_step
}
source flow/common/timing.tcl
check_constraints

# Tracks left to the top
# An obstruction on each reserved M6 track keeps the router's jogs and via pads off it.
set m6 [[ord::get_db_tech] findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
set right [expr {round($side * $dbu)}]
for {set y $m6_first} {$y < $side} {set y [expr {$y + $grid_step}]} {
    set center [expr {round($y * $dbu)}]
    odb::dbObstruction_create $block $m6 0 [expr {$center - $half}] $right [expr {$center + $half}]
}

# Pins
source flow/tile/pins.tcl

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Report
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "side_um %.3f" $side]
puts $report [format "core_um %.3f x %.3f" [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
close $report

write_db $::env(RESULTS)/2_floorplan.odb
