# Abstract, parasitics and mode constraints of the routed block for integration
source flow/setup.tcl
set out $env(HANDOFF_DIR)

set clock_tree_built 1
load_stage final

# Abstract
# Every layer that the block uses is blocked over the die, because the top
# routes no signal across the block and needs only the pins.
write_abstract_lef -bloat_occupied_layers $out/tfe.lef

# Parasitics
# The platform's rules hold one process model, so the SS, TT and FF files
# carry the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $out/tfe_$corner.spef
}

# Modes
set_propagated_clock [all_clocks]
foreach mode {func shift} {
    write_sdc -mode $mode $out/tfe_$mode.sdc
}
