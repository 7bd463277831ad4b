# Repair of the routed database: timing on extracted wires, then router markers
source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
load_stage_corners route
read_modes_after_tree
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_for_timing $platform/rcx_patterns.rules

# SRAM pins
# Their views are typical only, and hold into them read 2.5 to 2.8 ps worse
# at sign-off than this extraction (u_rep3 chip enable, 2.6 against 5.4 ps at
# FF). The SRAM clock pins take 5 ps of hold uncertainty beyond the
# constraints' 8 ps in this repair only, which keeps their hold near release
# 1.1's 8 ps at sign-off. At 10 ps more it took 347 buffers at LANES 6. The
# constraints stay as they are.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold 13 $sram_clock_pins
}
set_mode func

# Timing
# A routed repair reroutes and extracts again, so it runs only when a scene
# comes within the margin. This extraction was at most 4.1 ps optimistic for
# setup and 5.7 ps for hold against sign-off, on its worst 2,000 endpoints at
# both lane counts. The route stage now keeps only 5 ps of hold, so the repair
# starts below 5 ps rather than below 0.
set routed_margin 5
set missed 0
foreach scene {ss_func ss_shift ff_func ff_shift} {
    foreach delay {max min} {
        lassign [scene_slack $scene $delay] worst total
        if {$worst ne "" && $worst < $routed_margin} {
            puts "$scene $delay within the margin at $worst ps"
            set missed 1
        }
    }
}
if {$missed} {
    repair_routed $routed_margin $routed_margin $platform/rcx_patterns.rules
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
