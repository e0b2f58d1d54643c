# nclk distribution: root, trunk, region drivers and one driver per tile clock pin
#
# The root takes nclk at its pin, at mid height on the west edge. The west region drives its own registers and the
# tiles of columns 0 and 1. A trunk along the middle horizontal channel carries the clock to the east region, which
# drives its registers and columns 2 and 3. No cell may stand over the array or in its channels, so every tile's
# driver sits at the inner edge of its region at the height of the tile's clock pin, and the wire runs over the
# row on M6 and M7. The west side gets a twin of the trunk, so that both sides reach their region drivers
# through the same cells. The register trees below each region's register root are left to the tree builder, and
# the delay buffers that balance the whole to the balancing procedures.

proc pin_path {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# A clock buffer for some load pins, at a place in microns; returns the instance.
proc clock_buffer {cell name pins x y} {
    global block
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name \
        -net_name ${name}_net]
    return [$block findInst [get_full_name $buffer]]
}

set die [$block getDieArea]
set middle_x [expr {[$die xMax] / 2}]
set west_inner 0
set east_inner [$die xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $middle_x} {
        set west_inner [expr {max($west_inner, [$box xMax])}]
    } elseif {[$box xMin] > $middle_x} {
        set east_inner [expr {min($east_inner, [$box xMin])}]
    }
}

# Tiles and the heights of the middle channel
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrx_tile"} continue
    regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
    dict set tiles $lane $inst
}
set channel_y [expr {([[[dict get $tiles 4] getBBox] yMax] + [[[dict get $tiles 8] getBBox] yMin]) / 2}]
set clock_port [[$block findBTerm nclk] getBBox]
set root_y [expr {([$clock_port yMin] + [$clock_port yMax]) / 2}]

# Registers clocked ahead of the rest
# The registers that take an input port's data through buffers alone, since an input's budget starts at the mean
# arrival with no minimum delay and every register later than that needs delay cells for hold. And the nclk reset
# synchronizer, whose output gates the valid outputs on both edges and so crosses the array within a cycle.
set early_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {D SI}} {
                    dict set early_registers $inst 1
                } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
}
foreach inst [$block getInsts] {
    if {[string match u_nclk_reset_sync.* [$inst getName]]} {
        dict set early_registers $inst 1
    }
}

# Sinks of nclk by side and group
set clock_net [$block findNet nclk]
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "mrx_tile"} continue
    set side [expr {[lindex [$inst getLocation] 0] < $middle_x ? "west" : "east"}]
    set group [expr {[dict exists $early_registers $inst] ? "early" : "registers"}]
    dict lappend sinks "$side $group" [pin_path $iterm]
}

# Cells
set root_cell BUFx16f_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set region_cell BUFx16f_ASAP7_75t_SL
set tile_cell BUFx12f_ASAP7_75t_SL
set register_cell BUFx16f_ASAP7_75t_SL
set edge_gap [expr {round(2.0 * $dbu)}]

# Tile drivers, at the inner edge of their region, level with the tile's clock pin
set tile_drivers {west {} east {}}
dict for {lane tile} $tiles {
    set iterm [$tile findITerm nclk]
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$lane % 4 < 2 ? "west" : "east"}]
    set x [expr {$side eq "west" ? $west_inner - $edge_gap : $east_inner + $edge_gap}]
    set driver [clock_buffer $tile_cell clock_tile_$lane [list [pin_path $iterm]] [um $x] [um $pin_y]]
    dict lappend tile_drivers $side $driver
}

# Register roots, at mid height in the middle of their region, one for the early registers and one for the rest
set register_roots {}
foreach side {west east} {
    set x [expr {$side eq "west" ? $west_inner / 2 : ($east_inner + [$die xMax]) / 2}]
    foreach group {registers early} {
        dict set register_roots "$side $group" [clock_buffer $register_cell clock_${side}_$group \
            [dict get $sinks "$side $group"] [um $x] [um $channel_y]]
    }
}

# Region drivers, at the inner edge of each region level with the middle channel
set region_drivers {}
foreach side {west east} {
    set x [expr {$side eq "west" ? $west_inner - $edge_gap : $east_inner + $edge_gap}]
    set loads {}
    foreach driver [concat [dict get $tile_drivers $side] [dict get $register_roots "$side registers"] \
            [dict get $register_roots "$side early"]] {
        lappend loads "[$driver getName]/A"
    }
    dict set region_drivers $side [clock_buffer $region_cell clock_$side $loads [um $x] [um $channel_y]]
}

# Trunk to the east region, and its twin in the west region
# The trunk is a plain M6 wire of some 315 um in one piece. The west side gets a wire of the same kind and length,
# so that both sides follow each other across the corners and under any model of a long wire's delay, where delay
# buffers would follow the trunk at one corner and in one model only. The twin runs down the west region to its
# south end, up its whole height and back to the middle, through the same cells as the east side: a launch buffer,
# a receiving buffer at the end of the long wire, and the region driver. With the twin in two pieces of 150 um
# instead, the extracted layout had the east registers 100 ps after the west ones at FF in sign-off's timing,
# against 40 ps in the layout tool's. A trunk 0.16 um wide was tried too: the router, short of room for it on M6 in
# the middle of the channel, took it down to M2 and M4, which made it three times slower.
set receive_x [dict create west [expr {$west_inner - 2 * $edge_gap}] east [expr {$east_inner + 2 * $edge_gap}]]
set receivers {}
dict set receivers east [clock_buffer $trunk_cell clock_east_receive \
    [list "[[dict get $region_drivers east] getName]/A"] [um [dict get $receive_x east]] [um $channel_y]]
dict set receivers west [clock_buffer $trunk_cell clock_west_receive \
    [list "[[dict get $region_drivers west] getName]/A"] [um [dict get $receive_x west]] \
    [um [expr {[$die yMax] - $edge_gap}]]]
set trunk [clock_buffer $trunk_cell clock_trunk [list "[[dict get $receivers east] getName]/A"] \
    [um [expr {$west_inner - 3 * $edge_gap}]] [um $channel_y]]
set trunk_net [output_net $trunk]
set twin [clock_buffer $trunk_cell clock_west_twin [list "[[dict get $receivers west] getName]/A"] \
    [um [expr {$west_inner - 3 * $edge_gap}]] [um [expr {[$die yMin] + $edge_gap}]]]

# Root at the clock pin
set root_loads [list "[$trunk getName]/A" "[$twin getName]/A"]
set root [clock_buffer $root_cell clock_root $root_loads [um [expr {[$clock_port xMax] + $edge_gap}]] [um $root_y]]

# Wires over the array, and the twin's
# The tile clocks keep to M6 and M7 like the port buses, the trunk to M6 in its channel and the twin to M7 above
# the west region.
set over_array [list [$trunk_net getName]]
foreach driver [concat [dict get $tile_drivers west] [dict get $tile_drivers east]] {
    lappend over_array [[output_net $driver] getName]
}
set twin_nets [list [[output_net $root] getName] [[output_net $twin] getName] \
    [[output_net [dict get $receivers west]] getName]]
if {[info commands layout_net_layers] ne ""} {
    layout_net_layers M6-M7 $over_array
    layout_net_layers M6-M7 $twin_nets
}
foreach net [concat $over_array $twin_nets] {
    set_dont_touch $net
}
