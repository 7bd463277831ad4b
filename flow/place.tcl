# Port buffers, design repair, timing repair at SS and legal placement
source flow/setup.tcl
source flow/report.tcl
load_stage gpl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

buffer_ports
repair_design
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
