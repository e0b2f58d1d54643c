# Tile timing model of one corner, in a session that loads that corner alone

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS)/final.odb
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Constraints without driving cells
# A model would count the named driving cell of the clock and data inputs into every arc, so it is made from a copy
# of the functional constraints without their set_driving_cell lines.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "set_driving_cell continues on the next line, which this copy would keep: $line"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "no set_driving_cell in $::env(SDC_FILE), so the copy would be the same file"
}
set copy [file rootname $::env(VIEW)].sdc
set target [open $copy w]
puts $target [join $kept \n]
close $target

# Parasitics, then the budgets against the tree
read_spef $::env(RESULTS)/final.spef
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# A gate whose inputs share one net is timed as if they switched one at a time, as the top's timer does. The layout
# tool would time them switching together, 12 ps faster on one AO32 in the hold path of s3_south_mcast_in[65] at SS
# on run R11.
if {[info commands layout_time_inputs_apart] ne ""} {
    layout_time_inputs_apart
}

# Models
# In the array each stage takes its partner's flit from one side only. The strap selects that side, and the other
# side's inputs are held at 0, by the neighbour's strap or by the top's ties at the array's edge. The side select
# sits in complex gates whose delay depends on the state of their other inputs, so a model written without these
# constants takes states that the array never has, up to 17 ps of setup too much at SS on run R11. Each side's
# exchange pins are therefore taken from a model written with that side selected and the other side held at 0, and
# every other pin from a model without constants. The strap's own arcs to the exchange outputs are lost that way,
# which does no harm because the top ties the strap.
set name [file rootname [file tail $::env(VIEW)]]
set stem [file rootname $::env(VIEW)]
write_timing_model -library_name $name -cell_name mrx_tile $stem.free.lib

set sides [dict create higher {s0_east s1_east s2_north s3_north} lower {s0_west s1_west s2_south s3_south}]
foreach {side other strap} {higher lower 0 lower higher 1} {
    set held [get_ports [lmap prefix [dict get $sides $other] {string cat $prefix _*_in*}]]
    set_case_analysis $strap [get_ports pos*]
    set_case_analysis 0 $held
    write_timing_model -library_name $name -cell_name mrx_tile $stem.$side.lib
    unset_case_analysis [get_ports pos*]
    unset_case_analysis $held
}

# Merge
proc brace_depth {line} {
    expr {[regexp -all {\u007b} $line] - [regexp -all {\u007d} $line]}
}

# A group of the library starts on a line that matches the pattern and ends where its braces close.
proc library_groups {lines pattern} {
    set groups [dict create]
    set name ""
    foreach line $lines {
        if {$name eq "" && [regexp $pattern $line -> found]} {
            set name $found
            set depth 0
            set body {}
        }
        if {$name eq ""} continue
        lappend body $line
        incr depth [brace_depth $line]
        if {$depth == 0} {
            dict set groups $name $body
            set name ""
        }
    }
    return $groups
}

set template_pattern {^  lu_table_template\((\w+)\) \{}
set bus_pattern {^    bus\("(\w+)"\) \{}
set buses [dict create]
set templates [dict create]
dict for {side prefixes} $sides {
    # Table templates take the side's name, since each model numbers its own.
    set channel [open $stem.$side.lib]
    set text [regsub -all {\mtemplate_(\d+)} [read $channel] ${side}_template_\\1]
    close $channel
    set lines [split $text \n]
    set side_templates [library_groups $lines $template_pattern]
    dict for {bus body} [library_groups $lines $bus_pattern] {
        if {![regexp {^(s\d_[a-z]+)_(reduce|mcast)_(in|out)$} $bus -> prefix] || $prefix ni $prefixes} continue
        dict set buses $bus $body
        foreach template [lsort -unique [regexp -all -inline "\\m${side}_template_\\d+" [join $body \n]]] {
            dict set templates $template [dict get $side_templates $template]
        }
    }
}
if {[dict size $buses] != 32} {
    error "[dict size $buses] exchange buses in the two models with a side selected, not 32"
}

set channel [open $stem.free.lib]
set lines [split [read $channel] \n]
close $channel
set merged {}
set skip ""
foreach line $lines {
    if {$skip eq "" && [regexp $bus_pattern $line -> bus] && [dict exists $buses $bus]} {
        set skip $bus
        set depth 0
        lappend merged {*}[dict get $buses $bus]
    }
    if {$skip ne ""} {
        incr depth [brace_depth $line]
        if {$depth == 0} {
            dict unset buses $skip
            set skip ""
        }
        continue
    }
    if {[regexp {^  cell ?\(} $line]} {
        foreach body [dict values $templates] {
            lappend merged {*}$body
        }
    }
    lappend merged $line
}
if {[dict size $buses]} {
    error "the model without constants lacks the buses [dict keys $buses]"
}
set target [open $::env(VIEW) w]
puts -nonewline $target [join $merged \n]
close $target
file delete $stem.free.lib $stem.higher.lib $stem.lower.lib
