# Layout tool settings that OpenROAD itself does not take

# Worst paths by cause (logic, wire or skew), for the placement report.
proc layout_report_paths {file} {
    report_failing_paths > $file
}
