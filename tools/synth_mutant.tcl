# Synthesis of a unit for a mutant proof (gatesyn script), for area and without constraints

set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(LIB_FILES)

# Registers keep their names, copies and polarity, so that the netlist pairs register by register with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set file [open $::env(SOURCES)]
set sources [split [string trim [read $file]] \n]
close $file
read_rtl -top $::env(TOP) {*}$sources

synthesize -provable -stages $::env(OUT)/stages
write_netlist $::env(OUT)/net.v
