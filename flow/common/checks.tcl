# Checks that stop a layout stage

# Constraints: a name that matches nothing, an endpoint left unconstrained or a port without a delay.
proc check_constraints {} {
    global sdc_messages
    with_output_to_variable setup_messages { check_setup -verbose }
    set faults [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} "$sdc_messages\n$setup_messages"]
    if {[llength $faults]} {
        puts $setup_messages
        error "constraints: [join $faults {; }]"
    }
}

# Supply: every supply pin of every cell is on its net.
proc check_supply {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
}
