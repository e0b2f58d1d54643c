# Tile final database with its hand-off netlist, DEF and parasitics, and the last figures at both corners

source flow/tile/corners.tcl
source flow/common/checks.tcl
read_db $::env(RESULTS)/10_fill.odb
source flow/common/timing.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
source flow/tile/reports.tcl

# Checks
set results $::env(RESULTS)
set reports $::env(REPORTS)
check_placement -verbose
global_connect
check_supply
source flow/common/spares.tcl
report_spares $reports/final_spares.txt

# Database, DEF and netlist
# The extraction below reads this DEF.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Router's checker on the final layout
if {[info commands layout_check_routes] eq ""} {
    error "no command to check the routes against the router's rules"
}
layout_check_routes $reports/final_drc.rpt

# Parasitics
# OpenROAD extracts the final DEF with the settings of sign-off's extraction: the kit's rules, their first model, and
# the kit's via resistances in ohms, which the technology LEF leaves at 0. The layout tool's own extraction of the same
# layout gave 10% more capacitance, which put the timing views written from it up to 14 ps off at SS on run R11.
set extraction $results/final_extraction.tcl
set script [open $extraction w]
puts $script "read_lef $::env(TECH_LEF)"
foreach lef $::env(SC_LEFS) {
    puts $script "read_lef $lef"
}
puts $script "read_def $results/final.def"
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
puts $script "write_spef $results/final.spef"
close $script
file delete $results/final.spef
exec $::env(OPENROAD) -no_splash -threads 1 -exit $extraction > $results/logs/final_extraction.log 2>@1

set_propagated_clock [all_clocks]
read_spef $results/final.spef
constrain_to_tree

# Reports
report_stage $reports/final.txt
set report [open $reports/final.txt a]
puts $report "router_violations [count_violations $reports/final_drc.rpt]"
close $report
report_boundary_clock $reports/final_boundary.txt
report_clock_skew > $reports/final_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
