# Hold repair on the routed design

# Report the worst slacks
proc report_routed_slack {when} {
    foreach corner {slow fast} {
        set worst {}
        foreach delay {min max} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner] {get_property $path slack}]
            lappend worst [tcl::mathfunc::min {*}$slacks]
        }
        puts [format "route_repair: %s at %s, worst hold %.1f ps, worst setup %.1f ps" $when $corner {*}$worst]
    }
}

# Time the routed wires
# The port budgets count from a register chosen near the mean clock arrival
# when the constraints are read, so they are read again once the extracted
# wires are in the timer. Read before, they chose a register 136 ps early at
# the slow corner, and every scan input seemed to miss hold.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
report_routed_slack "before the repair"

# Repair hold on extracted wires
# The margin is the flow's ROUTED_HOLD_MARGIN. Only ends under it are padded.
# Left to its default, the repair also padded ends that already met it, with
# 2,140 buffers for 51 ends.
puts "route_repair: repairing hold to $::env(ROUTED_HOLD_MARGIN) ps"
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_routed_slack "after the repair"
