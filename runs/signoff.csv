name,figure,value
tfe,bench_symbol_cycles,33540
tfe,bench_user_cycles,519
tfe,cell_area_um2,8919.78
tfe,core_area_um2,33585
tfe,die_area_um2,34398.3
tfe,excepted_endpoints,0
tfe,exceptions,2
tfe,hold_slack_ns,0.003976
tfe,period_ns,0.9042
tfe,power_mw,57.7028
tfe,setup_slack_ns,0.043218
tfe,synth_cells,53588
tfe,timed_endpoints,50334
tfe,wire_length_um,330549
