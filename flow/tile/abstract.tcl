# Tile abstract with the pins as drawn

source flow/common/platform.tcl
read_db $::env(RESULTS)/final.odb
source flow/tile/grid.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc microns {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

# Pin shapes by layer, each {xmin ymin xmax ymax}
set shapes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Pieces of the span from low to high that keep clear of the given intervals by the spacing
proc clear_pieces {low high intervals spacing} {
    set pieces {}
    set start $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval from to
        set end [expr {$from - $spacing}]
        if {$end > $start} {
            lappend pieces [list $start $end]
        }
        set start [expr {max($start, $to + $spacing)}]
    }
    if {$high > $start} {
        lappend pieces [list $start $high]
    }
    return $pieces
}

# Obstructions of one layer, each {xmin ymin xmax ymax}
# The layout tool's own abstract blocks each layer over the whole die, M6 included. Here M1 to M5 are blocked but
# for a clearing around each edge pin, and M6 only along the tile's own tracks, with a clearing around each pin
# there, so that the reserved tracks stay free for the top's wires over the tile. M7 is left free.
proc layer_obstructions {name} {
    global shapes width height tech grid_step m6_own_offsets
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set pins [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
    set rectangles {}
    if {$name eq "M6"} {
        # One strip over each own track, of the layer's width, since a wider obstruction would take the wide-wire
        # spacing and with it the reserved tracks beside it. Each strip is cut around the pins near it. A top wire
        # that ends on an edge pin has an end-of-line keep-out of 0.05 um ahead of its end and 0.048 um to its
        # sides, which reaches the strips on the neighbouring tracks, so those are cut back by 0.1 um as well.
        set scale [[ord::get_db_tech] getDbUnitsPerMicron]
        set keepout [expr {round(0.1 * $scale)}]
        set step [expr {round($grid_step * $scale)}]
        set half [expr {[$layer getWidth] / 2}]
        for {set base 0} {$base < $height} {incr base $step} {
            foreach offset $m6_own_offsets {
                set center [expr {$base + round($offset * $scale)}]
                set bottom [expr {$center - $half}]
                set top [expr {$center + $half}]
                if {$top > $height} continue
                set blocked {}
                foreach pin $pins {
                    lassign $pin x1 y1 x2 y2
                    set reach [expr {$x1 == 0 || $x2 == $width ? $keepout : $spacing}]
                    if {$y2 + $reach > $bottom && $y1 - $reach < $top} {
                        lappend blocked [list [expr {$x1 - $reach + $spacing}] [expr {$x2 + $reach - $spacing}]]
                    }
                }
                foreach piece [clear_pieces 0 $width $blocked $spacing] {
                    lappend rectangles [list [lindex $piece 0] $bottom [lindex $piece 1] $top]
                }
            }
        }
        return $rectangles
    }

    # Lower layers: the die, less a clearing around each pin, in bands along the edges that hold pins
    # Every piece of these obstructions is wider than the layer's minimum, so a wire beside it takes the spacing of a
    # wide shape (72 nm on M4 and M5 against 24), and the clearings around the pins are cut to that spacing.
    set spacing [$layer getSpacing [expr {100 * [$layer getWidth]}] 0]
    set margin 0
    foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        set margin [expr {max($margin, min($x2, $y2, $width - $x1, $height - $y1))}]
    }
    if {$margin == 0} {
        return [list [list 0 0 $width $height]]
    }
    set band [expr {$margin + $spacing}]
    set west {}
    set east {}
    set south {}
    set north {}
    foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$x1 == 0} {
            lappend west [list $y1 $y2]
        } elseif {$x2 == $width} {
            lappend east [list $y1 $y2]
        } elseif {$y1 == 0} {
            lappend south [list $x1 $x2]
        } elseif {$y2 == $height} {
            lappend north [list $x1 $x2]
        } else {
            error "pin on $name at ($x1 $y1) lies inside the tile"
        }
    }
    lappend rectangles [list $band $band [expr {$width - $band}] [expr {$height - $band}]]
    foreach piece [clear_pieces 0 $height $west $spacing] {
        lappend rectangles [list 0 [lindex $piece 0] $band [lindex $piece 1]]
    }
    foreach piece [clear_pieces 0 $height $east $spacing] {
        lappend rectangles [list [expr {$width - $band}] [lindex $piece 0] $width [lindex $piece 1]]
    }
    foreach piece [clear_pieces $band [expr {$width - $band}] $south $spacing] {
        lappend rectangles [list [lindex $piece 0] 0 [lindex $piece 1] $band]
    }
    foreach piece [clear_pieces $band [expr {$width - $band}] $north $spacing] {
        lappend rectangles [list [lindex $piece 0] [expr {$height - $band}] [lindex $piece 1] $height]
    }
    return $rectangles
}

# V6 beside the face pins
# The top reaches a face pin from M7 through a V6 cut on the pin. Its wires on the reserved M6 track one pitch away
# may change to M7 through a cut of their own, and two cuts on neighbouring tracks over the same M7 column stand 32 nm
# apart, against V6's 34 nm. On run R18 the router left such pairs at 45 face pins, each over the pin's middle
# column. Each face pin therefore gets a V6 obstruction on the reserved track beside it, over that column alone. It
# keeps 35 nm from a cut on the pin and 36 nm from a cut on the reserved track one column along, so both stay open.
# An obstruction over all three columns of the pin left the top's wires too few ways off the reserved tracks among
# the face pins, and the router ended with 454 markers, 187 of them M6 shorts.
proc face_cut_bars {} {
    global shapes width height grid_step m6_own_offsets m6_first dbu
    set pitch [expr {round(0.064 * $dbu)}]
    set step [expr {round($grid_step * $dbu)}]
    set first [expr {round($m6_first * $dbu)}]
    set half_cut [expr {round(0.016 * $dbu)}]
    set clearance [expr {round(0.035 * $dbu)}]
    set reach [expr {round(0.012 * $dbu)}]
    set bars {}
    foreach pin [dict get $shapes M6] {
        lassign $pin x1 y1 x2 y2
        if {$x1 == 0 || $x2 == $width} continue
        set center_x [expr {($x1 + $x2) / 2}]
        set center_y [expr {($y1 + $y2) / 2}]
        foreach direction {-1 1} {
            set track [expr {$center_y + $direction * $pitch}]
            if {($track - $first) % (3 * $pitch) != 0 || $track <= 0 || $track >= $height} continue
            set near [expr {$center_y + $direction * ($half_cut + $clearance)}]
            set far [expr {$track + $direction * $half_cut}]
            lappend bars [list [expr {$center_x - $reach}] [expr {min($near, $far)}] \
                [expr {$center_x + $reach}] [expr {max($near, $far)}]]
        }
    }
    return $bars
}

# LEF
set lef [open $::env(VIEW) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO mrx_tile"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    if {$use ni {CLOCK POWER GROUND}} {
        set use SIGNAL
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach name {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $name ;"
    foreach rectangle [layer_obstructions $name] {
        lassign $rectangle x1 y1 x2 y2
        puts $lef "      RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
    }
}
puts $lef "    LAYER V6 ;"
foreach rectangle [face_cut_bars] {
    lassign $rectangle x1 y1 x2 y2
    puts $lef "      RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}
puts $lef "  END"
puts $lef "END mrx_tile"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
