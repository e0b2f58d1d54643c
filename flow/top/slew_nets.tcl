# Nets whose load pins exceed the slew limit at the slow corner, with their drivers, for the slew table

source flow/common/platform.tcl
source flow/top/tile_views.tcl
read_db $::env(DATABASE)
source flow/common/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
set out [open $::env(OUT) w]
puts $out [join {pin slew_ps net driver driver_cell loads} \t]
set seen 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_name [expr {$driver eq "" ? [get_full_name [get_ports -of_objects $net]] : [get_full_name $driver]}]
    set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts $out [join [list $name $slew [get_full_name $net] $driver_name $driver_cell $loads] \t]
    incr seen
}
close $out
puts "$seen pins over the slew limit"
