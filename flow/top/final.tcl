# Top final database with its hand-off netlist, DEF and parasitics, and the last figures at both corners

source flow/top/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/10_fill.odb
source flow/common/timing.tcl
foreach hooks {LAYOUT_HOOKS TOP_LAYOUT_HOOKS} {
    if {[info exists ::env($hooks)]} {
        source $::env($hooks)
    }
}
source flow/top/reports.tcl

# Checks
set results $::env(RESULTS)
set reports $::env(REPORTS)
check_placement -verbose
global_connect
check_supply
source flow/common/spares.tcl
report_spares $reports/final_spares.txt

# Database, DEF and netlist
# Extraction drops the router's patches, so these are written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Router's checker on the final layout
if {[info commands layout_check_routes] eq ""} {
    error "no command to check the routes against the router's rules"
}
layout_check_routes $reports/final_drc.rpt

# Parasitics, extracted as sign-off extracts
set_propagated_clock [all_clocks]
source flow/common/extraction.tcl
extract_like_signoff $results/final.def $results/final.spef $results/logs/final_extraction.log $::env(TILE_LEF)
read_spef $results/final.spef
constrain_to_tree

# Reports
report_stage $reports/final.txt
set report [open $reports/final.txt a]
puts $report "router_violations [count_violations $reports/final_drc.rpt]"
close $report
report_clock_skew > $reports/final_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
