# Scan enable tree
#
# scan_en reaches about 2,850 scan flops and clock gates in the west region and 2,150 in the east, each region some
# 24 um wide and 290 um tall. Left to repair, it became chains of up to eight buffers with 60 loads a net, and its
# slowest pins came within 4 ps of the 320 ps slew limit at SS. It is built here as a tree instead, after global
# placement has put the registers where they stay: a leaf buffer for every 16 or fewer enable pins that lie close
# together, a branch buffer for every 8 or fewer leaves, and two trunk buffers in each region, one for each half of
# its height. The west trunks hang on a root buffer beside the scan_en pin, the east ones on the receive buffer that
# brings scan_en round the array. The tile and margin launch buffers stay on the root and receive nets. Every tree
# net, the receive net too, is held against repair, which otherwise hangs a trunk on a small buffer there.

set scan_leaf_cell BUFx4f_ASAP7_75t_R
set scan_branch_cell BUFx6f_ASAP7_75t_R
set scan_trunk_cell BUFx12f_ASAP7_75t_R
set scan_root_cell BUFx16f_ASAP7_75t_R
set scan_tree_nets {}

proc scan_pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most limit pins, by halving each group across its longer side
proc scan_clusters {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set points [lmap pin $pins { list $pin {*}[scan_pin_point $pin] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set lower [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]
    set upper [lmap point [lrange $sorted $half end] { lindex $point 0 }]
    concat [scan_clusters $lower $limit] [scan_clusters $upper $limit]
}

# A buffer for the given load pins, placed at their centre in the band that holds it
proc scan_buffer {cell pins name side} {
    global block scan_tree_nets
    set names [lmap pin $pins { pin_name $pin }]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [scan_pin_point $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $names -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    scan_place $buffer $side $x $y
    lappend scan_tree_nets [[[$buffer findITerm Y] getNet] getName]
    return $buffer
}

proc scan_place {buffer side x y} {
    global block
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$block findGroup $side[band_at $side $y]] addInst $buffer
}

# Enable pins of one region's registers and clock gates on a net, and the tree above them
proc scan_region_tree {net side} {
    global block scan_leaf_cell scan_branch_cell scan_trunk_cell
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "no scan enable pins on [$net getName] in the $side region"
    }

    set leaves {}
    foreach cluster [scan_clusters $pins 16] {
        set leaf [scan_buffer $scan_leaf_cell $cluster scan_en_${side}_leaf_[llength $leaves] $side]
        lappend leaves [$leaf findITerm A]
    }
    set branches {}
    foreach cluster [scan_clusters $leaves 8] {
        set branch [scan_buffer $scan_branch_cell $cluster scan_en_${side}_branch_[llength $branches] $side]
        lappend branches [$branch findITerm A]
    }

    # Two trunks, for the lower and upper half of the region
    set ys [lmap pin $branches { lindex [scan_pin_point $pin] 1 }]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set halves [dict create lower {} upper {}]
    foreach pin $branches y $ys {
        dict lappend halves [expr {$y < $middle ? "lower" : "upper"}] $pin
    }
    set trunks {}
    dict for {half loads} $halves {
        if {![llength $loads]} continue
        set trunk [scan_buffer $scan_trunk_cell $loads scan_en_${side}_trunk_$half $side]
        lappend trunks $trunk
    }
    puts "scan enable, $side region: [llength $pins] pins, [llength $leaves] leaves, [llength $branches] branches,\
        [llength $trunks] trunks"
    return $trunks
}

# West: a root beside the pin, for the west trunks and the launch buffers
set scan_port_net [[$block findBTerm scan_en] getNet]
scan_region_tree $scan_port_net west
set scan_root_pins {}
foreach iterm [$scan_port_net getITerms] {
    lappend scan_root_pins [pin_name $iterm]
}
set scan_root [insert_buffer -buffer_cell $scan_root_cell -load_pins $scan_root_pins -buffer_name scan_en_root \
    -net_name scan_en_root_net]
set scan_root [$block findInst [get_full_name $scan_root]]
set scan_pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
scan_place $scan_root west [expr {[$scan_pin_box xMax] + round(2.0 * $dbu)}] [$scan_pin_box yMin]
set scan_root_net [[[$scan_root findITerm Y] getNet] getName]
lappend scan_tree_nets $scan_root_net

# East: on the receive buffer's net
# The layout tool appends a number to the name that the crossing stage gives the buffer.
set scan_receive [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^cross_receive_scan_en\d*$}]
if {[llength $scan_receive] != 1} {
    error "scan_en has [llength $scan_receive] receive buffers in the east region"
}
set scan_receive_net [[[$block findInst $scan_receive] findITerm Y] getNet]
scan_region_tree $scan_receive_net east
lappend scan_tree_nets [$scan_receive_net getName]

foreach net $scan_tree_nets {
    set_dont_touch $net
}
if {[info commands layout_net_layers] ne ""} {
    layout_net_layers M4-M7 [concat $scan_root_net [lsearch -all -inline $scan_tree_nets *trunk*]]
}
