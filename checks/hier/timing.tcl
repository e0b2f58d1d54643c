# Timing of the crossbar in one mode and corner, with the tiles as routed netlists or as their timing views

set started [clock seconds]
set view $::env(VIEW)
set out $::env(OUT)
file mkdir $out

# Figures go to summary.partial while the session runs, which becomes summary.txt at its end. A session that stops
# leaves no summary, so that make runs it again.
set summary [open $out/summary.partial w]

proc record {key value} {
    puts $::summary "$key $value"
    flush $::summary
}

# Runs a reading step and stops on any warning or error in its output. Fill and tap cells have no timing view, and
# the netlist reader's note on each (a black box) is no fault.
proc read_step {what body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set output [sta::redirect_string_end]
    set faults {}
    foreach line [regexp -all -inline -line {^.*(?:Warning|Error|ERROR|WARNING).*$} $output] {
        if {![regexp {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL) not found} $line]} {
            lappend faults $line
        }
    }
    if {$failed} {
        lappend faults $message
    }
    if {[llength $faults] > 5} {
        error "$what: [join [lrange $faults 0 4] {; }] and [expr {[llength $faults] - 5}] more"
    } elseif {[llength $faults]} {
        error "$what: [join $faults {; }]"
    }
}

proc need_file {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    return $path
}

proc ps {value} {
    if {abs($value) > 1e20} {
        return INF
    }
    format %.1f $value
}

# Early and late arrival of a rising clock edge at a pin
proc arrivals {pin} {
    return "[ps [get_property $pin arrival_min_rise]]\t[ps [get_property $pin arrival_max_rise]]"
}

record view $view
record mode $::env(MODE)
record corner $::env(CORNER)

# Liberty
# The kit's timing-group warning (1212) on some cells' output pins is known and harmless.
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
    read_step "read_liberty $lib" { read_liberty [need_file $lib] }
}
if {$view eq "model"} {
    read_step "read_liberty $::env(TILE_LIB)" { read_liberty [need_file $::env(TILE_LIB)] }
    record tile_lib $::env(TILE_LIB)
}

# Netlists
if {$view eq "flat"} {
    read_step "read_verilog $::env(TILE_NETLIST)" { read_verilog [need_file $::env(TILE_NETLIST)] }
    record tile_netlist $::env(TILE_NETLIST)
}
read_step "read_verilog $::env(TOP_NETLIST)" { read_verilog [need_file $::env(TOP_NETLIST)] }
record top_netlist $::env(TOP_NETLIST)
read_step "link_design mrx_top" { link_design mrx_top }

set tiles [get_cells {lanes[*].u_tile}]
if {[llength $tiles] != 16} {
    error "[llength $tiles] tile instances, not 16"
}

# Parasitics
# Each tile's own extraction goes under its instance, and the top's covers the top's nets up to the tile pins.
read_step "read_spef $::env(TOP_SPEF)" { read_spef [need_file $::env(TOP_SPEF)] }
record top_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
    foreach tile $tiles {
        read_step "read_spef -path [get_full_name $tile]" {
            read_spef -path [get_full_name $tile] [need_file $::env(TILE_SPEF)]
        }
    }
    record tile_spef $::env(TILE_SPEF)
}
record read_seconds [expr {[clock seconds] - $started}]

# Constraints
# The top's own SDC, read once the tree is built, so that its clocks are propagated and its port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_step "read_sdc $::env(SDC)" { read_sdc [need_file $::env(SDC)] }
record sdc $::env(SDC)

# Annotation
# A driver without loads needs no parasitics, such as a tile output on the array's outer sides or a spare cell's open
# output. Every other driver must have its whole net annotated. The timer gives NULL for a pin on no net, and crashes
# when asked for that net's loads.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set missing 0
set partial 0
set unloaded 0
set section ""
set unannotated [open $out/unannotated.txt w]
foreach line [split [read [set channel [open $out/annotation.txt]]] \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count kind]} {
        set section [expr {$kind eq "" ? "missing" : "partial"}]
        dict set found $section $count
        continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq ""} {
        error "unparsed line of report_parasitic_annotation: $line"
    }
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "report_parasitic_annotation names an unknown pin: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![llength [sta::net_load_pins $net]]} {
        incr unloaded
        continue
    }
    incr $section
    puts $unannotated "$section [get_full_name $pin]"
}
close $channel
close $unannotated
if {![info exists found] || [dict size $found] != 2} {
    error "report_parasitic_annotation gave no count of unannotated and partially unannotated drivers"
}
record unannotated_drivers $missing
record partially_annotated_drivers $partial
record unloaded_drivers $unloaded

# Slack of the whole design
record setup_wns_ps [ps [worst_slack -max]]
record setup_tns_ps [ps [total_negative_slack -max]]
record hold_wns_ps [ps [worst_slack -min]]
record hold_tns_ps [ps [total_negative_slack -min]]
record timed_seconds [expr {[clock seconds] - $started}]

# Paths across a tile boundary
# The worst paths through any tile pin, with the worst one in full.
set tile_pins [get_pins -of_objects $tiles]
foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $tile_pins -group_path_count 20 -endpoint_path_count 1]
    set table [open $out/crossing_$label.tsv w]
    puts $table "startpoint\tendpoint\tslack_ps"
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        set from [get_full_name [get_property $end startpoint]]
        puts $table "$from\t[get_full_name [get_property $end endpoint]]\t[ps $slack]"
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $end
        }
    }
    close $table
    if {$worst ne ""} {
        sta::redirect_file_begin $out/crossing_${label}_worst.txt
        sta::report_path_end $worst
        sta::redirect_file_end
    }
}

# Clock arrival at the registers
# Every rising-edge nclk register, those inside the tiles included, and the first cells behind each tile's clock pin.
if {$view eq "flat" && $::env(MODE) eq "func"} {
    set clock [open $out/clock.tsv w]
    puts $clock "kind\tpin\tearly_ps\tlate_ps"
    set registers 0
    foreach pin [all_registers -rise_clock nclk -edge_triggered -clock_pins] {
        puts $clock "register\t[get_full_name $pin]\t[arrivals $pin]"
        incr registers
    }
    foreach tile $tiles {
        set prefix "[get_full_name $tile]/"
        set net [get_nets -of_objects [get_pins ${prefix}nclk]]
        foreach load [sta::net_load_pins $net] {
            if {[string first $prefix [get_full_name $load]] == 0} {
                puts $clock "tile_pin\t[get_full_name $load]\t[arrivals $load]"
            }
        }
    }
    close $clock
    record nclk_registers $registers
}

# Tile-to-tile nets
# A net runs from tile to tile when a tile's output drives another tile's input. Flat, the slack of the receiving
# side is the worst of its loads inside the receiving tile; with the timing views it is that of the tile pin itself.
# These slacks are read with clock reconvergence credit turned off, so they come last. With it, a pin's slack takes
# the credit of the worst path at the registers behind it, and where the receiving tile's own registers feed those
# too, that is credit inside the tile which no path from another tile gets (flat, up to 57 ps too much on run R11).
# A tile-to-tile path gets its credit on the top's tree only, the same in both views.
sta::set_crpr_enabled 0
set boundary [open $out/boundary.tsv w]
puts $boundary "receiver\tdriver\tsetup_ps\thold_ps"
set links 0
foreach tile $tiles {
    set prefix "[get_full_name $tile]/"
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver ""
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq "" || [get_cells -of_objects $driver] eq $tile ||
                [get_property [get_cells -of_objects $driver] ref_name] ne "mrx_tile"} continue
        if {$view eq "flat"} {
            set loads {}
            foreach load [sta::net_load_pins $net] {
                if {[string first $prefix [get_full_name $load]] == 0} {
                    lappend loads $load
                }
            }
            if {![llength $loads]} {
                error "[get_full_name $pin] has no load inside its tile"
            }
        } else {
            set loads [list $pin]
        }
        set setup inf
        set hold inf
        foreach load $loads {
            set setup [expr {min($setup, [get_property $load slack_max])}]
            set hold [expr {min($hold, [get_property $load slack_min])}]
        }
        puts $boundary "[get_full_name $pin]\t[get_full_name $driver]\t[ps $setup]\t[ps $hold]"
        incr links
    }
}
close $boundary
record tile_to_tile_inputs $links

record seconds [expr {[clock seconds] - $started}]
record complete yes
close $summary
file rename -force $out/summary.partial $out/summary.txt
