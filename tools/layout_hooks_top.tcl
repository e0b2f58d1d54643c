# Layout tool settings of the top that OpenROAD itself does not take

# Routing layers for the given nets, which the repairs' estimates and the routers keep to.
proc layout_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
