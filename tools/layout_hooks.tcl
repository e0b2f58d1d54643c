# Layout tool settings that OpenROAD itself does not take

# Worst paths by cause (logic, wire or skew), for the placement report.
proc layout_report_paths {file} {
    report_failing_paths > $file
}

# Port buffers stay through every repair, each input's at its pin, so that each tile-to-tile net keeps one driver
# and one load across its channel.
proc layout_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Markers that the detailed route leaves are mended in place, without another full route.
proc layout_finish_route {} {
    finish_route
}

# The router's checker on a finished layout, without routing anything
proc layout_check_routes {file} {
    detailed_route -check_only -output_drc $file -verbose 0
}

# Whether the global router's report says that every edge over its adjusted capacity still has free tracks
proc layout_overflow_within_tracks {text} {
    return [regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $text]
}

# Inputs of a gate that carry one signal are timed one by one, as sign-off's timer times them, and not as switching
# together. The tile's timing views are written so, since the top reads them with sign-off's timer.
proc layout_time_inputs_apart {} {
    set_joint_inputs 0
}
