# Balance of the nclk distribution by delay buffers, on whatever parasitics the stage has
#
# The tile pins come within half a buffer's delay of the latest pin, then each register tree within half a buffer's
# delay of its aim against the mean arrival at the tiles' registers, the tile pin arrival plus the insertion that
# the tile's timing view states. Buffers only add delay, so each step can make up for an early branch and never for
# a late one.

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# The first of the distribution's own buffers ahead of a clock buffer: its delay buffers, if it has any.
proc head_of {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_delay* [$driver getName]]} {
            return $inst
        }
        set inst $driver
    }
}

# The head of each tile's branch, by lane
proc tile_heads {} {
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mrx_tile"} continue
        regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
        foreach iterm [[[$inst findITerm nclk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set heads $lane [head_of [$iterm getInst]]
            }
        }
    }
    return $heads
}

# The head of each register tree, by side and group
proc register_heads {} {
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(west|east)_(registers|early)} [$inst getName] -> side group]} {
            dict set heads "$side $group" [head_of $inst]
        }
    }
    return $heads
}

# The register tree that a clock pin hangs under, as "side group", from the roots' names
proc register_group {pin} {
    global group_of_net
    set net [get_net -of_objects $pin]
    set seen {}
    set group ""
    while 1 {
        set name [get_full_name $net]
        if {[info exists group_of_net($name)]} {
            set group $group_of_net($name)
            break
        }
        lappend seen $name
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {[regexp {^clock_(west|east)_(registers|early)} $inst -> side kind]} {
            set group "$side $kind"
            break
        }
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {![regexp {/(ENA|SE)$} [get_full_name $input]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} break
        set net [get_net -of_objects [lindex $inputs 0]]
    }
    foreach name $seen {
        set group_of_net($name) $group
    }
    return $group
}

# A delay buffer ahead of a clock buffer, beside it
proc delay_ahead {driver} {
    global delay_count
    set block [ord::get_db_block]
    lassign [$driver getLocation] x y
    set name clock_delay_[incr delay_count]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list "[$driver getName]/A"] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net]
    return [$block findInst [get_full_name $buffer]]
}
set delay_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_(\d+)_} [$inst getName] -> number]} {
        set delay_count [expr {max($delay_count, $number)}]
    }
}

# Arrivals at both corners on one scale: a fast arrival counts 1.5 times, about what the tree's SLVT buffers take
# at SS for each ps at FF, and the two are averaged. A branch whose wire outweighs its cells against another then
# misses by about the same at both corners, where balance at one corner alone would leave all of the difference
# at the other.
proc blend {slow fast} {
    expr {($slow + 1.5 * $fast) / 2}
}

proc tile_blend {index} {
    set slow [tile_arrivals slow $::env(TILE_LIB)]
    set fast [tile_arrivals fast $::env(TILE_FAST_LIB)]
    dict map {lane times} $slow {
        blend [lindex $times $index] [lindex [dict get $fast $lane] $index]
    }
}

# Tile pins against the latest pin as it stands. $refresh brings the parasitics up to date after each round.
proc balance_tiles {step refresh} {
    set target ""
    set heads [tile_heads]
    for {set round 0} {$round < 30} {incr round} {
        {*}$refresh
        set arrivals [tile_blend 0]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        }
        set early {}
        dict for {lane arrival} $arrivals {
            if {$target - $arrival > $step / 2} {
                lappend early $lane
            }
        }
        puts [format "tile pins, both corners on the slow scale: %.1f to %.1f ps, %d more than %.1f ps before %.1f" \
            [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
            [llength $early] [expr {$step / 2}] $target]
        if {![llength $early]} {
            return
        }
        foreach lane $early {
            dict set heads $lane [delay_ahead [dict get $heads $lane]]
        }
    }
    error "the tile pins did not come within [expr {$step / 2}] ps of $target"
}

# One delay buffer of a chain made RVT, which adds about half a buffer's delay on the blended scale (26 ps against
# 17 at SS, 14 against 11 at FF), so that the early trees can land within a quarter of a buffer of their lead. An RVT
# buffer also slows down more at SS than at FF, which keeps more of the lead at FF, where the inputs need it.
proc slow_delay {head} {
    set inst $head
    while {[string match clock_delay* [$inst getName]]} {
        if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_SL"} {
            replace_cell $inst BUFx2_ASAP7_75t_R
            return 1
        }
        set next ""
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        set inst $next
    }
    return 0
}

# Each register tree against the tiles' registers: the early trees $lead ps ahead of them, the others level with
# them. Where a tree comes later than its aim, every tile driver gets a buffer. An early tree still more than a
# quarter of a buffer ahead of its aim gets one of its delay buffers made RVT.
proc balance_registers {step lead refresh} {
    set register_heads [register_heads]
    set tile_heads [tile_heads]
    for {set round 0} {$round < 30} {incr round} {
        {*}$refresh
        set tile_mean [::clock_arrival::mean [tile_blend 1]]
        set sinks [::clock_arrival::sinks nclk]
        set sums {}
        set counts {}
        dict for {pin time} [dict get $sinks slow] {
            set group [register_group $pin]
            if {$group eq ""} {
                error "the clock pin [get_full_name $pin] hangs under no register root"
            }
            set time [blend $time [dict get $sinks fast $pin]]
            dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $time}]
            dict incr counts $group
        }
        set early {}
        set trim {}
        set late 0
        dict for {group sum} $sums {
            set mean [expr {$sum / [dict get $counts $group]}]
            set target [expr {[lindex $group 1] eq "early" ? $tile_mean - $lead : $tile_mean}]
            puts [format "%s, both corners on the slow scale: mean %.1f ps against %.1f" $group $mean $target]
            if {$target - $mean > $step / 2} {
                lappend early $group
            } elseif {$mean - $target > $step / 2} {
                set late 1
            } elseif {[lindex $group 1] eq "early" && $target - $mean > $step / 4} {
                lappend trim $group
            }
        }
        if {$late} {
            dict for {lane head} $tile_heads {
                dict set tile_heads $lane [delay_ahead $head]
            }
        } elseif {[llength $early]} {
            foreach group $early {
                dict set register_heads $group [delay_ahead [dict get $register_heads $group]]
            }
        } else {
            set trimmed 0
            foreach group $trim {
                incr trimmed [slow_delay [dict get $register_heads $group]]
            }
            if {!$trimmed} {
                return
            }
        }
    }
    error "the registers did not come within [expr {$step / 2}] ps of their aims"
}
