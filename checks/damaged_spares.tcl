# The spare report on a damaged copy of the placed tile: each damage must stop it, with the fault named

source flow/common/platform.tcl
read_db $::env(DATABASE)
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set work $::env(WORK)
file mkdir $work

# Clears the hold on a spare and its nets, which the database keeps against any change.
proc let_go {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

set passed 0
set failed 0
proc expect_failure {case patterns} {
    global work passed failed
    if {![catch {report_spares $work/$case.txt} message]} {
        puts "FAIL $case: the report passed"
        incr failed
        return
    }
    set missing {}
    foreach pattern $patterns {
        if {![regexp -- $pattern $message]} {
            lappend missing $pattern
        }
    }
    if {[llength $missing]} {
        puts "FAIL $case: '$message' lacks [join $missing {; }]"
        incr failed
    } else {
        puts "ok $case: $message"
        incr passed
    }
}

# Undamaged
if {[catch {report_spares $work/undamaged.txt} message]} {
    puts "FAIL undamaged: $message"
    incr failed
} else {
    puts "ok undamaged: the placed tile passes"
}

# Damage 1: one spare of group 0 dragged 15 um east
set buffer [$block findInst spare_0_buf]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + round(15 * $dbu)}] $y
expect_failure strayed {{spare group 0 spreads}}

# Damage 2: a gate of group 0 resized and another removed, each let go first
foreach name {spare_0_nand2 spare_0_xor2} {
    let_go [$block findInst $name]
}
[$block findInst spare_0_nand2] swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
odb::dbInst_destroy [$block findInst spare_0_xor2]
expect_failure resized {{spare_0_xor2 is missing} {spare_0_nand2 is a NAND2x2_ASAP7_75t_R}}

# Damage 3: groups 1 to 3 removed, which leaves the far quarters without spares
foreach inst [$block getInsts] {
    if {[regexp {^spare_[123]_} [$inst getName]]} {
        let_go $inst
        odb::dbInst_destroy $inst
    }
}
expect_failure removed {{registers lie over 33 um from every spare group}}

puts "$passed of 3 damaged copies stopped the report"
if {$failed} {
    exit 1
}
