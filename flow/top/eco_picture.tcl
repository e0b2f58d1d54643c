# Marks for the picture of release 1.2's change: the status spare group and the cells and nets that it joins

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# Changed nets
# Every net on a spare of the status group that no longer sits on a tie cell, and the cells on those nets
set changed {}
set joined {}
foreach inst [$block getInsts] {
    if {![string match spare_status_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied || [lsearch -exact $changed $net] >= 0} continue
        lappend changed $net
    }
}
if {![llength $changed]} {
    error "no spare of the status group is in use in $::env(DEF)"
}

# Window: the status spare group with 5 um round it, where most of the change lies. The wires to the ring node's
# registers about 70 um north leave it at its top edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach inst [$block getInsts] {
    if {![string match spare_status_* [$inst getName]]} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set left [expr {round($left - $margin)}]
set bottom [expr {round($bottom - $margin)}]
set right [expr {round($right + $margin)}]
set top [expr {round($top + $margin)}]
foreach net $changed {
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend joined [$iterm getInst]
        }
    }
}

set marks [open $::env(MARKS) w]
puts $marks "title Release 1.2, status spares, run $::env(RUN)"
puts $marks "die $left $bottom $right $top"
puts $marks "style other cells #d0d0d0 0 Other cells"
puts $marks "style spare cells #bf8000 0 Tied spares"
puts $marks "style joined cells #3f9f3f 0 Cells joined"
puts $marks "style used cells #1f3fbf 0 Spares in use"
puts $marks "style changed wires #d01010 3 Changed nets"

# Cells in the window, by their part in the change
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set box [$inst getBBox]
    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
    if {[string match spare_status_* [$inst getName]]} {
        set kind [expr {[lsearch -exact $joined $inst] >= 0 ? "used" : "spare"}]
    } elseif {[lsearch -exact $joined $inst] >= 0} {
        set kind joined
    } else {
        set kind other
    }
    puts $marks "cell $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net $changed {
    puts $marks "net changed [$net getName]"
}
close $marks
puts "[llength $changed] changed nets, window [expr {($right - $left) / double($dbu)}] by\
    [expr {($top - $bottom) / double($dbu)}] um"
