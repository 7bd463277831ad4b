# Four-state simulator for the testbench runs

SIM_TOOL := poppy
SIM_OPTIONS := sim --top tfe_tb --threads 1 --timescale 1ns/1ps

# $(1) file list, $(2) seed, $(3) plusargs
sim_command = $(SIM_TOOL) $(SIM_OPTIONS) --seed $(2) -f $(1) $(3)

# Gate-level runs of a layout netlist from unknown state, with delays and
# timing checks off. The caller adds the bench, file list and plusargs.
NETLIST_SIM := $(SIM_TOOL) sim --threads 1 --timescale 1ns/1ps -nospecify

# The same from a two-state start of every flop in module $(2): $(1) is
# random:SEED, 0 or 1. The bench itself stays four-state.
netlist_sim_from = $(NETLIST_SIM) --two-state=$(1) --two-state-module $(2)
