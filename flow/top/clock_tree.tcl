# nclk distribution: root, spine, region drivers and one driver per tile clock pin
#
# The root takes nclk at its pin, at mid height on the west edge. The west region drives its own registers and the
# tiles of columns 0 and 1, the east region its registers and columns 2 and 3. Both region drivers hang on mirrored
# branches of a repeated spine that runs round the array through the south margin. No cell may stand over the array
# or in its channels, so every tile's driver sits at the inner edge of its region at the height of the tile's clock
# pin, and the wire runs over the row on M6 and M7. The register trees below each region's register root are left
# to the tree builder, and the delay buffers that balance the whole to the balancing procedures.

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
    foreach driver [concat [dict get $tile_drivers $side] [dict get $register_roots "$side registers"]] {
        lappend loads "[$driver getName]/A"
    }
    dict set region_drivers $side [clock_buffer $region_cell clock_$side $loads [um $x] [um $channel_y]]
}

# Spine through the south margin, and its two branches
# No cell may stand over the array or in its channels, so a feed straight across the middle channel is one wire of
# some 315 um. The layout tool and sign-off timed such a wire 118 ps apart at FF (run R5), which no balance in the
# flow can follow. The clock therefore goes round the array through the rows of the west region and the south
# margin, with a repeater every 150 um or less, about the spacing at which a repeated M6 wire is fastest. A spine runs down the west region and along the margin to its middle,
# where a centre buffer feeds two mirrored branches: one along the margin to the east region and up to its driver,
# the other back along the margin to the west region and up to its driver. Both region drivers are then reached
# through the same cells and the same lengths of wire, and no wire is long enough for the two timers to part.
set margin_y [expr {[[[dict get $tiles 0] getBBox] yMin] / 2}]
set centre_x [expr {[$die xMax] / 2}]
set west_x [expr {$west_inner / 2}]
set east_x [expr {[$die xMax] - $west_x}]
set segment [expr {round(150.0 * $dbu)}]
set spine_cell BUFx16f_ASAP7_75t_SL
set margins [$block findGroup margins]
set margin_boxes [[$block findRegion margins] getBoundaries]

# Points at equal steps of at most one segment along a path of corners, its end included
proc waypoints {corners} {
    global segment
    set legs {}
    set length 0
    foreach {x1 y1} [lrange $corners 0 end-2] {x2 y2} [lrange $corners 2 end] {
        if {$x2 eq ""} break
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend legs [list $x1 $y1 $x2 $y2 $leg]
        incr length $leg
    }
    set count [expr {max(1, int(ceil(double($length) / $segment)))}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {double($length) * $step / $count}]
        foreach leg $legs {
            lassign $leg x1 y1 x2 y2 size
            if {$along <= $size || $leg eq [lindex $legs end]} {
                set share [expr {$size ? min(1.0, $along / $size) : 1.0}]
                lappend points [list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]]
                break
            }
            set along [expr {$along - $size}]
        }
    }
    return $points
}

# A chain of spine buffers through the points, the last driving the loads; returns the first buffer.
proc spine_chain {name points loads} {
    global spine_cell margins margin_boxes
    set index [llength $points]
    foreach point [lreverse $points] {
        lassign $point x y
        set buffer [clock_buffer $spine_cell ${name}_$index $loads [um $x] [um $y]]
        foreach box $margin_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $margins addInst $buffer
            }
        }
        set loads [list "[$buffer getName]/A"]
        incr index -1
    }
    return $buffer
}

set branch_heads {}
foreach side {west east} {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set points [waypoints [list $centre_x $margin_y $x $margin_y $x $channel_y]]
    # The early registers' root hangs on a feed buffer at the branch's end, one stage ahead of the region driver, so
    # that the balance reaches their lead with delay buffers from the early side.
    set feed [clock_buffer $region_cell clock_feed_${side}_early \
        [list "[[dict get $register_roots "$side early"] getName]/A"] [um $x] [um $channel_y]]
    dict set branch_heads $side [spine_chain clock_branch_$side $points \
        [list "[[dict get $region_drivers $side] getName]/A" "[$feed getName]/A"]]
}
set centre [clock_buffer $spine_cell clock_centre \
    [list "[[dict get $branch_heads west] getName]/A" "[[dict get $branch_heads east] getName]/A"] \
    [um $centre_x] [um $margin_y]]
$margins addInst $centre
set root_x [expr {[$clock_port xMax] + $edge_gap}]
set spine_points [waypoints [list $root_x $root_y $west_x $root_y $west_x $margin_y $centre_x $margin_y]]
set spine_head [spine_chain clock_spine [lrange $spine_points 0 end-1] [list "[$centre getName]/A"]]

# Root at the clock pin
set root [clock_buffer $root_cell clock_root [list "[$spine_head getName]/A"] [um $root_x] [um $root_y]]

# Wires over the array and round it
# The tile clocks keep to M6 and M7 like the port buses, and so do the spine and its branches.
set over_array {}
foreach driver [concat [dict get $tile_drivers west] [dict get $tile_drivers east]] {
    lappend over_array [[output_net $driver] getName]
}
set spine_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|spine|centre|branch)} [$inst getName]]} {
        lappend spine_nets [[output_net $inst] getName]
    }
}
if {[info commands layout_net_layers] ne ""} {
    layout_net_layers M6-M7 $over_array
    layout_net_layers M6-M7 $spine_nets
}

# Wide spine
# Each spine stage spends about a third of its delay in its wire, and the insertion to the latest tile register had
# 1.2 ps to spare (run R11). The spine and its branches run through the regions and the margin, clear of the
# tiles' M6 tracks, so they take double width and spacing on M6 and M7, which halves their resistance.
if {[info commands layout_wide_wires] ne ""} {
    layout_wide_wires clock_spine M6:M7 $spine_nets
}
foreach net [concat $over_array $spine_nets] {
    set_dont_touch $net
}
