# Picture of the routed block: DEF=... PNG=... openroad -exit scripts/layout_picture.tcl
# The supply nets are hidden, since the M8 and M9 straps would cover the rest.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }
read_def $::env(DEF)

save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
