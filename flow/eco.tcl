# Repair of the routed database: timing on extracted wires, then router markers
source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
load_stage_corners route
read_modes_after_tree
set_propagated_clock [all_clocks]
early_inputs

define_process_corner -ext_model_index 0 X
extract_for_timing $platform/rcx_patterns.rules

# Timing
# A routed repair reroutes and extracts again, so it runs only when a scene
# comes within its margin. This extraction was at most 4.1 ps optimistic for
# setup and 5.7 ps for hold against sign-off, on its worst 2,000 endpoints at
# both lane counts, so setup keeps 5 ps. Hold keeps 12 ps: those 5.7 ps and
# the 6 ps by which a top that times the block flat reads hold inside it worse
# than the block's own sign-off does.
# The SRAMs' views are typical only, and hold into their pins read 2.5 to
# 2.8 ps worse at sign-off than this extraction; the hold margin covers that
# too, so their clock pins take no uncertainty of their own here (5 ps more
# had kept them near 8 ps at sign-off while the hold margin was 5 ps).
set setup_margin 5
set hold_margin 12
set missed 0
foreach scene {ss_func ss_shift ff_func ff_shift} {
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        lassign [scene_slack $scene $delay] worst total
        if {$worst ne "" && $worst < $margin} {
            puts "$scene $delay within the margin at $worst ps"
            set missed 1
        }
    }
}
if {$missed} {
    repair_routed $setup_margin $hold_margin $platform/rcx_patterns.rules
}

# Router markers
set markers [router_markers $work/eco.drc.rpt]
puts "router markers before the repair: $markers"
if {$markers > 0} {
    set markers [mend_router_markers]
    puts "router markers after the repair: $markers"
}
global_connect

save_stage eco

extract_for_timing $platform/rcx_patterns.rules
report_stage eco
report_fast eco
