#!/usr/bin/env tclsh
# Equivalence of the placed tile netlist with the RTL (gatesyn ref, then eqcheck)

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved work
# folder with its inputs one folder below.
file mkdir $::env(WORK)
set work [exec realpath $::env(WORK)]
set inputs [file join $work in]
file delete -force $inputs {*}[glob -nocomplain -directory $work *]
file mkdir $inputs

# Reference
# scan_out is tied low in the RTL and stitched in layout, so it leaves both sides.
set libraries {}
foreach lib $::env(LIB_FILES) {
    lappend libraries --lib $lib
}
exec gatesyn ref --top mrx_tile -G ADDERS_PER_STAGE=$::env(ADDERS_PER_STAGE) {*}$libraries \
    --remove-port scan_out --findings $inputs/ref.findings -o $inputs/ref.v {*}$::env(RTL_FILES) \
    > $work/ref.log 2>@1

# Netlist without scan_out
set file [open $::env(NETLIST)]
set netlist [read $file]
close $file
if {![regexp -indices {module\s+mrx_tile\s*\(([^;]*)\);} $netlist -> header]} {
    error "$::env(NETLIST): no header of module mrx_tile"
}
set ports [lmap name [split [string range $netlist {*}$header] ,] {string trim $name}]
set position [lsearch -exact $ports scan_out]
if {$position < 0} {
    error "$::env(NETLIST): scan_out is not in the port list of mrx_tile"
}
set netlist [string replace $netlist {*}$header [join [lreplace $ports $position $position] ",\n    "]]
if {[regsub -line {^(\s*)output\s+(\[7:0\]\s+scan_out\s*;)} $netlist {\1wire \2} netlist] != 1} {
    error "$::env(NETLIST): no single declaration of output scan_out"
}
set file [open $inputs/net.v w]
puts -nonewline $file $netlist
close $file

# Job
# The claim is register by register from the first cycle. The kit's flops store the complement of D (their state is
# IQN), so a register may hold the complement of its RTL twin. Glitch detection is off because it rejects every scan
# path that reads a register; with plain controls the clocks still pass only buffers and clock gates.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'mrx_tile'"
puts $job "verilog_design2_top: 'mrx_tile'"
puts $job "liberty_files: \[[join [lmap lib $::env(LIB_FILES) {string cat ' $lib '}] {, }]\]"
puts $job "coarse_cells: true"
puts $job "registers: paired"
puts $job "polarity: either"
puts $job "controls: plain"
puts $job "control_rule: off"
puts $job "clock: \['nclk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['[exec realpath $::env(HINTS)]'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Proof
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml > $work/eqcheck.out 2>@1} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set file [open $work/eqcheck.out]
set lines [split [read $file] \n]
close $file
set verdict [lsearch -inline -all $lines {*Verdict:*}]
if {$status == 0 && [llength $verdict]} {
    puts [join $verdict \n]
    exit 0
}
puts [join [lsearch -inline -all -regexp $lines {Found difference|diagnosis:|Verdict:}] \n]
puts "equivalence failed with exit $status, see $work/eqcheck.out"
exit 1
