# Synthesis of the crossbar top at the slow corner (gatesyn script), the lane tile as a black box

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Cells
# Plain flops with a scan twin only: the flow swaps them for SDFH after the floorplan.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Registers
# Every register of the text stays under its own name, for the register-by-register checks against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Design
# The tile is hardened on its own and placed here from its abstract.
read_rtl -top mrx_top -blackbox mrx_tile {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# The port budgets count from the registers' mean clock arrival, so no tree delay goes between ports and registers.
set_clock_latency 0 [get_clocks {nclk rclk}]

synthesize -stages $out/stages
write_netlist $out/mrx_top.v

# Reports
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt

# Cell count by threshold voltage
set counts [dict create]
set total 0
set usage [open $out/cell_usage.txt]
foreach line [split [read $usage] \n] {
    if {[scan $line {%d %f %s} count area cell] != 3 || ![regexp {_ASAP7_75t_(\w+)$} $cell -> flavor]} continue
    dict incr counts $flavor $count
    incr total $count
}
close $usage
set summary [open $out/cell_count.txt w]
puts $summary "cells $total"
foreach {flavor name} {L LVT R RVT SL SLVT} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $summary [format "%s %d %.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
close $summary
