# Word-level registers of the RTL after enable extraction, for power by bank
set lanes $::env(BANKS_LANES)
set out $::env(BANKS_OUT)
set files $::env(BANKS_FILES)
set models $::env(BANKS_MODELS)
set defines {}
if {[info exists ::env(BANKS_DEFINES)]} {
    foreach name $::env(BANKS_DEFINES) { lappend defines -D $name }
}

# Ports of the clock-gate cell and the metal revision gates
set stub [open $out/icg_ports.v w]
puts $stub "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule"
puts $stub "module AND2x2_ASAP7_75t_R (input A, input B, output Y);\nendmodule"
close $stub

# The SRAMs and the kit cells stay as instances, so that their storage
# is not counted as registers and the simulation uses the kit's models.
yosys read_slang --ignore-assertions -D TFE_LANES=$lanes {*}$defines --top tfe \
    --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_64x256 \
    --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module AND2x2_ASAP7_75t_R {*}$models $out/icg_ports.v {*}$files
yosys hierarchy -top tfe
yosys proc
yosys memory -nomap
yosys memory_map
yosys opt_expr
yosys opt_clean
yosys opt_dff
yosys opt_clean

yosys stat
yosys write_json $out/banks.json
