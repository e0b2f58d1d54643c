# Targets of the specification that sign-off does not measure, at both levels

source checks/hier/verdict.tcl
start TARGETS $::env(REPORT)

set runs $::env(RUNS)

# The specification's targets
set skew_limit 100.0
set insertion_limit 595.0
set slvt_limit 35.0
set hold_limit 8.0

# A quoted value of a section of a limits file, such as top_layer of [routing]
proc limit {path section key} {
    set current ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*\[([\w.]+)\]\s*$} $line -> current]} continue
        if {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
            return $value
        }
    }
    error "[file tail $path] has no $key in \[$section\]"
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "unparsed layer name '$name'"
    }
    return $number
}

proc level {path} {
    set values [read_summary $path]
    if {![dict exists $values complete]} {
        error "[file tail $path] stops before its end"
    }
    return $values
}

# Clock tree over the flat array
# Every rising-edge nclk register of the top and of all 16 tiles. A register's arrival is taken midway between its
# early and late arrival for skew, and late for insertion delay.
foreach corner {SS FF} {
    guard clock/$corner {
        set name flat_func_$corner
        session $runs $name
        set registers 0
        set tile_registers 0
        set low inf
        set high -inf
        set insertion -inf
        set pins {}
        set tile_pins [dict create]
        set tile_arrivals [dict create]
        foreach row [read_table [file join $runs $name clock.tsv] {kind pin early_ps late_ps}] {
            lassign $row kind pin early late
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                fail clock/$corner "$pin has no nclk arrival ($early, $late)"
                continue
            }
            set middle [expr {($early + $late) / 2}]
            set tile [expr {[regexp {^(lanes\[\d+\]\.u_tile)/} $pin -> name] ? $name : ""}]
            if {$kind eq "tile_pin"} {
                lappend pins $middle
                dict lappend tile_pins $tile $middle
                continue
            }
            incr registers
            if {$tile ne ""} {
                incr tile_registers
                dict lappend tile_arrivals $tile $middle
            }
            if {$middle < $low} {
                set low $middle
                set earliest $pin
            }
            if {$middle > $high} {
                set high $middle
                set latest $pin
            }
            set insertion [expr {max($insertion, $late)}]
        }
        if {!$tile_registers || $tile_registers == $registers} {
            error "$registers registers, $tile_registers of them in tiles: not the whole array"
        }
        set skew [expr {$high - $low}]
        figure ${corner}_registers $registers
        figure ${corner}_skew_ps [format %.1f $skew]
        figure ${corner}_insertion_ps [format %.1f $insertion]
        figure ${corner}_earliest $earliest
        figure ${corner}_latest $latest
        if {$skew > $skew_limit} {
            fail clock/$corner [format "skew %.1f ps over %d registers, more than %.0f ps (earliest %s, latest %s)" \
                $skew $registers $skew_limit $earliest $latest]
        }
        if {$insertion > $insertion_limit} {
            fail clock/$corner [format "insertion delay %.1f ps, more than %.0f ps" $insertion $insertion_limit]
        }

        # Shares of the budget: spread of the tile clock pins, and each tile's own tree from its pin
        set spread [expr {[llength $pins] ? [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] : 0}]
        set tile_insertion 0
        set tile_skew 0
        dict for {tile arrivals} $tile_arrivals {
            if {![dict exists $tile_pins $tile]} {
                error "no clock pin arrival for $tile"
            }
            set entry [tcl::mathfunc::min {*}[dict get $tile_pins $tile]]
            set tile_insertion [expr {max($tile_insertion, [tcl::mathfunc::max {*}$arrivals] - $entry)}]
            set own_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set tile_skew [expr {max($tile_skew, $own_skew)}]
        }
        figure ${corner}_tile_pin_spread_ps [format %.1f $spread]
        figure ${corner}_tile_insertion_ps [format %.1f $tile_insertion]
        figure ${corner}_tile_skew_ps [format %.1f $tile_skew]
        pass clock/$corner [format "skew %.1f ps and insertion delay %.1f ps over %d registers (%d in tiles);\
            tile clock pins within %.1f ps, each tile's tree up to %.1f ps from its pin with %.1f ps of skew" \
            $skew $insertion $registers $tile_registers $spread $tile_insertion $tile_skew]
    }
}

# Floorplan
# The floorplan checks measure the tile's utilization at its first placement, the channels of the array and the
# reserved tracks in the tile's abstract. Their lines for those items are taken as they are.
foreach {item log source} [list utilization $::env(FLOORPLAN_TILE_LOG) utilization \
        channels $::env(FLOORPLAN_TOP_LOG) array abstract $::env(FLOORPLAN_TOP_LOG) abstract] {
    guard $item {
        set text [read_text $log]
        if {![regexp -line {^FLOORPLAN (PASS|FAIL)$} $text]} {
            error "[file tail $log] has no verdict"
        }
        set lines [regexp -all -inline -line "^(?:ok|FAIL) $source: .*\$" $text]
        if {![llength $lines]} {
            error "[file tail $log] has no line for $source"
        }
        foreach line $lines {
            regexp "^(ok|FAIL) $source: (.*)\$" $line -> status detail
            if {$status eq "FAIL"} {
                fail $item $detail
            } else {
                pass $item $detail
                figure $item [string map {\n { }} $detail]
            }
        }
    }
}

# Cells at each level
foreach level {tile top} {
    guard cells/$level {
        set values [level $::env([string toupper $level]_LEVEL)]
        set cells [dict get $values cells]
        set slvt [expr {100.0 * [dict get $values slvt_cells] / $cells}]
        set hold [expr {100.0 * [dict get $values hold_area_um2] / [dict get $values cell_area_um2]}]
        figure ${level}_cells $cells
        figure ${level}_slvt_pct [format %.1f $slvt]
        figure ${level}_hold_area_pct [format %.2f $hold]
        if {$level eq "top" && $::env(TOP_STAGE) ne "routed"} {
            fail cells/$level [format "could not run on the routed top: %s gives %.1f%% SLVT and %.2f%% hold buffers" \
                $::env(TOP_STAGE) $slvt $hold]
        }
        if {$slvt > $slvt_limit} {
            fail cells/$level [format "SLVT %.1f%% of %d cells, more than %.0f%%" $slvt $cells $slvt_limit]
        }
        if {$hold >= $hold_limit} {
            fail cells/$level [format "hold buffers %.2f%% of cell area (%d cells, %s um2), not under %.0f%%" \
                $hold [dict get $values hold_cells] [dict get $values hold_area_um2] $hold_limit]
        }
        pass cells/$level [format "SLVT %.1f%% of %d cells, hold buffers %.2f%% of %s um2 (%d cells)" \
            $slvt $cells $hold [dict get $values cell_area_um2] [dict get $values hold_cells]]
    }
}

# Routing layers
# Signal wires stop at the level's top layer, the tile's stay off the top's M6 tracks, and only supply uses the
# layers above that.
foreach level {tile top} {
    guard layers/$level {
        set values [level $::env([string toupper $level]_LEVEL)]
        set limits $::env([string toupper $level]_LIMITS)
        set top [layer_number [limit $limits routing top_layer]]
        set supply_top [layer_number [limit $limits routing top_supply_layer]]
        if {![dict get $values routed_nets]} {
            error "[dict get $values layout] has no routed signal net"
        }
        foreach layer [dict get $values signal_layers] {
            if {[layer_number $layer] > $top} {
                fail layers/$level "signal wires on $layer, above M$top"
            }
        }
        foreach layer [dict get $values supply_layers] {
            if {[layer_number $layer] > $supply_top} {
                fail layers/$level "supply wires on $layer, above M$supply_top"
            }
        }
        if {$level eq "tile" && [dict get $values reserved_track_shapes]} {
            fail layers/$level "[dict get $values reserved_track_shapes] signal shapes on the top's M6 tracks, such as\
                [dict get $values reserved_track_examples]"
        }
        figure ${level}_signal_layers [dict get $values signal_layers]
        figure ${level}_supply_layers [dict get $values supply_layers]
        pass layers/$level "[dict get $values routed_nets] routed nets on [dict get $values signal_layers],\
            supply on [dict get $values supply_layers]"
    }
}

finish
