# Release 1.2's routed block, the base of the metal-only change
source flow/setup.tcl
load_stage eco

check_placement
save_stage base
write_verilog $work/base.v
