# Hold paths of every endpoint on the routed database, on the flow's own extraction

source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
load_stage_corners route
read_modes_after_tree
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_for_timing $platform/rcx_patterns.rules

foreach scene {ff_func ff_shift} {
    report_checks -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -format full -digits 3 > $env(HOLD_OUT)/$scene.paths
}
