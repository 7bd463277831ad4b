# Final database, DEF and netlist for sign-off and hand-off
source flow/setup.tcl
load_stage recover

check_placement
save_stage final
write_verilog $work/final.v
write_verilog -include_pwr_gnd $work/final.pg.v
