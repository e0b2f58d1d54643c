# Flat timing of the array: slack in every mode and corner, parasitics on every net, paths across tile boundaries

source checks/hier/verdict.tcl
start FLAT $::env(REPORT)

set runs $::env(RUNS)
set sessions {flat_func_SS flat_func_FF flat_shift_SS flat_shift_FF}
if {[info exists ::env(SESSIONS)]} {
    set sessions $::env(SESSIONS)
}

proc value {values key} {
    if {![dict exists $values $key]} {
        error "no $key in the summary"
    }
    dict get $values $key
}

# The worst path across a tile boundary: start, end and slack
proc worst_crossing {path} {
    set worst ""
    foreach row [read_table $path {startpoint endpoint slack_ps}] {
        lassign $row from to slack
        if {$slack ne "INF" && ![string is double -strict $slack]} {
            error "[file tail $path] has an unparsed slack '$slack'"
        }
        if {$worst eq "" || ($slack ne "INF" && ([lindex $worst 2] eq "INF" || $slack < [lindex $worst 2]))} {
            set worst $row
        }
    }
    if {$worst eq ""} {
        error "[file tail $path] lists no path across a tile boundary"
    }
    return $worst
}

# Inputs
# The top must be routed and extracted for flat timing to stand. Until it is, its parasitics are estimated from the
# placement, and the check fails on that.
guard inputs {
    if {$::env(TOP_STAGE) ne "routed"} {
        fail inputs "could not run on a routed top: its netlist and parasitics come from $::env(TOP_STAGE)"
    } else {
        pass inputs "routed top, tile parasitics from $::env(TILE_SOURCE)"
    }
}
figure top_stage $::env(TOP_STAGE)
figure tile_source $::env(TILE_SOURCE)

foreach name $sessions {
    if {![regexp {^flat_(func|shift)_(SS|FF)$} $name -> mode corner]} {
        fail sessions "unknown session $name"
        continue
    }
    guard $mode/$corner {
        set values [session $runs $name]
        foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers
                partially_annotated_drivers seconds} {
            figure ${name}_$key [value $values $key]
        }

        # Parasitics
        set missing [value $values unannotated_drivers]
        set partial [value $values partially_annotated_drivers]
        if {$missing || $partial} {
            fail $mode/$corner "$missing nets without parasitics and $partial with only part of them\
                (unannotated.txt of $name)"
        }

        # Slack
        foreach side {setup hold} {
            set wns [value $values ${side}_wns_ps]
            set tns [value $values ${side}_tns_ps]
            if {$wns ne "INF" && $wns < 0} {
                fail $mode/$corner "$side WNS $wns ps, TNS $tns ps"
            }
        }

        # Paths across a tile boundary
        set crossing {}
        foreach side {setup hold} {
            lassign [worst_crossing [file join $runs $name crossing_$side.tsv]] from to slack
            figure ${name}_${side}_crossing_ps $slack
            figure ${name}_${side}_crossing_path "$from to $to"
            lappend crossing "$side [expr {$slack eq "INF" ? $slack : "$slack ps"}] from $from to $to"
        }

        # Tile-to-tile paths, measured at the receiving pins
        set worst [dict create setup {} hold {}]
        foreach row [read_table [file join $runs $name boundary.tsv] {receiver driver setup_ps hold_ps}] {
            lassign $row receiver driver setup hold
            foreach side {setup hold} slack [list $setup $hold] {
                if {$slack eq "INF"} continue
                if {![string is double -strict $slack]} {
                    error "$name/boundary.tsv has an unparsed slack '$slack' at $receiver"
                }
                if {![llength [dict get $worst $side]] || $slack < [lindex [dict get $worst $side] 0]} {
                    dict set worst $side [list $slack "$driver to $receiver"]
                }
            }
        }
        set tile_to_tile {}
        foreach side {setup hold} {
            lassign [dict get $worst $side] slack where
            figure ${name}_${side}_tile_to_tile_ps $slack
            figure ${name}_${side}_tile_to_tile_path $where
            lappend tile_to_tile "$side $slack ps from $where"
        }
        pass $mode/$corner "setup WNS [value $values setup_wns_ps] ps, hold WNS [value $values hold_wns_ps] ps,\
            $missing and $partial nets short of parasitics; worst across a tile boundary: [join $crossing {; }];\
            worst tile to tile: [join $tile_to_tile {; }]"
    }
}

finish
