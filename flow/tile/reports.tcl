# Figures of a tile stage after the clock tree, in ps and um

source flow/common/cells.tcl

# Slack at both corners, cell area with the hold buffers' share, threshold voltages and the tree's arrivals
proc report_stage {file} {
    set census [level_cells]
    set cells [dict get $census cells]

    set report [open $file w]
    foreach corner {slow fast} {
        puts $report [format "setup_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -max]]
        puts $report [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
        puts $report [format "hold_wns_%s_ps %.1f" $corner [worst_slack -corner $corner -min]]
        puts $report [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
    }
    puts $report "setup_failing_endpoints [sta::endpoint_violation_count max]"
    puts $report "hold_failing_endpoints [sta::endpoint_violation_count min]"
    puts $report "cells $cells"
    puts $report [format "cell_area_um2 %.1f" [dict get $census area_um2]]
    puts $report "hold_buffers [dict get $census hold_cells]"
    puts $report [format "hold_buffer_area_pct %.2f" \
        [expr {100 * [dict get $census hold_area_um2] / [dict get $census area_um2]}]]
    foreach {flavor name} {L lvt R rvt SL slvt} {
        puts $report [format "%s_pct %.1f" $name [expr {100.0 * [dict get $census $flavor] / $cells}]]
    }
    dict for {corner pins} [::clock_arrival::sinks nclk] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "clock_%s_mean_ps %.1f" $corner [::clock_arrival::mean $pins]]
        puts $report [format "clock_%s_range_ps %.1f %.1f" $corner $low $high]
        puts $report [format "clock_%s_skew_ps %.1f" $corner [expr {$high - $low}]]
    }
    close $report
}

# Boundary registers: those that an input port reaches first, or that drive an output port. For each, its clock
# arrival at the slow corner against the mean, and its distance from the nearest of its pins. An exchange register
# takes its partner's flit from the west or the east pins, as the strap decides, so it can be near only one side.
proc report_boundary_clock {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set arrivals [dict get [::clock_arrival::sinks nclk] slow]
    set mean [::clock_arrival::mean $arrivals]
    set register_arrival [dict create]
    dict for {pin time} $arrivals {
        dict set register_arrival [get_full_name [get_cells -of_objects $pin]] $time
    }
    set reach [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        lassign [$bterm getFirstPinLocation] found px py
        if {!$found} continue
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set key [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $key]
            if {$inst eq "NULL"} continue
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {![dict exists $reach $key] || [dict get $reach $key] > $distance} {
                dict set reach $key $distance
            }
        }
    }

    set offsets {}
    set distances {}
    dict for {name distance} $reach {
        if {![dict exists $register_arrival $name]} continue
        lappend offsets [expr {[dict get $register_arrival $name] - $mean}]
        lappend distances $distance
    }
    set report [open $file w]
    puts $report "boundary_registers [llength $offsets]"
    if {[llength $offsets]} {
        puts $report [format "boundary_clock_offset_ps %.1f %.1f" \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        puts $report [format "boundary_distance_mean_um %.1f" \
            [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
        puts $report [format "boundary_distance_max_um %.1f" [tcl::mathfunc::max {*}$distances]]
    }
    close $report
}

# Global route with its overflow kept in ::overflow. The router prints the overflow only in its table of
# congestion, which ends with a line of the total like "Total 496938 269699 54.27% 0 / 0 / 0". That counts against
# the adjusted capacity. Only where the router tells that every edge over it still has free tracks is none of it
# kept in ::track_shortage.
proc route_globally {args} {
    with_output_to_variable text { global_route {*}$args -verbose }
    puts $text
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> horizontal vertical total]} {
        error "global route: no congestion table in the router's report"
    }
    set ::overflow $total
    set ::track_shortage $total
    if {[info commands layout_overflow_within_tracks] ne "" && [layout_overflow_within_tracks $text]} {
        set ::track_shortage 0
    }
}

proc report_overflow {file} {
    set report [open $file a]
    puts $report "overflow $::overflow"
    puts $report "overflow_beyond_tracks $::track_shortage"
    close $report
}

# Figures that report_stage and the others wrote, as a dict of the first value on each line
proc read_figures {file} {
    set figures [dict create]
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[llength $line] >= 2} {
            dict set figures [lindex $line 0] [lindex $line 1]
        }
    }
    close $report
    return $figures
}

# Markers in a report of the router's checker, one "violation type" line each
proc count_violations {file} {
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}
