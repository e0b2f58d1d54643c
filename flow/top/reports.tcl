# Figures of a top stage, in ps and um

source flow/common/cells.tcl

# Tile insertion
# The mean of the earliest and latest clock arrival at the tile's registers behind its clock pin, from the timing
# view's clock tree path tables at the pin's slew.
proc tile_insertion {view slew} {
    global view_text
    if {![info exists view_text($view)]} {
        set file [open $view]
        set view_text($view) [read $file]
        close $file
    }
    set text $view_text($view)
    set start [string first {pin("nclk")} $text]
    if {$start < 0} {
        error "no pin nclk in $view"
    }
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "no $kind table for nclk in $view"
        }
        set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "no index of $template in $view"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        if {[llength $slews] != [llength $delays]} {
            error "the $kind table of $view does not fit its template $template"
        }
        set time [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set first [lindex $delays [expr {$i - 1}]]
                set time [expr {$first + $share * ([lindex $delays $i] - $first)}]
                break
            }
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(nclk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising nclk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Arrival at each tile's clock pin, and at the tile's registers behind it, at one corner
proc tile_arrivals {corner view} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mrx_tile"} continue
        regexp {lanes\\?\[(\d+)} [$inst getName] -> lane
        dict set tiles $lane $inst
    }
    dict for {lane tile} $tiles {
        set pin [get_pins "[string map {\\ {}} [$tile getName]]/nclk"]
        set arrival [clock_arrival_at $pin $corner]
        set slew [get_property $pin slew_max]
        dict set result $lane [list $arrival [expr {$arrival + [tile_insertion $view $slew]}]]
    }
    return $result
}

# Slack at both corners, cells and area with the hold buffers' share, threshold voltages, and the clock at the top's
# registers, at the tile pins and at the tiles' registers. Before the tree, the clock figures are left out.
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
    set registers [::clock_arrival::sinks nclk]
    foreach {corner view} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
        if {![dict exists $registers $corner]} continue
        set pins [dict get $registers $corner]
        set times [dict values $pins]
        set mean [::clock_arrival::mean $pins]
        puts $report [format "clock_%s_mean_ps %.1f" $corner $mean]
        puts $report [format "clock_%s_range_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times]]
        set tile_pins {}
        set tile_registers {}
        foreach times [dict values [tile_arrivals $corner $view]] {
            lappend tile_pins [lindex $times 0]
            lappend tile_registers [lindex $times 1]
        }
        set tile_mean [expr {[tcl::mathop::+ {*}$tile_registers] / [llength $tile_registers]}]
        puts $report [format "tile_pins_%s_range_ps %.1f %.1f" $corner [tcl::mathfunc::min {*}$tile_pins] \
            [tcl::mathfunc::max {*}$tile_pins]]
        puts $report [format "tile_pins_%s_skew_ps %.1f" $corner \
            [expr {[tcl::mathfunc::max {*}$tile_pins] - [tcl::mathfunc::min {*}$tile_pins]}]]
        puts $report [format "tile_registers_%s_mean_ps %.1f" $corner $tile_mean]
        puts $report [format "registers_after_tiles_%s_ps %.1f" $corner [expr {$mean - $tile_mean}]]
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

# Extraction of the routed wires. It refuses a layout whose routes short or open, unless the run keeps such faults
# (TOP_KEEP_ROUTE_FAULTS=1) to carry a layout that the router could not close on to sign-off, where the router's
# report and sign-off's own routing and extraction checks still count them.
proc extract_routes {} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {[info exists ::env(TOP_KEEP_ROUTE_FAULTS)] && $::env(TOP_KEEP_ROUTE_FAULTS)} {
        if {[info commands layout_extract_keeping_faults] eq ""} {
            error "no command to extract a layout with route faults"
        }
        puts "Note: route faults are kept in the parasitics of this run"
        layout_extract_keeping_faults $rules
    } else {
        extract_parasitics -ext_model_file $rules
    }
}
