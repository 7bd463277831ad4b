# Four-state simulator for the testbench runs

SIM_TOOL := poppy
SIM_OPTIONS := sim --top tfe_tb --threads 1 --timescale 1ns/1ps

# $(1) file list, $(2) seed, $(3) plusargs
sim_command = $(SIM_TOOL) $(SIM_OPTIONS) --seed $(2) -f $(1) $(3)
