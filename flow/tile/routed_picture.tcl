# Marks for the picture of the routed tile: logic cells, registers and the clock tree

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set marks [open $::env(MARKS) w]
puts $marks "title mrx_tile routed, run $::env(RUN)"
puts $marks "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Styles in drawing order: name, kind, colour, width of a highlighted wire in pixels, legend text
puts $marks "style logic cells #e0e8f4 0 Logic cells"
puts $marks "style register cells #5f7fdf 0 Registers"
puts $marks "style clock cells #ff4040 0 Clock cells"
puts $marks "style leaf wires #f08020 0 Clock leaves"
puts $marks "style trunk wires #c00000 4 Clock trunk"

# Clock nets, split into the trunk and the leaf nets that reach registers
# A load that drives a clock net itself is a buffer or a clock gate of the tree; any other load makes the net a leaf.
set clock_nets {}
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [$iterm getInst] 1
        }
    }
}
if {![llength $clock_nets]} {
    error "no net of the CLOCK type in [$block getName]"
}
foreach net $clock_nets {
    set kind trunk
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $clock_drivers [$iterm getInst]]} {
            set kind leaf
        }
    }
    puts $marks "net $kind [$net getName]"
}

# Cells; fillers, decaps and taps are left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set kind logic
    if {[dict exists $clock_drivers $inst]} {
        set kind clock
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set kind register
            }
        }
    }
    set box [$inst getBBox]
    puts $marks "cell $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $marks
