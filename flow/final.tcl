# Final database of the patched block, from the DEF with the rerouted nets
source flow/setup.tcl
source flow/report.tcl
source flow/corners.tcl
source tools/layout_hooks.tcl
read_fast_libraries
read_def $work/spliced.def
read_modes
set_wire_values
define_fast_scenes
read_modes_after_tree
set_propagated_clock [all_clocks]

check_placement
set markers [router_markers $work/final.drc.rpt]
puts "router markers: $markers"
if {$markers > 0} { error "$markers router markers on the patched block" }
check_antennas

save_stage final
write_verilog $work/final.v
write_verilog -include_pwr_gnd $work/final.pg.v

define_process_corner -ext_model_index 0 X
extract_for_timing $platform/rcx_patterns.rules
report_stage final
report_fast final
