# Steps of the layout flow that laypnr does with commands or options of its
# own. The flow in flow/ gives the values and calls these procs, so that
# another place-and-route tool needs only a new copy of this file.

# Tree builder bounds: skew over all sinks and slew at the register pins (ps).
# laypnr's builder spends skew on timing unless -max_skew bounds it.
proc clock_tree_bounds {skew slew} {
    list -max_skew $skew -max_slew $slew
}

# Routing layers of given nets, kept by global and detailed routing
proc route_nets_on {nets layers} {
    set_net_routing -layers $layers $nets
}

# Extraction that the timer uses at once, for the reports and repairs after it
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Router markers on a routed design: written to the file and counted
proc router_markers {file} {
    file delete $file
    detailed_route -check_only -output_drc $file
    set channel [open $file]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $markers
}

# Mending of the markers left by the router; returns the count that remains
proc mend_router_markers {} {
    finish_route
}

# Hold repair to a margin, and no further
# laypnr also pads the ends that meet the margin narrowly. At 5 ps on global
# routes, 87 scan inputs missed the margin and some 1,300 got a buffer.
# -hold_missed_only leaves the ends that meet it as they are.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Timing repair on extracted wires, with rerouting and new extraction
# Its hold repair pads as repair_timing does (1,393 buffers where 67 mended
# a miss of 5 ps), so it gets -hold_missed_only too.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args -hold_missed_only
}

# Timing model: gate inputs that carry one signal are timed one by one, as
# the sign-off timer does. laypnr's default takes them as switching together,
# which made the models of upd_ready and m_axis_tready up to 11.7 ps
# pessimistic against flat timing.
proc timing_model_settings {} {
    set_joint_inputs 0
}
