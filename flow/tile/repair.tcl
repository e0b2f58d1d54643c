# Hold repair of the tile

# Repair goes by port group, the other groups hidden for the while. The repair takes back the fixes of a round in
# which setup does not recover, so a group that can't close would otherwise cost the others theirs. Paths to the
# outputs are repaired in every round, and the exchange and scan outputs take their delay cells there, since each
# sender holds its pins 40 ps past the mean clock arrival.
# The delay cells HB1xp67 to HB4xp67 fall under the rule that bars fractional-drive cells. Hold repair alone may
# use them, since they give about two and a half times the delay of BUFx2 for the same area, and each sits on a
# two-pin net.
proc repair_hold_by_group {margin} {
    set port_groups [dict create \
        feedthrough [get_ports {thru1_*_in* thru3_*_in*}] \
        chain_and_strap [get_ports {scan_in* pos*}] \
        far_exchange [get_ports {s1_*_in* s3_*_in*}] \
        near_exchange [get_ports {s0_*_in* s2_*_in*}] \
        top_driven [get_ports {reduce_in_* mcast_in_* cfg_write cfg_tile* cfg_ctx* cfg_data* reset_n}]]
    unset_dont_use $::env(HOLD_CELLS)
    foreach group [dict keys $port_groups] {
        dict for {other hidden} $port_groups {
            if {$other ne $group} {
                set_false_path -hold -from $hidden
            }
        }
        puts "Hold repair of the $group inputs and of paths between registers"
        repair_timing -hold -hold_margin $margin
        dict for {other hidden} $port_groups {
            if {$other ne $group} {
                unset_path_exceptions -hold -from $hidden
            }
        }
    }
    set_dont_use $::env(HOLD_CELLS)
}
