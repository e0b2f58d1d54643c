#!/usr/bin/env tclsh
# Proof that a mutant changes no port of its unit (gatesyn ref and synthesis, then eqcheck)

set name $::env(NAME)
set top $::env(TOP)
set clock $::env(CLOCK)
set budget $::env(BUDGET)
set threads $::env(THREADS)

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved work
# folder with its inputs one folder below.
file mkdir $::env(WORK)
set work [exec realpath $::env(WORK)]
set inputs [file join $work in]
file delete -force {*}[glob -nocomplain -directory $work *]
file mkdir $inputs

proc sources {list} {
    set file [open $list]
    set paths [split [string trim [read $file]] \n]
    close $file
    return $paths
}

proc fail {message} {
    puts "$::name: FAILED, $message"
    exit 1
}

set libraries {}
foreach lib $::env(LIB_FILES) {
    lappend libraries --lib $lib
}

# References of the design and of the mutant
foreach {side list} [list design $::env(GOLDEN) mutant $::env(CANDIDATE)] {
    if {[catch {exec gatesyn ref --top $top {*}$libraries --findings $inputs/$side.findings -o $inputs/$side.v \
                    {*}[sources $list] > $work/$side.log 2>@1}]} {
        fail "no reference of the $side, see $work/$side.log"
    }
}

# Netlist of the mutant
set env(SOURCES) $::env(CANDIDATE)
set env(OUT) $inputs
if {[catch {exec gatesyn tools/synth_mutant.tcl > $work/synth.log 2>@1}]} {
    fail "no netlist of the mutant, see $work/synth.log"
}

# write_job NAME REFERENCE LINES: a job that compares in/REFERENCE.v with the mutant's netlist under the claim's LINES
proc write_job {file reference lines} {
    set job [open $::work/$file.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/$reference.v', 'in/$reference.v.boxes'\]"
    puts $job "  - \['in/net.v', 'in/$reference.v.boxes'\]"
    puts $job "verilog_design1_top: '$::top'"
    puts $job "verilog_design2_top: '$::top'"
    puts $job "liberty_files: \[[join [lmap lib $::env(LIB_FILES) {string cat ' $lib '}] {, }]\]"
    puts $job "coarse_cells: true"
    puts $job [join $lines \n]
    puts $job "clock: \['$::clock'\]"
    puts $job "hints: \['in/stages'\]"
    puts $job "threads: $::threads"
    puts $job "budget_wall_s: $::budget"
    puts $job "report_json: '$file.json'"
    puts $job "log_file: '$file.log'"
    puts $job "trace_vcd: '$file.vcd'"
    close $job
}

# check NAME: runs the job and returns its exit code and seconds. A run that outlives its budget by two minutes is
# stopped and fails.
proc check {file} {
    set start [clock seconds]
    set status 0
    if {[catch {exec timeout [expr {$::budget + 120}] eqcheck --config $file.yaml > $::work/$file.out 2>@1} \
            message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
    }
    set seconds [expr {[clock seconds] - $start}]
    set output [open $::work/$file.out]
    set verdict [lsearch -inline -all [split [read $output] \n] {*Verdict:*}]
    close $output
    set record [open $::work/verdicts.txt a]
    puts $record "$file ($seconds s, exit $status): [join $verdict { }]"
    close $record
    return [list $status $seconds]
}

cd $work

# Synthesis step
# Register by register against the mutant's own reference. The kit's flops store the complement of D, so a
# register may hold the complement of its twin.
write_job netlist mutant {"registers: paired" "polarity: either" "controls: plain"}
lassign [check netlist] status seconds
if {$status != 0} {
    fail "the netlist was not proved equal to the mutant (exit $status, $seconds s), see $work/netlist.out"
}
puts "$name: the netlist equals the mutant register by register ($seconds s)"

# Claim
# With a reset the registers are free, and both designs start from the reset held for RESET_EDGES edges. Without
# one the registers pair one to one, which leaves the adder without its pipeline a claim for every input.
if {[info exists ::env(RESET)] && $::env(RESET) ne ""} {
    set lines [list "mode: reset" "reset: {$::env(RESET): 0}" "reset_cycles: $::env(RESET_EDGES)"]
    set claim "after $::env(RESET) low for $::env(RESET_EDGES) edges of $clock"
} else {
    set lines [list "registers: paired"]
    set claim "for every input"
}
write_job claim design $lines
lassign [check claim] status seconds
switch -- $status {
    0 {puts "$name: PROVED, every port equals the design's $claim ($seconds s)"}
    1 {fail "the designs differ at a port ($seconds s), see $work/claim.out"}
    2 {fail "no answer within $budget s (exit 2, $seconds s), see $work/claim.out"}
    124 {fail "stopped after $seconds s, see $work/claim.out"}
    default {fail "the check did not run (exit $status), see $work/claim.out"}
}
