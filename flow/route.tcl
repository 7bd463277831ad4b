# Global route, repair on global routes, detailed route and fill
source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
load_stage_corners cts
read_modes_after_tree
set_propagated_clock [all_clocks]
early_inputs

# Global route
# Signals and clocks stay on M2 to M7, M1 only for pin access. M8 and M9
# belong to the supply. The router stops with an error on any overflow, so
# a run that goes on has none.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $work/route.congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# Global routes were up to 5.4 ps optimistic for setup against sign-off, and
# for hold 3.0 ps at the scan inputs and 4.4 ps at register data pins (95th
# percentile), at both lane counts. The SRAM pins, up to 13.7 ps, are left to
# the routed repair, which times the flow's own extraction.
# Hold takes 6 ps more: a top that times the block flat, with its netlist and
# extraction, reads hold inside the block 4 to 6 ps worse than the block's own
# sign-off does, so the block keeps that much beyond the constraints. With a
# 5 ps margin, sign-off left 41 endpoints at LANES 6 and 47 at LANES 8 under
# 7 ps at FF, nearly all of them scan inputs of flops, the worst at 2.6 ps.
set setup_margin 5
set hold_margin 11
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Slews after the hold repair
# A hold buffer left on the scan enable tree once broke the slew limit at the
# scan enable pins. The shift mode times scan_en, so this repair sees that
# tree's slews as it sees every other net's.
repair_design
report_check_types -max_slew -max_capacitance -violators

detailed_placement
global_route -end_incremental -congestion_report_file $work/route.congestion.rpt

estimate_parasitics -global_routing
report_stage groute
report_fast groute

# Antennas
# The technology LEF carries no antenna rules, so this check only proves
# that nothing is left for the router to cure.
check_antennas

# Detailed route
detailed_route -output_drc $work/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill
# Every gap of every row takes a plain filler of its neighbours' Vt, since
# decap cells placed after routing can break spacing to the wires. The taps
# stay where they are.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage route
write_verilog $work/route.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_for_timing $platform/rcx_patterns.rules
report_stage route
report_fast route
