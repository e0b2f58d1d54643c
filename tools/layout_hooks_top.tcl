# Layout tool settings of the top that OpenROAD itself does not take

# Routing layers for the given nets, which the repairs' estimates and the routers keep to.
proc layout_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Extraction that keeps its result despite shorts and opens, for a layout that the router could not close
proc layout_extract_keeping_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Double width and spacing on the given nets, on the layers that they may use
proc layout_wide_wires {rule layers nets} {
    create_ndr -name $rule -width [list $layers *2] -spacing [list $layers *2]
    foreach net $nets {
        assign_ndr -ndr $rule -net $net
    }
}
