# Liberty timing model of the routed block in one mode at one corner
set platform $env(PLATFORM_DIR)
set work $env(FLOW_WORK)
set out $env(HANDOFF_DIR)
set mode $env(HANDOFF_MODE)
set corner $env(HANDOFF_CORNER)
source tools/layout_hooks.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$master.lef }

# Only this corner's views are read. With a second corner in the session the
# model takes the slower clock to output at both.
set kit_corner [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib*]
    }
}

# The SRAMs have one view, which serves every corner.
foreach master {fakeram_256x128 fakeram7_64x256} { read_liberty $platform/lib/NLDM/$master.lib }

read_db $work/final.odb

# The mode's constraints without their port drivers, which the model would
# otherwise count into every arc from an input.
set clock_tree_built 1
read_sdc $out/model/tfe_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/tfe_$corner.spef

timing_model_settings
write_timing_model -library_name tfe_${mode}_$corner -cell_name tfe $out/tfe_${mode}_$corner.lib
