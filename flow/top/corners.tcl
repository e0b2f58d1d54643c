# ASAP7 and lane tile views at the slow and fast corners, for the stages that repair setup and hold together

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# The tile's timing views, one for each corner. Without both, the paths into and out of the tiles would be timed at
# one corner alone, so a missing view stops the stage.
foreach {corner view} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    if {![file exists $view]} {
        error "no timing view of mrx_tile at the $corner corner: $view"
    }
    read_liberty -corner $corner $view
}

# Port budgets against the built tree. They count from the registers' mean clock arrival, so the caller estimates
# or reads the tree's parasitics first.
proc constrain_to_tree {} {
    global sdc_messages
    set ::clock_tree_built 1
    with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
    set_propagated_clock [all_clocks]
}
