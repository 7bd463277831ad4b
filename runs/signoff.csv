name,figure,value
tfe,bench_symbol_cycles,33540
tfe,bench_user_cycles,519
tfe,cell_area_um2,8924.24
tfe,core_area_um2,33585
tfe,die_area_um2,34398.3
tfe,excepted_endpoints,0
tfe,exceptions,2
tfe,hold_slack_ns,0.006575
tfe,period_ns,0.9042
tfe,power_mw,57.7354
tfe,setup_slack_ns,0.04756
tfe,synth_cells,53831
tfe,timed_endpoints,50334
tfe,wire_length_um,333551
