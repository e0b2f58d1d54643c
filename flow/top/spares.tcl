# Spare groups of the top's port regions

source flow/common/spares.tcl

# The groups go in after the constraint check, since their flops have tied clock pins that the check would call
# unclocked. Each region gets a column of groups over the height of its registers, close enough that every register
# is within about 27 um of a centre before legalization moves anything. The STATUS register gets a group of its own
# for the status bits that a metal-only change may add.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set sides {west {} east {}}
set status {}
foreach inst [registers] {
    dict lappend sides [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}] $inst
    if {[string match u_config_agent.status* [$inst getName]] || [string match u_sequencer.* [$inst getName]]} {
        lappend status $inst
    }
}
set centres {}
set group 0
foreach side {west east} {
    foreach {x y} [spare_grid [origin_box [dict get $sides $side]] 27.0 $dbu] {
        lappend centres $group $x $y
        incr group
    }
}

# STATUS group
# The partner-missing bits of STATUS sit beside the tile rows that they serve, over most of the region's height. The
# marker-error bit and the first lanes' bits gather with the sequencer's registers, where a new status condition of
# the agent or the sequencer would arise, so the group goes to the median of those registers and the STATUS bits.
if {![llength $status]} {
    error "no STATUS or sequencer registers (u_config_agent.status, u_sequencer) in the layout"
}
set xs [lsort -integer [lmap inst $status {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $status {lindex [$inst getLocation] 1}]]
set median [expr {[llength $status] / 2}]
lappend centres status [lindex $xs $median] [lindex $ys $median]
spare_groups $block $centres

# Legalization
detailed_placement
check_placement -verbose
global_connect
check_supply
report_spares $::env(REPORTS)/place_spares.txt
