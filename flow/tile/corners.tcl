# ASAP7 views at the slow and fast corners, for the stages that repair setup and hold together

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Port budgets against the built tree. They count from the registers' mean clock arrival, so the caller estimates
# or reads the tree's parasitics first.
proc constrain_to_tree {} {
    global sdc_messages
    set ::clock_tree_built 1
    with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
    set_propagated_clock [all_clocks]
}
