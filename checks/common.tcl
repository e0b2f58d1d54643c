# Reporting, reading and netlist tracing for the floorplan checks

# Reporting
# Each fault is one line. An item with many faults shows the first few and a count of the rest.
set fault_count 0
set faults_by_item [dict create]
set lines_per_item 20

proc fail {item detail} {
    global fault_count faults_by_item lines_per_item
    incr fault_count
    dict incr faults_by_item $item
    if {[dict get $faults_by_item $item] <= $lines_per_item} {
        puts "FAIL $item: $detail"
    }
}

proc pass {item detail} {
    global faults_by_item
    if {![dict exists $faults_by_item $item]} {
        puts "ok $item: $detail"
    }
}

# Runs one group of checks. A group that stops on an error has failed, whatever it found before.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $item "could not run: $message"
    }
}

proc finish {} {
    global fault_count faults_by_item lines_per_item
    dict for {item count} $faults_by_item {
        if {$count > $lines_per_item} {
            puts "FAIL $item: [expr {$count - $lines_per_item}] more faults"
        }
    }
    if {$fault_count} {
        puts "FLOORPLAN FAIL"
        exit 1
    }
    puts "FLOORPLAN PASS"
    exit 0
}

# Reading
# A file that is missing, or that the reader warns about, stops the check.
proc read_input {command file} {
    if {![file readable $file]} {
        error "$file is missing"
    }
    sta::redirect_string_begin
    set failed [catch {$command $file} message]
    set output [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $output]
    if {$failed || [llength $warnings]} {
        error "$command $file: [join [concat $warnings [list $message]] {; }]"
    }
}

proc read_views {} {
    read_input read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_input read_lef $lef
    }
}

# Highest layer number of a routing layer range such as M2-M6
proc highest_layer {range} {
    if {![regexp {^M(\d+)-M(\d+)$} $range -> low high]} {
        error "unparsed layer range '$range'"
    }
    return $high
}

# A quoted value of a section of a limits file, such as top_layer of [routing]
proc limit {path section key} {
    set current ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*\[([\w.]+)\]\s*$} $line -> current]} continue
        if {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
            return $value
        }
    }
    error "[file tail $path] has no $key in \[$section\]"
}

# Layer number of a routing layer name such as M6
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "unparsed layer name '$name'"
    }
    return $number
}

# Track grid of the platform for one layer, read by running its track script with a recording make_tracks.
proc platform_tracks {layer} {
    set reader [interp create -safe]
    $reader eval {
        set tracks {}
        proc make_tracks {layer args} {
            global tracks
            lappend tracks $layer $args
        }
    }
    set script [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
    $reader eval [list eval [read_file $script]]
    set result ""
    foreach {name options} [$reader eval {set tracks}] {
        if {$name eq $layer} {
            set result $options
        }
    }
    interp delete $reader
    if {$result eq ""} {
        error "the platform sets no tracks on $layer"
    }
    return $result
}

proc read_file {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Pin and box helpers
proc is_port {object} {
    string match *dbBTerm $object
}

proc center_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc center_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Shapes of a port as lists of layer name and box
proc port_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] $box]
        }
    }
    return $shapes
}

# Coordinates of a layer's tracks across its direction, as a dict for lookup
proc track_set {block layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no $layer_name tracks"
    }
    set values [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set tracks [dict create]
    foreach value $values {
        dict set tracks $value 1
    }
    return $tracks
}

# Netlist tracing
# Buffers and inverters are passed through; every other cell ends a trace.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# A spare flop: named as the spare groups name their cells, its clock tied and its output driving nothing, so no
# chain could observe it. A flop with another name is never excused.
proc is_spare_flop {inst} {
    if {![is_flop $inst] || ![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set source [driver [$clock getNet]]
    expr {$source ne "" && ![is_port $source] && [string match TIE* [[[$source getInst] getMaster] getName]]}
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# The driver of a net: an input port or a cell's output pin, or "" for none.
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The source of a pin through repeaters and the number of inversions on the way, or "" for an undriven pin.
proc source_of {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        set source [driver $net]
        if {$source eq "" || [is_port $source] || ![is_repeater [$source getInst]]} {
            return [list $source $inversions]
        }
        if {[string match INV* [[[$source getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[signal_input [$source getInst]] getNet]
    }
    error "a loop of repeaters before [[$iterm getInst] getName]"
}

# The pins and output ports that a net reaches through repeaters
proc loads_of {net} {
    set loads {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set next [[signal_output $inst] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

# The clock port of a register, through repeaters and clock gates, or "" when it reaches none.
proc clock_port {inst pin} {
    set iterm [$inst findITerm $pin]
    for {set step 0} {$step < 100} {incr step} {
        lassign [source_of $iterm] source
        if {$source eq ""} {
            return ""
        }
        if {[is_port $source]} {
            return [$source getName]
        }
        set gate [$source getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set iterm [$gate findITerm CLK]
    }
    error "a loop of clock gates before [$inst getName]"
}

# Scan enable pins, of scan flops and of clock gates, that do not come from the scan_en port without inversion.
proc check_scan_enable {item block} {
    set pins 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]] || [is_spare_flop $inst]} continue
        lassign [source_of [$inst findITerm SE]] source inversions
        if {$source eq "" || ![is_port $source] || [$source getName] ne "scan_en" || $inversions % 2} {
            set from [expr {$source eq "" ? "nothing" : ([is_port $source] ? [$source getName] : [[$source getInst] getName])}]
            fail $item "SE of [plain [$inst getName]] comes from $from"
        }
        incr pins
    }
    return $pins
}

# Instance name without the DEF escapes, as the chain records write it
proc plain {name} {
    string map {\\ {}} $name
}

# Elements of a chain record, without its ports
proc chain_record {path} {
    set elements {}
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        if {$line eq "" || [string match #* $line]} continue
        if {![regexp {^(\d+) (.+)$} $line -> position element]} {
            error "$path line $number is unparsed: $line"
        }
        if {![regexp {^scan_(in|out)\[\d+\]$} $element]} {
            lappend elements $element
        }
    }
    return $elements
}

# Compares a traced chain with its record, and reports the first difference.
proc compare_record {item chain traced path} {
    set recorded [chain_record $path]
    if {$recorded eq $traced} {
        return
    }
    for {set index 0} {[lindex $recorded $index] eq [lindex $traced $index]} {incr index} {}
    set entries {}
    foreach list [list $traced $recorded] {
        lappend entries [expr {$index < [llength $list] ? "'[lindex $list $index]'" : "the end"}]
    }
    fail $item "chain $chain at position [expr {$index + 1}] has [lindex $entries 0] in the layout and\
        [lindex $entries 1] in [file tail $path] ([llength $traced] and [llength $recorded] elements)"
}
