# Fault lines, figures and verdict of the checks across the hierarchy

set verdict_name ""
set verdict_report ""
set verdict_faults 0
set verdict_items [dict create]
set verdict_lines {}
set verdict_figures {}
set verdict_table {}
set lines_per_item 20

proc start {name report} {
    set ::verdict_name $name
    set ::verdict_report $report
    file mkdir [file dirname $report]
    file delete -force $report
}

# Each fault is one line. An item with many faults shows the first few and a count of the rest.
proc fail {item detail} {
    incr ::verdict_faults
    dict incr ::verdict_items $item
    if {[dict get $::verdict_items $item] <= $::lines_per_item} {
        set line "FAIL $item: $detail"
        puts $line
        lappend ::verdict_lines $line
    }
}

# The figures of an item, after its faults if it has any
proc pass {item detail} {
    set line "[expr {[dict exists $::verdict_items $item] ? "figures" : "ok"}] $item: $detail"
    puts $line
    lappend ::verdict_lines $line
}

proc note {detail} {
    set line "note: $detail"
    puts $line
    lappend ::verdict_lines $line
}

# A figure for the report file, as a key and a value
proc figure {key value} {
    lappend ::verdict_figures "$key $value"
}

# A line of a table that the report file holds after the figures, such as one line per net
proc table {line} {
    lappend ::verdict_table $line
}

# Runs one group of checks. A group that stops on an error has failed, whatever it found before.
proc guard {item body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $item "could not run: $message"
    }
}

proc finish {} {
    dict for {item count} $::verdict_items {
        if {$count > $::lines_per_item} {
            set line "FAIL $item: [expr {$count - $::lines_per_item}] more faults"
            puts $line
            lappend ::verdict_lines $line
        }
    }
    set verdict [expr {$::verdict_faults ? "FAIL" : "PASS"}]
    set channel [open $::verdict_report w]
    puts $channel [join $::verdict_figures \n]
    puts $channel ""
    if {[llength $::verdict_table]} {
        puts $channel [join $::verdict_table \n]
        puts $channel ""
    }
    puts $channel [join $::verdict_lines \n]
    puts $channel "$::verdict_name $verdict"
    close $channel
    puts "$::verdict_name $verdict"
    exit [expr {$::verdict_faults ? 1 : 0}]
}

# Reading
proc read_text {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Key and value lines such as a timing session's summary, as a dict
proc read_summary {path} {
    set values [dict create]
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {$line eq ""} continue
        if {![regexp {^(\S+) (.*)$} $line -> key value]} {
            error "[file tail $path] line $number is unparsed: $line"
        }
        dict set values $key $value
    }
    return $values
}

# The summary of a timing session in a folder of runs. A session that did not finish has failed, and the last error
# in its log says why.
proc session {runs name} {
    set summary [file join $runs $name summary.txt]
    set values [expr {[file readable $summary] ? [read_summary $summary] : {}}]
    if {![dict exists $values complete]} {
        set reason "no end of run"
        set log [file join $runs $name.log]
        if {[file readable $log]} {
            set errors [regexp -all -inline -line {^.*(?:Error|ERROR|Killed|Terminated).*$} [read_text $log]]
            if {[llength $errors]} {
                set reason [string range [lindex $errors end] 0 300]
            }
        } else {
            set reason "no log"
        }
        error "$name did not finish: $reason"
    }
    return $values
}

# Rows of a tab-separated table with a header line, as lists in the order of the named columns
proc read_table {path columns} {
    set lines [split [string trimright [read_text $path] \n] \n]
    set header [split [lindex $lines 0] \t]
    set indices {}
    foreach column $columns {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            error "[file tail $path] has no column $column"
        }
        lappend indices $index
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "[file tail $path] line $number is unparsed: $line"
        }
        lappend rows [lmap index $indices { lindex $fields $index }]
    }
    return $rows
}

# A LEF or DEF read by the layout database. A missing file, or one that the reader warns about, stops the check.
proc read_layout {command path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    sta::redirect_string_begin
    set failed [catch {$command $path} message]
    set output [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $output]
    if {$failed || [llength $warnings]} {
        error "$command $path: [join [concat [lrange $warnings 0 4] [list $message]] {; }]"
    }
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
