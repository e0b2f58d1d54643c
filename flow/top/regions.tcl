# Region fences for placement
#
# Each region is cut into four bands, one for each tile row, and every cell joins the band of the row that it serves:
# a lane's port registers sit at the height of their tile row, as the floorplan's data flow has it. Global placement
# would otherwise pull every register that feeds a far tile to the region's inner edge and spread the crowd there up
# and down the region. A cell's side is its unit's: the bank ports east, all other units west. Its band is the one
# that most of its neighbours are in, through nets of a few pins, counting ports by their height and tile pins by
# their tile's row. The margins between the regions take only the tie cells of the array's north and south inputs.

proc tile_rows {} {
    global block
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mrx_tile"} continue
        regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
        set box [$inst getBBox]
        dict set rows [expr {$lane / 4}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $rows
}

# Creates the bands of the west and east regions and the margin fence.
proc make_regions {west_right east_left} {
    global block
    set die [$block getDieArea]
    set rows [tile_rows]
    set edges [list [$die yMin]]
    for {set row 1} {$row < 4} {incr row} {
        lappend edges [expr {([lindex [dict get $rows [expr {$row - 1}]] 3] + [lindex [dict get $rows $row] 1]) / 2}]
    }
    lappend edges [$die yMax]
    foreach {side left right} [list west [$die xMin] $west_right east $east_left [$die xMax]] {
        for {set row 0} {$row < 4} {incr row} {
            set region [odb::dbRegion_create $block $side$row]
            odb::dbBox_create $region $left [lindex $edges $row] $right [lindex $edges [expr {$row + 1}]]
            $region setRegionType INCLUSIVE
            odb::dbGroup_create $region $side$row
        }
    }
    set array_bottom [lindex [dict get $rows 0] 1]
    set array_top [lindex [dict get $rows 3] 3]
    set margins [odb::dbRegion_create $block margins]
    odb::dbBox_create $margins $west_right [$die yMin] $east_left $array_bottom
    odb::dbBox_create $margins $west_right $array_top $east_left [$die yMax]
    $margins setRegionType EXCLUSIVE
    odb::dbGroup_create $margins margins
}

# The band of a side that holds a height.
proc band_at {side y} {
    global block
    for {set row 0} {$row < 4} {incr row} {
        set box [lindex [[$block findRegion $side$row] getBoundaries] 0]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return 3
}

proc region_side {name} {
    regsub {\d+$} $name {}
}

proc tie_output {inst} {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} {
        return ""
    }
    $inst findITerm [expr {[string match TIELO* $master] ? "L" : "H"}]
}

# Gives each cell outside every group its side and band, and adds it to that group.
proc assign_regions {} {
    global block
    set middle [expr {[[$block getDieArea] xMax] / 2}]

    # Sides and bands that ports stand for, and bands that tile pins stand for
    set seeds {}
    foreach bterm [$block getBTerms] {
        set pins [$bterm getBPins]
        if {[llength $pins]} {
            set box [[lindex $pins 0] getBBox]
            dict set seeds $bterm [list [expr {[$box xMin] < $middle ? "west" : "east"}] \
                [band_at west [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }

    # A register or clock gate takes its unit's side, a tie the side of its tile pin; the rest are voted.
    set side {}
    set band {}
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
            dict set band $inst [expr {$lane / 4}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            if {[$group getName] ne "margins"} {
                dict set side $inst [region_side [$group getName]]
                dict set band $inst [string index [$group getName] end]
            }
            continue
        }
        set output [tie_output $inst]
        if {$output ne ""} {
            foreach iterm [[$output getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] getName] ne "mrx_tile"} continue
                regexp {_(west|east|north|south)_} [[$iterm getMTerm] getName] -> edge
                if {$edge in {north south}} {
                    [$block findGroup margins] addInst $inst
                } else {
                    dict set side $inst $edge
                }
            }
            if {[$inst getGroup] ne "NULL"} continue
        } elseif {[regexp {^(DFF|SDF|ICG)} [$master getName]]} {
            dict set side $inst [expr {[string match u_bank_ports.* [$inst getName]] ? "east" : "west"}]
        }
        lappend open $inst
    }

    # Votes of the neighbours, until no more cells can be given a side and a band
    while {[llength $open]} {
        set left {}
        set decided {}
        foreach inst $open {
            set sides {west 0 east 0}
            set bands {0 0 0 0}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 32} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $band $neighbour]} {
                        lset bands [dict get $band $neighbour] [expr {[lindex $bands [dict get $band $neighbour]] + 1}]
                    }
                    if {[dict exists $side $neighbour] && ![dict exists $side $inst]} {
                        dict incr sides [dict get $side $neighbour]
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[dict exists $seeds $bterm]} {
                        lassign [dict get $seeds $bterm] port_side port_band
                        lset bands $port_band [expr {[lindex $bands $port_band] + 1}]
                        dict incr sides $port_side
                    }
                }
            }
            set most [tcl::mathfunc::max {*}$bands]
            if {[dict exists $side $inst]} {
                set chosen [dict get $side $inst]
            } elseif {[dict get $sides west] + [dict get $sides east]} {
                set chosen [expr {[dict get $sides east] > [dict get $sides west] ? "east" : "west"}]
            } else {
                set chosen ""
            }
            if {$most == 0 || $chosen eq ""} {
                lappend left $inst
            } else {
                lappend decided $inst $chosen [lsearch $bands $most]
            }
        }
        foreach {inst chosen row} $decided {
            dict set side $inst $chosen
            dict set band $inst $row
        }
        if {![llength $decided]} {
            foreach inst $left {
                if {![dict exists $side $inst]} {
                    dict set side $inst west
                }
                dict set band $inst 1
            }
            break
        }
        set open $left
    }

    set counts {}
    dict for {inst name} $side {
        if {[$inst getGroup] eq "NULL"} {
            set group $name[dict get $band $inst]
            [$block findGroup $group] addInst $inst
            dict incr counts $group
        }
    }
    puts "cells given a region: $counts"
}

# Removes the band fences, so that repair and clock tree buffers can go anywhere in the regions.
proc open_regions {} {
    global block
    foreach side {west east} {
        for {set row 0} {$row < 4} {incr row} {
            set group [$block findGroup $side$row]
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
            odb::dbRegion_destroy [$block findRegion $side$row]
        }
    }
}
