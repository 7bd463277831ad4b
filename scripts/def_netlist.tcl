# Verilog netlist of a layout DEF, for the gate-level checks

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }

read_def $env(CHECK_DEF)
write_verilog $env(CHECK_NETLIST)
