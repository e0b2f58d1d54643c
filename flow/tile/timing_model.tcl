# Tile timing model of one corner, in a session that loads that corner alone

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS)/final.odb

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

set name [file rootname [file tail $::env(VIEW)]]
write_timing_model -library_name $name -cell_name mrx_tile $::env(VIEW)
