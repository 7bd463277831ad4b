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
tfe-lanes6,bench_symbol_cycles,33540
tfe-lanes6,bench_user_cycles,519
tfe-lanes6,cell_area_um2,7825.48
tfe-lanes6,core_area_um2,31789.5
tfe-lanes6,die_area_um2,32579
tfe-lanes6,excepted_endpoints,0
tfe-lanes6,exceptions,1
tfe-lanes6,hold_slack_ns,0.010673
tfe-lanes6,period_ns,0.8138
tfe-lanes6,power_mw,52.2937
tfe-lanes6,setup_slack_ns,0.020312
tfe-lanes6,synth_cells,42956
tfe-lanes6,timed_endpoints,61223
tfe-lanes6,wire_length_um,340545
tfe-lanes6-release-1.1,bench_symbol_cycles,33540
tfe-lanes6-release-1.1,bench_user_cycles,519
tfe-lanes6-release-1.1,cell_area_um2,8922.93
tfe-lanes6-release-1.1,core_area_um2,33585
tfe-lanes6-release-1.1,die_area_um2,34398.3
tfe-lanes6-release-1.1,excepted_endpoints,0
tfe-lanes6-release-1.1,exceptions,2
tfe-lanes6-release-1.1,hold_slack_ns,0.00787
tfe-lanes6-release-1.1,period_ns,0.9042
tfe-lanes6-release-1.1,power_mw,57.8801
tfe-lanes6-release-1.1,setup_slack_ns,0.028644
tfe-lanes6-release-1.1,synth_cells,53588
tfe-lanes6-release-1.1,timed_endpoints,50334
tfe-lanes6-release-1.1,wire_length_um,330671
tfe-lanes6-release-1.2,bench_symbol_cycles,33540
tfe-lanes6-release-1.2,bench_user_cycles,519
tfe-lanes6-release-1.2,cell_area_um2,8106.04
tfe-lanes6-release-1.2,core_area_um2,33585
tfe-lanes6-release-1.2,die_area_um2,34398.3
tfe-lanes6-release-1.2,excepted_endpoints,0
tfe-lanes6-release-1.2,exceptions,2
tfe-lanes6-release-1.2,hold_slack_ns,0.009047
tfe-lanes6-release-1.2,period_ns,0.9042
tfe-lanes6-release-1.2,power_mw,50.605
tfe-lanes6-release-1.2,setup_slack_ns,0.030745
tfe-lanes6-release-1.2,synth_cells,45912
tfe-lanes6-release-1.2,timed_endpoints,50290
tfe-lanes6-release-1.2,wire_length_um,303636
tfe-lanes6-release-1.3,bench_symbol_cycles,33540
tfe-lanes6-release-1.3,bench_user_cycles,519
tfe-lanes6-release-1.3,cell_area_um2,8106.04
tfe-lanes6-release-1.3,core_area_um2,33585
tfe-lanes6-release-1.3,die_area_um2,34398.3
tfe-lanes6-release-1.3,excepted_endpoints,0
tfe-lanes6-release-1.3,exceptions,2
tfe-lanes6-release-1.3,hold_slack_ns,0.009221
tfe-lanes6-release-1.3,period_ns,0.9042
tfe-lanes6-release-1.3,power_mw,50.6052
tfe-lanes6-release-1.3,setup_slack_ns,0.030745
tfe-lanes6-release-1.3,synth_cells,45940
tfe-lanes6-release-1.3,timed_endpoints,50290
tfe-lanes6-release-1.3,wire_length_um,304145
tfe-lanes6-release-2.0,bench_symbol_cycles,33540
tfe-lanes6-release-2.0,bench_user_cycles,519
tfe-lanes6-release-2.0,cell_area_um2,7851.83
tfe-lanes6-release-2.0,core_area_um2,31789.5
tfe-lanes6-release-2.0,die_area_um2,32579
tfe-lanes6-release-2.0,excepted_endpoints,0
tfe-lanes6-release-2.0,exceptions,2
tfe-lanes6-release-2.0,hold_slack_ns,0.007619
tfe-lanes6-release-2.0,period_ns,0.9042
tfe-lanes6-release-2.0,power_mw,50.4806
tfe-lanes6-release-2.0,setup_slack_ns,0.039851
tfe-lanes6-release-2.0,synth_cells,43649
tfe-lanes6-release-2.0,timed_endpoints,49256
tfe-lanes6-release-2.0,wire_length_um,344548
tfe-lanes6-release-2.1,bench_symbol_cycles,33540
tfe-lanes6-release-2.1,bench_user_cycles,519
tfe-lanes6-release-2.1,cell_area_um2,7963.35
tfe-lanes6-release-2.1,core_area_um2,31789.5
tfe-lanes6-release-2.1,die_area_um2,32579
tfe-lanes6-release-2.1,excepted_endpoints,0
tfe-lanes6-release-2.1,exceptions,2
tfe-lanes6-release-2.1,hold_slack_ns,0.010188
tfe-lanes6-release-2.1,period_ns,0.8138
tfe-lanes6-release-2.1,power_mw,53.5993
tfe-lanes6-release-2.1,setup_slack_ns,0.023437
tfe-lanes6-release-2.1,synth_cells,44984
tfe-lanes6-release-2.1,timed_endpoints,49264
tfe-lanes6-release-2.1,wire_length_um,347939
tfe-lanes6-release-2.2,bench_symbol_cycles,33540
tfe-lanes6-release-2.2,bench_user_cycles,519
tfe-lanes6-release-2.2,cell_area_um2,7757.2
tfe-lanes6-release-2.2,core_area_um2,31789.5
tfe-lanes6-release-2.2,die_area_um2,32579
tfe-lanes6-release-2.2,excepted_endpoints,0
tfe-lanes6-release-2.2,exceptions,2
tfe-lanes6-release-2.2,hold_slack_ns,0.008949
tfe-lanes6-release-2.2,period_ns,0.8138
tfe-lanes6-release-2.2,power_mw,52.0888
tfe-lanes6-release-2.2,setup_slack_ns,0.025495
tfe-lanes6-release-2.2,synth_cells,42597
tfe-lanes6-release-2.2,timed_endpoints,49276
tfe-lanes6-release-2.2,wire_length_um,336674
tfe-lanes8,bench_symbol_cycles,33582
tfe-lanes8,bench_user_cycles,519
tfe-lanes8,cell_area_um2,8235.31
tfe-lanes8,core_area_um2,31789.5
tfe-lanes8,die_area_um2,32579
tfe-lanes8,excepted_endpoints,0
tfe-lanes8,exceptions,1
tfe-lanes8,hold_slack_ns,0.00919
tfe-lanes8,period_ns,0.8138
tfe-lanes8,power_mw,52.7948
tfe-lanes8,setup_slack_ns,0.020678
tfe-lanes8,synth_cells,45335
tfe-lanes8,timed_endpoints,63243
tfe-lanes8,wire_length_um,355688
tfe-lanes8-release-1.1,bench_symbol_cycles,33582
tfe-lanes8-release-1.1,bench_user_cycles,519
tfe-lanes8-release-1.1,cell_area_um2,9329.49
tfe-lanes8-release-1.1,core_area_um2,33585
tfe-lanes8-release-1.1,die_area_um2,34398.3
tfe-lanes8-release-1.1,excepted_endpoints,0
tfe-lanes8-release-1.1,exceptions,2
tfe-lanes8-release-1.1,hold_slack_ns,0.007987
tfe-lanes8-release-1.1,period_ns,0.9042
tfe-lanes8-release-1.1,power_mw,58.6517
tfe-lanes8-release-1.1,setup_slack_ns,0.031278
tfe-lanes8-release-1.1,synth_cells,56651
tfe-lanes8-release-1.1,timed_endpoints,52010
tfe-lanes8-release-1.1,wire_length_um,343954
tfe-lanes8-release-1.2,bench_symbol_cycles,33582
tfe-lanes8-release-1.2,bench_user_cycles,519
tfe-lanes8-release-1.2,cell_area_um2,8496.16
tfe-lanes8-release-1.2,core_area_um2,33585
tfe-lanes8-release-1.2,die_area_um2,34398.3
tfe-lanes8-release-1.2,excepted_endpoints,0
tfe-lanes8-release-1.2,exceptions,2
tfe-lanes8-release-1.2,hold_slack_ns,0.008728
tfe-lanes8-release-1.2,period_ns,0.9042
tfe-lanes8-release-1.2,power_mw,51.1496
tfe-lanes8-release-1.2,setup_slack_ns,0.023805
tfe-lanes8-release-1.2,synth_cells,48406
tfe-lanes8-release-1.2,timed_endpoints,51966
tfe-lanes8-release-1.2,wire_length_um,311823
tfe-lanes8-release-1.3,bench_symbol_cycles,33582
tfe-lanes8-release-1.3,bench_user_cycles,519
tfe-lanes8-release-1.3,cell_area_um2,8496.16
tfe-lanes8-release-1.3,core_area_um2,33585
tfe-lanes8-release-1.3,die_area_um2,34398.3
tfe-lanes8-release-1.3,excepted_endpoints,0
tfe-lanes8-release-1.3,exceptions,2
tfe-lanes8-release-1.3,hold_slack_ns,0.008728
tfe-lanes8-release-1.3,period_ns,0.9042
tfe-lanes8-release-1.3,power_mw,51.15
tfe-lanes8-release-1.3,setup_slack_ns,0.023805
tfe-lanes8-release-1.3,synth_cells,48291
tfe-lanes8-release-1.3,timed_endpoints,51966
tfe-lanes8-release-1.3,wire_length_um,312210
tfe-lanes8-release-2.0,bench_symbol_cycles,33582
tfe-lanes8-release-2.0,bench_user_cycles,519
tfe-lanes8-release-2.0,cell_area_um2,8219.26
tfe-lanes8-release-2.0,core_area_um2,31789.5
tfe-lanes8-release-2.0,die_area_um2,32579
tfe-lanes8-release-2.0,excepted_endpoints,0
tfe-lanes8-release-2.0,exceptions,2
tfe-lanes8-release-2.0,hold_slack_ns,0.009999
tfe-lanes8-release-2.0,period_ns,0.9042
tfe-lanes8-release-2.0,power_mw,51.0929
tfe-lanes8-release-2.0,setup_slack_ns,0.032644
tfe-lanes8-release-2.0,synth_cells,45825
tfe-lanes8-release-2.0,timed_endpoints,50872
tfe-lanes8-release-2.0,wire_length_um,356396
tfe-lanes8-release-2.1,bench_symbol_cycles,33582
tfe-lanes8-release-2.1,bench_user_cycles,519
tfe-lanes8-release-2.1,cell_area_um2,8370.96
tfe-lanes8-release-2.1,core_area_um2,31789.5
tfe-lanes8-release-2.1,die_area_um2,32579
tfe-lanes8-release-2.1,excepted_endpoints,0
tfe-lanes8-release-2.1,exceptions,2
tfe-lanes8-release-2.1,hold_slack_ns,0.010522
tfe-lanes8-release-2.1,period_ns,0.8138
tfe-lanes8-release-2.1,power_mw,54.4012
tfe-lanes8-release-2.1,setup_slack_ns,0.026066
tfe-lanes8-release-2.1,synth_cells,47298
tfe-lanes8-release-2.1,timed_endpoints,50880
tfe-lanes8-release-2.1,wire_length_um,355853
tfe-lanes8-release-2.2,bench_symbol_cycles,33582
tfe-lanes8-release-2.2,bench_user_cycles,519
tfe-lanes8-release-2.2,cell_area_um2,8188.01
tfe-lanes8-release-2.2,core_area_um2,31789.5
tfe-lanes8-release-2.2,die_area_um2,32579
tfe-lanes8-release-2.2,excepted_endpoints,0
tfe-lanes8-release-2.2,exceptions,2
tfe-lanes8-release-2.2,hold_slack_ns,0.010047
tfe-lanes8-release-2.2,period_ns,0.8138
tfe-lanes8-release-2.2,power_mw,52.7773
tfe-lanes8-release-2.2,setup_slack_ns,0.024058
tfe-lanes8-release-2.2,synth_cells,44916
tfe-lanes8-release-2.2,timed_endpoints,50892
tfe-lanes8-release-2.2,wire_length_um,347032
