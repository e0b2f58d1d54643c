# Tile power grid: M1 and M2 rails, M5 straps, M6 supply wires in pairs of own tracks, pins under the top's M7 stubs

source flow/common/platform.tcl
read_db $::env(RESULTS)/2_floorplan.odb
source flow/tile/grid.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# Strap offsets count from the core's corner to the strap's centre.
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
foreach net {VDD VSS} {
    add_pdn_stripe -grid tile -layer M5 -nets $net -width $m5_strap_width -pitch $supply_period \
        -offset [expr {[dict get $supply_x $net] - $core_left}]
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# M6 supply wires
# Single-track wires in pairs, since a wider M6 wire needs 72 nm spacing and would cover the reserved tracks beside
# them. They are drawn here with a plain M5-M6 via at each strap, because the grid generator makes no via where the
# crossing is narrower than the via's enclosures.
# The two wires of a pair lie 64 nm apart, so cuts one above the other would stand 32 nm apart against V5's 33 nm.
# Each via therefore sits 24 nm off the strap's centre line, the lower wire's to the west and the upper wire's to
# the east, which puts the cuts 40 nm apart corner to corner and leaves 24 nm of M5 beside each.
set m6 [[ord::get_db_tech] findLayer M6]
set via [[ord::get_db_tech] findVia VIA56]
set via_shift [dict create [lindex $m6_own_offsets 0] -0.024 [lindex $m6_own_offsets 1] 0.024]
set half_width [expr {round($m6_supply_width * $dbu / 2)}]
set core_right [$core xMax]
foreach net {VDD VSS} {
    set wiring [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach y [supply_m6_tracks $net [expr {[$core yMax] / double($dbu)}]] {
        set center [expr {round($y * $dbu)}]
        if {$center < [$core yMin]} continue
        odb::dbSBox_create $wiring $m6 [$core xMin] [expr {$center - $half_width}] \
            $core_right [expr {$center + $half_width}] STRIPE
        set shift [dict get $via_shift [format %.3f [expr {$y - floor($y / $grid_step) * $grid_step}]]]
        foreach x [supply_columns $supply_x $net [expr {$core_right / double($dbu)}]] {
            odb::dbSBox_create $wiring $via [expr {round(($x + $shift) * $dbu)}] $center STRIPE
        }
    }
}

# Supply pins
# Only the pieces of the M6 wires under the top's M7 stubs are pins, so the tile's own drop analysis includes the
# drop along M6.
set half_length [expr {round($supply_pin_length * $dbu / 2)}]
foreach {net type} {VDD POWER VSS GROUND} {
    set supply [$block findNet $net]
    set wires {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6 && ![$box isVia]} {
                lappend wires [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set pin [odb::dbBTerm_create $supply $net]
    $pin setSigType $type
    $pin setIoType INOUT
    $pin setSpecial
    set count 0
    foreach wire $wires {
        lassign $wire left right y
        foreach x [supply_columns $stub_x $net $side] {
            set center [expr {round($x * $dbu)}]
            if {$center - $half_length < $left || $center + $half_length > $right} continue
            set shape [odb::dbBPin_create $pin]
            odb::dbBox_create $shape $m6 [expr {$center - $half_length}] [expr {$y - $half_width}] \
                [expr {$center + $half_length}] [expr {$y + $half_width}]
            $shape setPlacementStatus FIRM
            incr count
        }
    }
    puts "$net: [llength $wires] M6 wires, $count pins"
}

# Checks
# Every M6 supply wire lies on one of the tile's own tracks, and no signal pin comes nearer a supply wire than the
# wide-wire spacing.
set own {}
foreach offset $m6_own_offsets {
    lappend own [expr {round($offset * $dbu)}]
}
set step [expr {round($grid_step * $dbu)}]
set spacing [expr {round(0.072 * $dbu)}]
set faults 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {$layer eq $m6 && ([$box yMin] + [$box yMax]) / 2 % $step ni $own} {
                puts "supply wire off the tile's own M6 tracks at y [expr {[$box yMin] / double($dbu)}]"
                incr faults
            }
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] in {POWER GROUND}} continue
                foreach shape [[lindex [$bterm getBPins] 0] getBoxes] {
                    if {[$shape getTechLayer] ne $layer} continue
                    set dx [expr {max([$shape xMin] - [$box xMax], [$box xMin] - [$shape xMax])}]
                    set dy [expr {max([$shape yMin] - [$box yMax], [$box yMin] - [$shape yMax])}]
                    if {max($dx, $dy) < $spacing} {
                        puts "pin [$bterm getName] too near $net on [$layer getName]"
                        incr faults
                    }
                }
            }
        }
    }
}
if {$faults} {
    error "$faults faults in the power grid"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/3_pdn.odb
