# Scan: plain flops become SDFH, then a first placement, then eight chains stitched by location
#
# Chain k runs from scan_in[k] on the west edge to scan_out[k] on the east edge through the k-th eighth of the flops
# by height, in columns from west to east that it walks up and down in turn. SDFH has only QN, so every flop
# inverts the data that passes it.

source flow/common/platform.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/3_pdn.odb
source flow/common/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Scan enable
# Every test enable, the clock gates' too, goes behind one buffer at the port, from which repair builds the tree.
# The port buffering of the placement stage passes over scan_en, as it is held by case analysis.
set scan_port [[$block findBTerm scan_en] getNet]
set scan_enable [odb::dbNet_create $block scan_enable]
foreach iterm [$scan_port getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
}
set driver [odb::dbInst_create $block $buffer scan_en_buffer]
[$driver findITerm A] connect $scan_port
[$driver findITerm Y] connect $scan_enable

# Scan flops
# Each plain flop is replaced by a new instance of the same name, since the two masters differ in pins.
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    lappend flops $flop
}
puts "[llength $flops] flops now scan flops"

# First placement, for the flops' places
global_placement -density $::env(PLACE_DENSITY)

# Chains
set chains 8
set column_width [expr {3.0 * $dbu}]
set by_height [lsort -integer -index 1 [lmap inst $flops {
    list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
}]]
set per_chain [expr {double([llength $by_height]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $by_height [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    set order [lsort -integer -index 1 [lmap member $members {
        lassign $member inst y x
        set column [expr {int($x / $column_width)}]
        list $inst [expr {$column * 1000000 + ($column % 2 ? -$y : $y)}]
    }]]

    # scan_in to the first flop, each flop's QN to the next one's SI
    set from [[$block findBTerm scan_in\[$chain\]] getNet]
    set record [open $::env(RESULTS)/scan/chain$chain.txt w]
    puts $record "# scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, each inverting"
    puts $record "# position instance"
    set position 0
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $from
        set output [$inst findITerm QN]
        set from [$output getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $from
        }
        puts $record "[incr position] [string map {\\ {}} [$inst getName]]"
    }
    close $record

    # Last flop to scan_out through a buffer, in place of the tie cell that synthesis left there
    set port [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$port getITerms] {
        set driver [$iterm getInst]
        if {![string match TIELO* [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set link [odb::dbInst_create $block $buffer scan_out_buffer$chain]
    [$link findITerm A] connect $from
    [$link findITerm Y] connect $port
}

global_connect
check_supply

write_db $::env(RESULTS)/4_scan.odb
