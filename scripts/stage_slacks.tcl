# Slack of every endpoint at one stage of the flow, timed as that stage times it

set stage $env(SLACK_STAGE)
set out $env(SLACK_OUT)
file mkdir $out

proc write_slacks {} {
    foreach {scene delay} {ss_func max ff_func min ss_shift max ff_shift min ss_func min ff_func max} {
        report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1000000 -digits 3 \
            > $::out/$scene.$delay.end
    }
}

# Global route: the route stage runs as it stands from the clock tree
# database in FLOW_WORK, and stops where detailed routing would start, after
# its repair and its report on global routes.
if {$stage eq "groute"} {
    rename detailed_route {}
    proc detailed_route {args} {
        write_slacks
        exit
    }
    source flow/route.tcl
    error "flow/route.tcl ended before detailed routing"
}

source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl

# Clock tree stage: its database with placement estimates. Placement: the
# routed netlist with placement estimates, which leaves out what later
# repairs changed. Extraction: the flow's own extraction of the routed wires.
switch $stage {
    cts {
        load_stage_corners cts
        read_modes_after_tree
        set_propagated_clock [all_clocks]
        set_routing_layers -signal M2-M7 -clock M4-M7
        estimate_parasitics -placement
    }
    placement {
        load_stage_corners route
        read_modes_after_tree
        set_propagated_clock [all_clocks]
        set_routing_layers -signal M2-M7 -clock M4-M7
        estimate_parasitics -placement
    }
    extracted {
        load_stage_corners route
        read_modes_after_tree
        set_propagated_clock [all_clocks]
        define_process_corner -ext_model_index 0 X
        extract_for_timing $platform/rcx_patterns.rules
    }
    default { error "unknown stage $stage" }
}

write_slacks
