# Crossbar top abstract for chip integration

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_db $::env(RESULTS)/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]

proc microns {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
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

# Signal pins by layer, each {xmin ymin xmax ymax}
set signal_pins {}
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $bterm
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Supply pins
# The chip meets the macro on its M8 and M9 mesh, so every strap of the mesh is a pin. The database's own supply
# pins are slivers where the rails and straps reach the west edge, and the abstract leaves them out.
set strap_layers {M8 M9}
set straps [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $strap_layers} {
                dict lappend straps $net/$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach layer $strap_layers {
        if {![dict exists $straps $net/$layer]} {
            error "$net has no straps on $layer"
        }
    }
}

# Obstructions of a routing layer below the mesh: the die, less a clearing around each edge pin
# The pieces are wide shapes, so a wire beside one takes the wide-metal spacing, and the clearings are cut to it.
proc edge_obstructions {name} {
    global pin_shapes width height tech
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing [expr {100 * [$layer getWidth]}] 0]
    set pins [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
    if {![llength $pins]} {
        return [list [list 0 0 $width $height]]
    }
    set margin 0
    foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        set margin [expr {max($margin, min($x2, $y2, $width - $x1, $height - $y1))}]
    }
    set band [expr {$margin + $spacing}]
    set sides [dict create west {} east {} south {} north {}]
    foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$x1 == 0} {
            dict lappend sides west [list $y1 $y2]
        } elseif {$x2 == $width} {
            dict lappend sides east [list $y1 $y2]
        } elseif {$y1 == 0} {
            dict lappend sides south [list $x1 $x2]
        } elseif {$y2 == $height} {
            dict lappend sides north [list $x1 $x2]
        } else {
            error "pin on $name at ($x1 $y1) lies inside the macro"
        }
    }
    set rectangles [list [list $band $band [expr {$width - $band}] [expr {$height - $band}]]]
    foreach piece [clear_pieces 0 $height [dict get $sides west] $spacing] {
        lappend rectangles [list 0 [lindex $piece 0] $band [lindex $piece 1]]
    }
    foreach piece [clear_pieces 0 $height [dict get $sides east] $spacing] {
        lappend rectangles [list [expr {$width - $band}] [lindex $piece 0] $width [lindex $piece 1]]
    }
    foreach piece [clear_pieces $band [expr {$width - $band}] [dict get $sides south] $spacing] {
        lappend rectangles [list [lindex $piece 0] 0 [lindex $piece 1] $band]
    }
    foreach piece [clear_pieces $band [expr {$width - $band}] [dict get $sides north] $spacing] {
        lappend rectangles [list [lindex $piece 0] [expr {$height - $band}] [lindex $piece 1] $height]
    }
    return $rectangles
}

# Obstructions of a mesh layer: the die, less every strap and the spacing around it
# The straps are 1.6 um wide and run across the die, so the spacing is that of a wide shape beside a long
# parallel run (1 um on M8 and M9). The free area is cut into horizontal slabs at every edge of a clearing.
proc mesh_obstructions {name} {
    global straps width height tech
    set layer [$tech findLayer $name]
    set clearings {}
    foreach net {VDD VSS} {
        foreach strap [dict get $straps $net/$name] {
            lassign $strap x1 y1 x2 y2
            set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
            lappend clearings [list [expr {max(0, $x1 - $spacing)}] [expr {max(0, $y1 - $spacing)}] \
                [expr {min($width, $x2 + $spacing)}] [expr {min($height, $y2 + $spacing)}]]
        }
    }
    set edges [list 0 $height]
    foreach clearing $clearings {
        lappend edges [lindex $clearing 1] [lindex $clearing 3]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set taken {}
        foreach clearing $clearings {
            lassign $clearing x1 y1 x2 y2
            if {$y1 < $top && $y2 > $bottom} {
                lappend taken [list $x1 $x2]
            }
        }
        foreach piece [clear_pieces 0 $width $taken 0] {
            lappend rectangles [list [lindex $piece 0] $bottom [lindex $piece 1] $top]
        }
    }
    return $rectangles
}

proc write_rectangle {lef rectangle} {
    lassign $rectangle x1 y1 x2 y2
    puts $lef "        RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# LEF
# It is written under another name and renamed at the end, so that a failed run leaves no file that make would
# take as up to date.
set lef [open $::env(VIEW).partial w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO mrx_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN mrx_top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal_pins] {
    set name [$bterm getName]
    set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            write_rectangle $lef [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach layer $strap_layers {
        puts $lef "      LAYER $layer ;"
        foreach strap [dict get $straps $net/$layer] {
            write_rectangle $lef $strap
        }
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# The top routes up to M7, so every layer over the macro is blocked but for its pins.
puts $lef "  OBS"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    puts $lef "      LAYER $name ;"
    foreach rectangle [edge_obstructions $name] {
        write_rectangle $lef $rectangle
    }
}
foreach name $strap_layers {
    puts $lef "      LAYER $name ;"
    foreach rectangle [mesh_obstructions $name] {
        write_rectangle $lef $rectangle
    }
}
puts $lef "  END"
puts $lef "END mrx_top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file rename -force $::env(VIEW).partial $::env(VIEW)

puts "mrx_top abstract: [llength $signal_pins] signal pins, [llength [dict get $straps VDD/M8]] and\
    [llength [dict get $straps VDD/M9]] VDD straps on M8 and M9, [llength [dict get $straps VSS/M8]] and\
    [llength [dict get $straps VSS/M9]] VSS straps"
