# Global placement and scan stitching
source flow/setup.tcl
source flow/stitch.tcl
load_stage pdn

set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -routability_driven -density 0.60

foreach {chain length} [stitch_chains 16] { puts "scan chain $chain: $length flops" }
source flow/spares.tcl

save_stage gpl
write_verilog $work/gpl.v
