# STATUS bit 17 (layer changed) of release 1.2 on the routed top of release 1.1, in metal alone on the status spares

source flow/top/corners.tcl
source flow/common/checks.tcl
read_db $::env(BASE_DB)
source flow/common/timing.tcl
foreach hooks {LAYOUT_HOOKS TOP_LAYOUT_HOOKS} {
    if {[info exists ::env($hooks)]} {
        source $::env($hooks)
    }
}
source flow/top/reports.tcl
if {[info commands layout_check_routes] eq ""} {
    error "no command to check the routes against the router's rules"
}

set results $::env(RESULTS)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Tracing
# Synthesis and repair name most nets and gates by number, so every net that the change taps is found from the
# registers and cells that keep their RTL names. Each step checks the kind of cell it meets and stops otherwise.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net and cell that drive a net, past any buffers and delay cells that repair put in
proc source_net {net} {
    while 1 {
        set inst [[driver $net] getInst]
        if {![is_buffer $inst]} {
            return $net
        }
        set net [pin_net $inst A]
    }
}

proc source_cell {net} {
    [driver [source_net $net]] getInst
}

proc expect_cell {inst pattern what} {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
        error "$what: expected $pattern, found [$inst getName] ([[$inst getMaster] getName])"
    }
    return $inst
}

proc same_net {net other what} {
    if {$net ne $other} {
        error "$what: found [$net getName], expected [$other getName]"
    }
}

# Sequencer: the context gate's enable is AO21(open_n, closing, NAND2(local_reset_n, ctx_write_n)).
set ctx_enable [expect_cell [source_cell [pin_net [find_inst u_sequencer.u_ctx_gate.u_cell] ENA]] {^AO21x} \
    "context gate enable"]
set closing [pin_net $ctx_enable A2]
expect_cell [source_cell $closing] {^OR5x} "closing lanes"
set open_n [pin_net $ctx_enable A1]
set open_inverter [expect_cell [source_cell $open_n] {^INVx} "open lanes, inverted"]
expect_cell [source_cell [pin_net $open_inverter A]] {^OR4x} "open lanes"
set ctx_nand [expect_cell [source_cell [pin_net $ctx_enable B]] {^NAND2x} "write or reset term"]
set ctx_write_n [pin_net $ctx_nand B]
expect_cell [source_cell $ctx_write_n] {^OR3x} "CTX write, inverted"
set sequencer_reset [expect_cell [source_cell [pin_net $ctx_nand A]] {^INVx} "sequencer reset"]
same_net [source_net [pin_net $sequencer_reset A]] [pin_net [find_inst {u_sequencer.local_reset_n$_DFF_P_}] QN] \
    "sequencer reset at the write or reset term"

# Agent: reset, and the clear term of STATUS bit 16, OA21(clear_n, NOT hold_data[16], status[16]), on the AO32 into
# status[16]
set agent_reset [find_inst {u_config_agent.local_reset_n$_DFF_P_}]
set reset_n_n [pin_net $agent_reset QN]
set status16 [find_inst {u_config_agent.status[16]$_DFF_P_}]
set status16_next [expect_cell [source_cell [pin_net $status16 D]] {^AO32x} "status[16] next state"]
set status16_hold [expect_cell [source_cell [pin_net $status16_next B2]] {^OA21x} "status[16] hold term"]
set clear_n [pin_net $status16_hold A1]
same_net [pin_net $status16_hold A2] [pin_net [find_inst {u_ring_node.hold_data[16]$_DFF_P_}] QN] \
    "hold_data[16] at the status[16] hold term"
set status16_value [expect_cell [source_cell [pin_net $status16_hold B]] {^INVx} "status[16]"]
same_net [source_net [pin_net $status16_value A]] [pin_net $status16 QN] "status[16] at its hold term"

# Read data: read_data[16] takes AND3(status[16], address bit 1, start).
set read16 [find_inst {u_config_agent.read_data[16]$_SDFF_PP0_}]
set read16_next [expect_cell [source_cell [pin_net $read16 D]] {^AND3x} "read_data[16] next state"]
set read_terms {}
foreach pin {A B C} {
    set net [pin_net $read16_next $pin]
    if {$net ne [pin_net $status16_hold B]} {
        lappend read_terms $net
    }
}
if {[llength $read_terms] != 2} {
    error "read_data[16]: status[16] is not one of the three inputs of [$read16_next getName]"
}
lassign $read_terms address1 start

# Ring node: ring_out_data[16] takes AO32(forward terms, reply_select, NOT read_data[16]), and ring_out_data[17]
# takes AND2(ring_in_data[17], forward select).
set ring_out16_next [expect_cell [source_cell [pin_net [find_inst {u_ring_node.ring_out_data[16]$_DFF_P_}] D]] \
    {^AO32x} "ring_out_data[16] next state"]
set reply_select [pin_net $ring_out16_next B1]
set read16_inverter [expect_cell [source_cell [pin_net $ring_out16_next B2]] {^INVx} "read_data[16] in the reply"]
same_net [source_net [pin_net $read16_inverter A]] [pin_net $read16 QN] "read_data[16] in the reply"
set ring_out17 [find_inst {u_ring_node.ring_out_data[17]$_DFF_P_}]
set forward17 [pin_net $ring_out17 D]
set forward_gate [expect_cell [[driver $forward17] getInst] {^AND2x} "ring_out_data[17] forward term"]
set ring_in17 ""
foreach pin {A B} {
    set net [pin_net $forward_gate $pin]
    set inst [[driver $net] getInst]
    if {[is_buffer $inst] && [[pin_net $inst A] getBTerms] ne ""} {
        foreach bterm [[pin_net $inst A] getBTerms] {
            if {[$bterm getName] eq "ring_in_data\[17\]"} {
                set ring_in17 $net
            }
        }
    }
}
if {$ring_in17 eq ""} {
    error "ring_out_data[17]: [$forward_gate getName] takes no input buffer of ring_in_data[17]"
}

# Clock leaves
# A register tree is followed down from its root (a clock gate's output, or the clock port) through clock buffers. A
# leaf is a net of that tree that clocks at least one flop.
proc clock_root {net} {
    while 1 {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![is_buffer $source]} {
            return $net
        }
        set net [pin_net $source A]
    }
}

proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            if {[is_buffer $inst]} {
                lappend nets [pin_net $inst Y]
            } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new flop takes the leaf with a driver or sink nearest to it, by Manhattan distance between cell centres, since
# the router joins the new pin to the nearest part of the leaf's wire.
proc nearest_leaf {leaves inst} {
    lassign [centre $inst] x y
    set best ""
    set best_distance inf
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

set nclk_root [clock_root [pin_net $status16 CLK]]
set read_root [clock_root [pin_net $read16 CLK]]
set hold_root [clock_root [pin_net [find_inst {u_ring_node.hold_data[16]$_DFF_P_}] CLK]]
set ports [$nclk_root getBTerms]
if {![llength $ports] || [[lindex $ports 0] getName] ne "nclk"} {
    error "status[16] is not clocked from the nclk port through buffers alone"
}
foreach {root gate} [list $read_root u_config_agent.u_read_gate.u_cell $hold_root u_ring_node.u_hold_gate.u_cell] {
    same_net $root [pin_net [find_inst $gate] GCLK] "clock tree behind $gate"
}

# Spares
set spare_cells {
    and2 AND2x2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    ao32 AO32x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    scan_flop0 SDFHx1_ASAP7_75t_R
    scan_flop1 SDFHx1_ASAP7_75t_R
    reset_flop DFFASRHQNx1_ASAP7_75t_R
}
foreach {kind master} $spare_cells {
    set spare($kind) [find_inst spare_status_$kind]
    if {[[$spare($kind) getMaster] getName] ne $master} {
        error "spare_status_$kind is a [[$spare($kind) getMaster] getName], not a $master"
    }
}
lassign [nearest_leaf [clock_leaves $nclk_root] $spare(scan_flop0)] nclk_leaf nclk_distance
lassign [nearest_leaf [clock_leaves $read_root] $spare(scan_flop1)] read_leaf read_distance
lassign [nearest_leaf [clock_leaves $hold_root] $spare(reset_flop)] hold_leaf hold_distance
foreach {what net} [list closing $closing open_n $open_n ctx_write_n $ctx_write_n reset_n_n $reset_n_n \
        clear_n $clear_n address1 $address1 start $start reply_select $reply_select forward17 $forward17 \
        ring_in17 $ring_in17 nclk_leaf $nclk_leaf read_leaf $read_leaf hold_leaf $hold_leaf] {
    puts "found $what: [$net getName]"
}

# Timing of the base
# The changed top's constraints serve both layouts, since the base's spare flops have no clock.
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)
constrain_to_tree
set ctx_enable_path [list -from [get_ports {clu_reduce_last[12]}] -to [get_pins u_sequencer.u_ctx_gate.u_cell/ENA]]

proc path_slack {delay corner args} {
    with_output_to_variable text { report_checks -path_delay $delay -corner $corner -format end {*}$args }
    set slacks [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
        return "none"
    }
    tcl::mathfunc::min {*}[lmap {match slack} $slacks { set slack }]
}
set ctx_enable_setup_before [path_slack max slow {*}$ctx_enable_path]
set ctx_enable_hold_before [path_slack min fast {*}$ctx_enable_path]
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]

# Router's checker on the base
layout_check_routes $reports/eco_status_drc_before.rpt
set markers_before [count_violations $reports/eco_status_drc_before.rpt]

# Base layout, to compare against
# A wire is taken as unchanged while its length, its count of entries and its box stay the same.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc wire_by_layer {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            dict incr lengths [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    return $lengths
}

foreach net [$block getNets] {
    set signature([$net getName]) [wire_signature $net]
    set layers_before([$net getName]) [wire_by_layer $net]
}
foreach inst [$block getInsts] {
    set placement([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Change
# The router takes up the nets whose pins change at the end of the session of edits.
global_route -start_incremental

set moves {}
set added {}
proc new_net {name} {
    global block added
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    lappend added $name
    odb::dbNet_create $block $name
}

proc move_pin {inst pin net} {
    global moves
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend moves [list [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

foreach kind [array names spare] {
    $spare($kind) setDoNotTouch 0
}
set change_enable [new_net layer_change_enable]
set change_n [new_net layer_change_n]
set hold_n [new_net status_layer_changed_hold_n]
set status_next [new_net status_layer_changed_next]
set status_n [new_net status_layer_changed_n]
set status [new_net status_layer_changed]
set read_next [new_net read_data_17_next]
set read_n [new_net read_data_17_n]
set read [new_net read_data_17]
set hold_data_in [new_net ring_in_data_17_delayed]
set hold_data_n [new_net hold_data_17_n]
set ring_out_next [new_net ring_out_data_17_next]

# STATUS bit 17: set when a marker moves CTX (a marker with no CTX write on the same edge), kept until a write of 1
# clears it, and cleared by the agent's reset.
move_pin $spare(and2) A $open_n
move_pin $spare(and2) B $ctx_write_n
move_pin $spare(and2) Y $change_enable
move_pin $spare(nand2) A $closing
move_pin $spare(nand2) B $change_enable
move_pin $spare(nand2) Y $change_n
move_pin $spare(oai21) A1 $clear_n
move_pin $spare(oai21) A2 $hold_data_n
move_pin $spare(oai21) B $status
move_pin $spare(oai21) Y $hold_n
move_pin $spare(aoi21) A1 $change_n
move_pin $spare(aoi21) A2 $hold_n
move_pin $spare(aoi21) B $reset_n_n
move_pin $spare(aoi21) Y $status_next
move_pin $spare(scan_flop0) D $status_next
move_pin $spare(scan_flop0) CLK $nclk_leaf
move_pin $spare(scan_flop0) QN $status_n
move_pin $spare(inv0) A $status_n
move_pin $spare(inv0) Y $status

# read_data[17], loaded like read_data[16]. The inputs of the AO32's AND term are interchangeable.
move_pin $spare(ao32) A1 $status
move_pin $spare(ao32) A2 $address1
move_pin $spare(ao32) A3 $start
move_pin $spare(ao32) Y $read_next
move_pin $spare(scan_flop1) D $read_next
move_pin $spare(scan_flop1) CLK $read_leaf
move_pin $spare(scan_flop1) QN $read_n
move_pin $spare(inv1) A $read_n
move_pin $spare(inv1) Y $read

# hold_data[17] and the reply
# Like every other hold_data bit, hold_data[17] needs a delay on its input for hold at FF, which the spare buffer
# gives.
move_pin $spare(buf) A $ring_in17
move_pin $spare(buf) Y $hold_data_in
move_pin $spare(reset_flop) D $hold_data_in
move_pin $spare(reset_flop) CLK $hold_leaf
move_pin $spare(reset_flop) QN $hold_data_n
move_pin $spare(ao21) A1 $reply_select
move_pin $spare(ao21) A2 $read
move_pin $spare(ao21) B $forward17
move_pin $spare(ao21) Y $ring_out_next
move_pin $ring_out17 D $ring_out_next

# Every net that gained or lost a pin loses its wire and is routed again.
set changed {}
foreach move $moves {
    lassign $move pin old new
    lappend changed {*}[lsearch -all -inline -not -exact [list $old $new] -]
}
set changed [lsort -unique $changed]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_status_route_drc.rpt \
    -verbose 1 -droute_time_limit 1200
layout_check_routes $reports/eco_status_drc.rpt

# Markers
# Only the change's own nets may be routed again. A marker that names none of them stops the stage.
set marker_rounds 0
while {[count_violations $reports/eco_status_drc.rpt]} {
    set stream [open $reports/eco_status_drc.rpt]
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} [read $stream]] { set name }]
    close $stream
    set own {}
    foreach name [lsort -unique $names] {
        if {$name in $changed} {
            lappend own $name
        }
    }
    if {![llength $own] || [incr marker_rounds] > 5} {
        error "[count_violations $reports/eco_status_drc.rpt] router markers left, on nets that the change may not\
            route again or after five rounds"
    }
    puts "marker round $marker_rounds: nets [join $own]"
    foreach name $own {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_status_route_drc.rpt \
        -verbose 1 -droute_time_limit 1200
    layout_check_routes $reports/eco_status_drc.rpt
}

# Held again
# The used gates and the tie nets go back under dont_touch, as every spare group is held against repair.
foreach kind [array names spare] {
    if {![regexp {flop} $kind]} {
        $spare($kind) setDoNotTouch 1
    }
}
foreach name $changed {
    if {[string match spare_status_tie_* $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}

# Frozen base
# No cell may move, change or go, and M1 must stay bare as in the base. The router may still shift a neighbour's wire
# to make way for the change's own, and such nets are reported.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placement($name)]} {
        lappend faults "new cell $name"
    } elseif {$placement($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        lappend faults "cell $name moved or changed"
    }
}
if {[llength [$block getInsts]] != [array size placement]} {
    lappend faults "[expr {[array size placement] - [llength [$block getInsts]]}] cells fewer than the base"
}
set rerouted {}
set others {}
set wire_added [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists signature($name)] && $signature($name) eq [wire_signature $net]} continue
    if {$name in $changed || $name in $added} {
        lappend rerouted $name
    } else {
        lappend others $name
    }
    set before [expr {[info exists layers_before($name)] ? $layers_before($name) : {}}]
    set after [wire_by_layer $net]
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set gain 0
        if {[dict exists $after $layer]} {
            incr gain [dict get $after $layer]
        }
        if {[dict exists $before $layer]} {
            incr gain -[dict get $before $layer]
        }
        dict incr wire_added $layer $gain
    }
    if {[dict exists $after M1]} {
        lappend faults "net $name has wire on M1"
    }
}
if {[llength $faults]} {
    error "frozen base: [join $faults {; }]"
}
check_placement -verbose
global_connect
check_supply

# Database, DEF and netlist
file mkdir $results/logs
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
layout_check_routes $reports/eco_status_drc.rpt

# Parasitics, extracted as sign-off extracts
source flow/common/extraction.tcl
extract_like_signoff $results/final.def $results/final.spef $results/logs/final_extraction.log $::env(TILE_LEF)
read_spef $results/final.spef
constrain_to_tree

# Timing
# Setup and hold at both corners into the four registers that the change feeds, and on the worst setup path of the
# base (into the CTX gate's enable), which the new loads on the marker nets join.
set endpoints [list status17 [get_pins spare_status_scan_flop0/D] read_data17 [get_pins spare_status_scan_flop1/D] \
    hold_data17 [get_pins spare_status_reset_flop/D] ring_out_data17 [get_pins "[$ring_out17 getName]/D"]]
set figures {}
report_stage $reports/eco_status_func.txt
lappend figures [list setup_wns_slow_ps func $setup_before [worst_slack -corner slow -max]]
lappend figures [list hold_wns_fast_ps func $hold_before [worst_slack -corner fast -min]]
lappend figures [list ctx_enable_setup_slow_ps func $ctx_enable_setup_before \
    [path_slack max slow {*}$ctx_enable_path]]
lappend figures [list ctx_enable_hold_fast_ps func $ctx_enable_hold_before [path_slack min fast {*}$ctx_enable_path]]
foreach {name pin} $endpoints {
    foreach {delay corner kind} {max slow setup max fast setup min slow hold min fast hold} {
        lappend figures [list ${name}_${kind}_${corner}_ps func - [path_slack $delay $corner -to $pin]]
    }
}
report_checks -path_delay max -corner slow -to [dict values $endpoints] -group_path_count 4 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_status_setup.txt
report_checks -path_delay max -corner slow {*}$ctx_enable_path -fields {slew cap fanout} -digits 1 \
    >> $reports/eco_status_setup.txt
report_checks -path_delay min -corner fast -to [dict values $endpoints] -group_path_count 4 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_status_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_status_electrical.txt

# Scan shift mode
# A new mode drops the functional constraints, and the corners keep their parasitics.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
lappend figures [list setup_wns_slow_ps shift - [worst_slack -corner slow -max]]
lappend figures [list hold_wns_fast_ps shift - [worst_slack -corner fast -min]]
foreach {name pin} $endpoints {
    lappend figures [list ${name}_setup_slow_ps shift - [path_slack max slow -to $pin]]
    lappend figures [list ${name}_hold_fast_ps shift - [path_slack min fast -to $pin]]
}

# Report
set report [open $reports/eco_status.txt w]
foreach {kind master} $spare_cells {
    set pins {}
    foreach iterm [$spare($kind) getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $report "spare spare_status_$kind $master [join $pins]"
}
foreach move $moves {
    lassign $move pin old new
    if {[string match spare_status_*tie* $old]} {
        puts $report "tie_cut $old $pin"
    }
}
foreach name $added {
    puts $report "net_added $name"
}
foreach move $moves {
    puts $report "pin_moved [join $move { }]"
}
foreach {what net distance} [list status17 $nclk_leaf $nclk_distance read_data17 $read_leaf $read_distance \
        hold_data17 $hold_leaf $hold_distance] {
    puts $report [format "clock_leaf %s %s %.2f_um" $what [$net getName] [expr {$distance / double($dbu)}]]
}
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_rerouted_names [join [lsort $rerouted]]"
puts $report "nets_changed_outside [llength $others]"
puts $report "nets_changed_outside_names [join [lsort $others]]"
dict for {layer length} $wire_added {
    if {[string match VIA* $layer]} {
        puts $report "vias_added $layer $length"
    } else {
        puts $report [format "wire_added_um %s %.2f" $layer [expr {$length / double($dbu)}]]
    }
}
puts $report "router_markers_before $markers_before"
puts $report "router_markers_after [count_violations $reports/eco_status_drc.rpt]"
puts $report "marker_rounds $marker_rounds"
foreach figure $figures {
    lassign $figure name mode before after
    puts $report [format "%s %s before %s after %s" $name $mode \
        [expr {[string is double -strict $before] ? [format %.1f $before] : $before}] \
        [expr {[string is double -strict $after] ? [format %.1f $after] : $after}]]
}
close $report
