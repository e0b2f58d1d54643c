# The tile check on damaged copies of the placed tile: each copy must fail, on the items that were damaged

source checks/common.tcl
source flow/tile/grid.tcl
read_views
read_input read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set step [expr {round($grid_step * $dbu)}]
set first_reserved [expr {round($m6_first * $dbu)}]
set work $::env(WORK)
file mkdir $work

# Moves a pin's one shape, and puts it on another layer if one is given.
proc move_pin {name dx dy {layer ""}} {
    global block tech
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    if {$layer eq ""} {
        set layer [[$box getTechLayer] getName]
    }
    set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$corners
    $bpin setPlacementStatus FIRM
    return $corners
}

proc literal {text} {
    regsub -all {[][$^.*+?(){}|\\]} $text {\\&}
}

# Runs the check on a DEF, and compares its exit code and fault lines with those expected.
set passed 0
set failed 0
proc expect_failure {case def patterns} {
    global passed failed
    set status 0
    if {[catch {exec env DEF=$def $::env(OPENROAD) -no_splash -exit checks/floorplan_tile.tcl 2>@1} output options]} {
        set code [lindex [dict get $options -errorcode] end]
        set status [expr {[string is integer -strict $code] ? $code : -1}]
        regsub {\nchild process exited abnormally$} $output {} output
    }
    set missing {}
    foreach pattern $patterns {
        if {![regexp -line -- $pattern $output]} {
            lappend missing $pattern
        }
    }
    set last [lindex [split [string trimright $output] \n] end]
    puts $output
    if {$status == 1 && $last eq "FLOORPLAN FAIL" && ![llength $missing]} {
        puts "ok $case: exit 1, [llength [regexp -all -line -inline {^FAIL .*$} $output]] fault lines"
        incr passed
    } else {
        puts "FAIL $case: exit $status, last line '$last', missing [join $missing {; }]"
        incr failed
    }
}

# Damaged layout
# One east pin moved up by one database unit, a pair of M6 pins moved onto the reserved track below them, the
# obstruction of one reserved track removed, a north pin put on M4, and one scan flop taken off its chain.
set expected {}
move_pin {s0_east_reduce_out[5]} 0 1
lappend expected {^FAIL facing: s0_east_reduce_out\[5\] spans}
lappend expected {^FAIL tracks: s0_east_reduce_out\[5\] is on no M4 track}

set west_box [lindex [[lindex [[$block findBTerm {s1_west_reduce_in[0]}] getBPins] 0] getBoxes] 0]
set drop [expr {-(([center_y $west_box] - $first_reserved) % $step)}]
move_pin {s1_west_reduce_in[0]} 0 $drop
move_pin {thru1_east_reduce_out[0]} 0 $drop
lappend expected {^FAIL reserved: pin s1_west_reduce_in\[0\] .* covers the reserved track}
lappend expected {^FAIL reserved: pin thru1_east_reduce_out\[0\] .* covers the reserved track}

set open_track [expr {$first_reserved + 10 * $step}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [center_y $box] == $open_track} {
        odb::dbObstruction_destroy $obstruction
    }
}
lappend expected "^FAIL reserved: the reserved track at [um $open_track] is not blocked"

move_pin {s2_north_mcast_in[7]} 0 0 M4
lappend expected {^FAIL sides: s2_north_mcast_in\[7\] is on M4, not on M5}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        lappend expected "^FAIL chains: [literal [plain [$inst getName]]] .* is on no chain"
        lappend expected {^FAIL chains: chain \d splits or breaks after}
        break
    }
}

write_def $work/damaged_tile.def
expect_failure damaged $work/damaged_tile.def $expected

# A missing layout
expect_failure missing $work/missing.def {{^FAIL inputs: could not run: .*missing\.def is missing}}

# A layout with a line that the reader can't parse
set channel [open $work/damaged_tile.def]
set text [read $channel]
close $channel
set channel [open $work/unparsed_tile.def w]
puts -nonewline $channel [string map [list "\nEND DESIGN" "\nCOMPONENT_COUNT 1 ;\nEND DESIGN"] $text]
close $channel
expect_failure unparsed $work/unparsed_tile.def {{^FAIL inputs: could not run: read_def .*DEF parser}}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
