# Marks for the picture of the routed top: tiles by lane, region cells by side and nclk from its port to the tiles

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set marks [open $::env(MARKS) w]
puts $marks "title mrx_top routed, run $::env(RUN)"
puts $marks "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Styles in drawing order: name, kind, colour, width of a highlighted wire in pixels, legend text
# The region colours have bit 6 clear in every channel, so the grey wiring drawn over them leaves them unchanged.
puts $marks "style tile block #d4e2f6 0 Lane tile"
puts $marks "style west cells #1f3fbf 0 West region"
puts $marks "style east cells #bf8000 0 East region"
puts $marks "style margin cells #303030 0 Margin cells"
puts $marks "style feed wires #e0009a 5 nclk to tiles"
puts $marks "style spine wires #d01010 7 nclk spine"

# Tiles
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
    set box [$inst getBBox]
    puts $marks "block tile $lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Region edges, from the rows beside the array
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set west_inner [$die xMin]
set east_inner [$die xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $middle_x} {
        set west_inner [expr {max($west_inner, [$box xMax])}]
    } elseif {[$box xMin] > $middle_x} {
        set east_inner [expr {min($east_inner, [$box xMin])}]
    }
}
puts $marks "area west [$die xMin] [$die yMin] $west_inner [$die yMax]"
puts $marks "area east $east_inner [$die yMin] [$die xMax] [$die yMax]"

# Logic cells by side; fillers, decaps and taps are left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $west_inner} {
        set side west
    } elseif {$x > $east_inner} {
        set side east
    } else {
        set side margin
    }
    puts $marks "cell $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# nclk from the port to every tile
# Each tile's clock pin is followed back through the cells that drive it up to the port. A net on the way belongs to
# the spine when the port or one of the spine's own buffers drives it, and to the tile feeds otherwise. The register
# trees in the regions are left with the other wiring.
set path_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm nclk] getNet]
    while {$net ne "NULL" && ![dict exists $path_nets $net]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            dict set path_nets $net spine
            break
        }
        set spine_driver [regexp {^clock_(root|spine|centre|branch)} [$driver getName]]
        dict set path_nets $net [expr {$spine_driver ? "spine" : "feed"}]
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
if {![dict size $path_nets]} {
    error "no tile clock pin is driven in [$block getName]"
}
dict for {net kind} $path_nets {
    puts $marks "net $kind [$net getName]"
}
close $marks
