# Spare-cell groups for metal-only changes

# Kinds of each group, as name suffix and cell
# The kit has no MUX2: an AO22 with one of the inverters makes one. XOR2x2 is the XOR that synthesis picks, and it is
# smaller than XOR2x1.
set spare_kinds {
    inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    ao32 AO32x1_ASAP7_75t_R
    xor2 XOR2x2_ASAP7_75t_R
    scan_flop0 SDFHx1_ASAP7_75t_R
    scan_flop1 SDFHx1_ASAP7_75t_R
    reset_flop DFFASRHQNx1_ASAP7_75t_R
}

# Tie cells
# Each tie drives at most this many pins, so that its net stays a short wire inside the group. The limits set no
# fanout or slew bar, and a tie cell has no timing arc, so the figure is ours. The flops get ties of their own, since
# their nets must stay free for the clock tree builder.
set spare_tie_fanout 11
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# A spare group stays within this reach of its centre, and every register within the second of a group.
set spare_group_reach_um 10.0
set spare_register_reach_um 33.0

proc spare_inst {block master name x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master for $name"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "could not create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Ties a list of input pins to new tie cells named spare_GROUP_KIND0, 1 and on, each with up to spare_tie_fanout pins.
proc spare_ties {block group kind master pins x y} {
    global spare_tie_fanout
    set output [expr {[string match TIELO* $master] ? "L" : "H"}]
    set ties {}
    set nets {}
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
        set name spare_${group}_$kind[llength $ties]
        set tie [spare_inst $block $master $name $x $y]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        lappend nets $net
    }
    return [list $ties $nets]
}

# Creates one group with every input tied, stacked at (x, y) for detailed placement to spread.
proc spare_group {block group x y} {
    global spare_kinds spare_tie_low spare_tie_high
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set origin [$row getOrigin]
    set x [expr {[lindex $origin 0] + ($x - [lindex $origin 0]) / [$site getWidth] * [$site getWidth]}]
    set y [expr {[lindex $origin 1] + ($y - [lindex $origin 1]) / [$site getHeight] * [$site getHeight]}]

    set gates {}
    set flops {}
    set gate_pins {}
    set flop_low_pins {}
    set flop_high_pins {}
    foreach {kind master} $spare_kinds {
        set inst [spare_inst $block $master spare_${group}_$kind $x $y]
        set flop [regexp {^(SDF|DFF)} $master]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {!$flop} {
                lappend gate_pins $iterm
            } elseif {$pin in {SETN RESETN}} {
                lappend flop_high_pins $iterm
            } else {
                lappend flop_low_pins $iterm
            }
        }
        if {$flop} {
            lappend flops $inst
        } else {
            lappend gates $inst
        }
    }

    # Gates and their ties are held against repair. The flops and their tie nets stay free, because the clock tree
    # builder stops on a held flop.
    lassign [spare_ties $block $group tie_low $spare_tie_low $gate_pins $x $y] gate_ties gate_nets
    lassign [spare_ties $block $group flop_tie_low $spare_tie_low $flop_low_pins $x $y] flop_ties
    lassign [spare_ties $block $group flop_tie_high $spare_tie_high $flop_high_pins $x $y] high_ties
    foreach inst [concat $gates $gate_ties $flop_ties $high_ties] {
        set_dont_touch [get_cells [$inst getName]]
    }
    foreach net $gate_nets {
        set_dont_touch [get_nets [$net getName]]
    }
    return [expr {[llength $gates] + [llength $flops] + [llength $gate_ties] + [llength $flop_ties] +
        [llength $high_ties]}]
}

proc spare_groups {block centres} {
    set cells 0
    foreach {group x y} $centres {
        incr cells [spare_group $block $group $x $y]
    }
    puts "[expr {[llength $centres] / 3}] spare groups of $cells cells"
}

# Centres of a grid over a box, fine enough that no point of the box lies over reach um from its centre
proc spare_grid {box reach dbu} {
    lassign $box left bottom right top
    set columns 1
    set rows 1
    while 1 {
        set width [expr {double($right - $left) / $columns}]
        set height [expr {double($top - $bottom) / $rows}]
        if {hypot($width, $height) / 2 <= $reach * $dbu} break
        if {$width > $height} {
            incr columns
        } else {
            incr rows
        }
    }
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [expr {round($left + ($column + 0.5) * $width)}] \
                [expr {round($bottom + ($row + 0.5) * $height)}]
        }
    }
    return $centres
}

proc is_register {inst} {
    expr {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc registers {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} continue
        set inst
    }
}

# Box of the origins of a list of cells
proc origin_box {insts} {
    set box {inf inf -inf -inf}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lassign $box left bottom right top
        set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
    }
    return $box
}

# Groups, cells, area and reach on the layout as it stands, written to a report. A missing, resized or strayed spare,
# or a register beyond reach of every group, stops the stage.
proc report_spares {path} {
    global spare_kinds spare_tie_fanout spare_group_reach_um spare_register_reach_um
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set faults {}

    # Members by group
    set members [dict create]
    set area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        set area [expr {$area + $size}]
        if {[regexp {^spare_([a-z0-9]+)_(\w+)$} [$inst getName] -> group kind]} {
            dict lappend members $group $inst
            set spare_area [expr {$spare_area + $size}]
        }
    }
    if {![dict size $members]} {
        error "no spare groups in the layout"
    }

    # Kinds, sizes and spread of each group
    set centres {}
    set lines {}
    set cells 0
    dict for {group insts} $members {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {$x / [llength $insts]}]
        set y [expr {$y / [llength $insts]}]
        lappend centres $group $x $y
        foreach {kind master} $spare_kinds {
            set inst [$block findInst spare_${group}_$kind]
            if {$inst eq "NULL"} {
                lappend faults "spare_${group}_$kind is missing"
            } elseif {[[$inst getMaster] getName] ne $master} {
                lappend faults "spare_${group}_$kind is a [[$inst getMaster] getName], not a $master"
            }
        }
        set spread 0.0
        set ties 0
        foreach inst $insts {
            set box [$inst getBBox]
            set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $x,
                ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu)}]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                incr ties
                set output [$inst findITerm [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "H"}]]
                set loads [expr {[$output getNet] eq "NULL" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
                if {$loads == 0} {
                    lappend faults "[$inst getName] drives nothing"
                } elseif {$loads > $spare_tie_fanout} {
                    lappend faults "[$inst getName] drives $loads pins"
                }
            }
        }
        if {$spread > $spare_group_reach_um} {
            lappend faults [format "spare group %s spreads %.1f um from its centre" $group $spread]
        }
        incr cells [llength $insts]
        lappend lines [format "group %s at %.2f %.2f um: %d cells, %d of them ties, within %.1f um" $group \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $insts] $ties $spread]
    }

    # Reach of every register
    set farthest 0.0
    set farthest_register ""
    set registers 0
    set beyond 0
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        incr registers
        lassign [$inst getLocation] rx ry
        set nearest inf
        foreach {group x y} $centres {
            set nearest [expr {min($nearest, hypot($rx - $x, $ry - $y) / $dbu)}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_register [$inst getName]
        }
        if {$nearest > $spare_register_reach_um} {
            incr beyond
        }
    }
    if {$beyond} {
        lappend faults [format "%d registers lie over %.0f um from every spare group, the farthest %s at %.1f um" \
            $beyond $spare_register_reach_um $farthest_register $farthest]
    }

    set report [open $path w]
    puts $report "spare_groups [dict size $members]"
    puts $report "spare_cells $cells"
    puts $report [format "spare_area_um2 %.2f" [expr {$spare_area / $dbu / $dbu}]]
    puts $report [format "spare_area_pct %.2f" [expr {100.0 * $spare_area / $area}]]
    puts $report "registers $registers"
    puts $report [format "farthest_register_um %.1f" $farthest]
    puts $report "farthest_register $farthest_register"
    puts $report [join $lines \n]
    foreach fault $faults {
        puts $report "fault $fault"
    }
    close $report
    if {[llength $faults]} {
        error "spares: [join $faults {; }]"
    }
}
