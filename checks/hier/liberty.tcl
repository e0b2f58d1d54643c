# The tile's timing views against flat timing on every tile-to-tile path, at SS and FF

source checks/hier/verdict.tcl
start LIBERTY $::env(REPORT)

set runs $::env(RUNS)
set limit 10.0
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
# The sessions with the tiles' timing views; another name puts another session in their place.
set views model
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}

# Receiver pin to its driver and its setup and hold slack
proc boundary {name} {
    set slacks [dict create]
    foreach row [read_table [file join $::runs $name boundary.tsv] {receiver driver setup_ps hold_ps}] {
        lassign $row receiver driver setup hold
        foreach value [list $setup $hold] {
            if {$value ne "INF" && ![string is double -strict $value]} {
                error "$name/boundary.tsv has an unparsed slack '$value' at $receiver"
            }
        }
        dict set slacks $receiver [list $driver $setup $hold]
    }
    if {![dict size $slacks]} {
        error "$name/boundary.tsv lists no tile-to-tile input"
    }
    return $slacks
}

# Inputs
guard inputs {
    if {$::env(TOP_STAGE) ne "routed"} {
        fail inputs "could not run on a routed top: its netlist and parasitics come from $::env(TOP_STAGE)"
    } else {
        pass inputs "routed top, tile parasitics from $::env(TILE_SOURCE)"
    }
}
figure top_stage $::env(TOP_STAGE)
figure limit_ps $limit

# Each tile input on a tile-to-tile net is compared, which covers the exchanges (at the receiver), the feedthroughs
# (at the feedthrough's input, on the whole path to the receiver) and the scan links. Both sessions read the same
# top netlist, top parasitics and constraints, so only the tile's view differs. Flat timing sees the strap hold the
# outputs toward a side without a partner constant, which a view cannot: such a pin carries no path, and it is
# counted but not compared. A pin timed flat and not with the views is a fault.
foreach corner $corners {
    guard $corner {
        set flat_summary [session $runs flat_func_$corner]
        set model_summary [session $runs ${views}_func_$corner]
        foreach key {top_netlist top_spef sdc} {
            if {[dict get $flat_summary $key] ne [dict get $model_summary $key]} {
                error "the sessions read different files for $key"
            }
        }
        if {[dict exists $model_summary tile_lib] &&
                [file mtime [dict get $model_summary tile_lib]] < [file mtime $::env(TILE_DEF)]} {
            fail inputs "[dict get $model_summary tile_lib] is older than $::env(TILE_DEF)"
        }
        if {[dict exists $model_summary tile_lib]} {
            figure ${corner}_views [dict get $model_summary tile_lib]
        } else {
            figure ${corner}_views ${views}_func_$corner
        }
        set flat [boundary flat_func_$corner]
        set model [boundary ${views}_func_$corner]
        if {[dict size $flat] != [dict size $model]} {
            fail $corner "[dict size $flat] tile-to-tile inputs flat and [dict size $model] with the views"
        }
        set compared 0
        set untimed 0
        set constant 0
        set misses {}
        set worst [dict create setup {0 ""} hold {0 ""}]
        dict for {receiver values} $flat {
            lassign $values driver flat_setup flat_hold
            if {![dict exists $model $receiver]} {
                fail $corner "$receiver is a tile-to-tile input flat only"
                continue
            }
            lassign [dict get $model $receiver] model_driver model_setup model_hold
            foreach side {setup hold} flat_slack [list $flat_setup $flat_hold] \
                    model_slack [list $model_setup $model_hold] {
                if {$flat_slack eq "INF" && $model_slack eq "INF"} {
                    incr untimed
                    continue
                }
                if {$flat_slack eq "INF"} {
                    incr constant
                    continue
                }
                if {$model_slack eq "INF"} {
                    fail $corner "$side at $receiver is timed flat ($flat_slack ps) but not with the views"
                    continue
                }
                incr compared
                set difference [expr {$model_slack - $flat_slack}]
                if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
                    set where "$receiver from $driver, flat $flat_slack ps, views $model_slack ps"
                    dict set worst $side [list $difference $where]
                }
                if {abs($difference) > $limit} {
                    lappend misses [list [expr {abs($difference)}] [format "%s slack at %s from %s: flat %s ps,\
                        views %s ps, %+.1f ps apart" $side $receiver $driver $flat_slack $model_slack $difference]]
                }
            }
        }

        # Misses, the largest first
        foreach miss [lsort -real -decreasing -index 0 $misses] {
            fail $corner [lindex $miss 1]
        }
        foreach side {setup hold} {
            lassign [dict get $worst $side] difference where
            figure ${corner}_${side}_largest_difference_ps [format %.1f $difference]
            figure ${corner}_${side}_largest_difference_at $where
        }
        figure ${corner}_compared_slacks $compared
        figure ${corner}_slacks_over_limit [llength $misses]
        figure ${corner}_untimed_slacks $untimed
        figure ${corner}_constant_flat_slacks $constant
        if {!$compared} {
            fail $corner "no slack timed in both views"
        }
        pass $corner [format "%d slacks compared on %d inputs, %d over %.0f ps, largest difference %+.1f ps in setup\
            and %+.1f ps in hold, %d constant flat" $compared [dict size $flat] [llength $misses] $limit \
            [lindex [dict get $worst setup] 0] [lindex [dict get $worst hold] 0] $constant]
    }
}

finish
