# Hand-off copy of one level's SDC, with the port budgets' reference pins taken from the routed layout

set sdc $::env(SDC)
set procedures_dir [file normalize $::env(SIGNOFF_SDC_DIR)]

# Liberty at both corners
define_corners ss ff
foreach lib $::env(SS_LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner ff $lib
}

# Netlist and parasitics
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# Constraints as read after the clock tree
set ::clock_tree_built 1
read_sdc $sdc

# Reference pin of each clock that the SDC asks for
# Our SDCs source sign-off's SDC procedures, whose at_mean_arrival finds the register nearest the mean clock arrival
# while they are read. A chip team's timer lacks them, so the copy names the pin that it picks here at SS and FF
# together.
# A project SDC that sources another from its own folder, as release 1.2's changed top does, is read with that file
# in its place.
proc sdc_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set pattern {^\s*source \[file join \[file dirname \[file normalize \[info script\]\]\] (\S+)\]\s*$}
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp $pattern $line -> name]} {
            lappend lines "# From [file join [file dirname $path] $name]"
            lappend lines [string trimright [sdc_text [file join [file dirname $path] $name]] \n]
            lappend lines "# End of [file join [file dirname $path] $name]"
        } else {
            lappend lines $line
        }
    }
    return [join $lines \n]
}
set text [sdc_text $sdc]
set references [dict create]
foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    if {[dict exists $references $clock]} continue
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$clock has no reference pin on this layout (at_mean_arrival gave '$words')"
    }
    set name [get_full_name [lindex $words 3]]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
        error "the reference pin of $clock, $name, cannot be found again by name"
    }
    set means {}
    foreach corner {ss ff} {
        lappend means [format "%.1f ps at %s" [mean_clock_arrival $clock $corner] [string toupper $corner]]
    }
    dict set references $clock [list $name [join $means " and "]]
    puts "$clock: $name, mean arrival [join $means { and }]"
}
if {![dict size $references]} {
    error "$sdc asks for no mean clock arrival, so this copy has nothing to resolve"
}

# Copy
# Only sign-off's procedures may be sourced, and no call to them may be left in the copy.
set propagated 0
set dropped 0
set lines [list "# Hand-off copy of $sdc, written by make from the routed layout (flow/common/handoff_sdc.tcl)"]
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
        if {[file normalize [file dirname $path]] ne $procedures_dir} {
            error "$sdc sources $path, which the hand-off copy would lack"
        }
        set dropped 1
        continue
    }
    if {$dropped && [string trim $line] eq ""} {
        set dropped 0
        continue
    }
    set dropped 0
    foreach {clock reference} $references {
        lassign $reference name means
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $line] >= 0} {
            if {!$propagated} {
                lappend lines "# The clocks are propagated, since the reference pins count from the routed tree."
                lappend lines "set_propagated_clock \[all_clocks\]"
                set propagated 1
            }
            lappend lines "# Reference of $clock: the register nearest its mean arrival, $means"
            set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"] $line]
        }
    }
    if {[regexp {^\s*[^#\s].*(clock_arrival|at_mean_arrival)} $line]} {
        error "$sdc calls sign-off's procedures in a way that this copy does not resolve: $line"
    }
    lappend lines $line
}

set target [open $::env(OUT).partial w]
puts $target [join $lines \n]
close $target
file rename -force $::env(OUT).partial $::env(OUT)
