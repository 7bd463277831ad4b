run,lanes,stage,wns_func_ps,tns_func_ps,wns_shift_ps,hold_ps,overflow,drc,cells,cell_area_um2,commit,result,record
place-l6-1,6,place,19.9,0.0,5666.0,20.5,0.0997,,57028,8850.8,9a9dd71,setup met,lanes-trial.rst
place-l7-1,7,place,11.8,0.0,5650.3,22.0,0.0995,,57829,9000.0,9a9dd71,setup met,lanes-trial.rst
place-l8-1,8,place,28.0,0.0,5647.2,22.5,0.0996,,58728,9171.1,9a9dd71,setup met,lanes-trial.rst
pdn-l8-before,8,pdn,,,,,,,,,9a9dd71,grid in 7 parts,power-grid-stacks.rst
pdn-l8-1,8,pdn,,,,,,,,,9a9dd71,grid whole,power-grid-stacks.rst
equiv-l8-1,8,gpl,,,,,,,,,9a9dd71,equivalent,
equiv-l6-1,6,gpl,,,,,,,,,5a93547,equivalent,
cts-l6-gated,6,cts,2.0,0.0,5549.3,10.0,,,62317,9362.9,fd31ce8,"trial: a tree per clock gate net, 268 ps setup skew and 4,982 hold buffers",clock-tree-and-route.rst
cts-l6-1,6,cts,25.1,0.0,5605.9,10.0,,,58633,8996.3,ae1f4df,"trunk held, a buffer every 100 um; SS insertion 320 ps, skew 35 ps",clock-tree-and-route.rst
route-l6-1,6,eco,26.5,0.0,5607.2,9.8,0,0,59703,8927.3,fcf90b4,"routed, no overflow or router marker",clock-tree-and-route.rst
signoff-l6-1,6,final,32.6,0.0,5613.7,7.4,0,150,59703,8927.3,fcf90b4,"FAIL drc: 150 M6.W.2 at the M5 to M8 stacks",clock-tree-and-route.rst
route-l6-2,6,eco,44.6,0.0,5653.6,6.6,0,0,59552,8924.2,2e8597b,"routed, no overflow or router marker",clock-tree-and-route.rst
signoff-l6-2,6,final,47.6,0.0,5651.4,6.6,0,0,59552,8924.2,2e8597b,SIGNOFF PASS,clock-tree-and-route.rst
signoff-l6-3,6,final,47.6,0.0,5651.4,6.6,0,0,59552,8924.2,128c391,"SIGNOFF PASS from a clean checkout, own checks pass",clock-tree-and-route.rst
signoff-l6-4,6,final,47.6,0.0,5651.4,6.6,0,0,59552,8924.2,74d8c3d,"make signoff: SIGNOFF PASS, own checks pass",clock-tree-and-route.rst
signoff-l6-5,6,final,43.2,0.0,,3.3,0,0,59519,8919.1,6638824,"FAIL electrical: 11 scan enable pins at 393 ps slew (limit 320)",egress-reset-rebuild.rst
elec-1,6,final,43.2,0.0,5627.3,4.0,0,0,59523,8919.8,1c15bb5,"electrical and slack only: pass",egress-reset-rebuild.rst
signoff-l6-6,6,final,43.2,0.0,5627.3,4.0,0,0,59523,8919.8,1c15bb5,"SIGNOFF PASS, recorded",egress-reset-rebuild.rst
release-1.0,6,final,43.2,0.0,5627.3,4.0,0,0,59523,8919.8,0d8fd8f,"make signoff from a fresh clone: SIGNOFF PASS, own checks pass",release-1.0.rst
release-1.0-bars,6,final,43.2,0.0,5627.3,4.0,0,0,59523,8919.8,0d8fd8f,"signoff --release on the release build: SIGNOFF PASS",release-1.0.rst
exp6,6,final,28.6,0.0,5623.4,7.9,0,,59762,8922.9,7fa93aa,"trial build, slack, clocks and electrical only: pass, clock slew 35.6 ps",lanes8-derivative.rst
l8_timing,8,final,31.3,0.0,5586.5,8.0,0,,62542,9329.5,7fa93aa,"trial build, slack, clocks and electrical only: pass, clock slew 35.9 ps",lanes8-derivative.rst
tfe-lanes8-1,8,final,31.3,0.0,5586.5,8.0,0,,62542,9329.5,52a82c1,"whole sign-off: power and ir ERROR (workload named the LANES 6 run), stopped after placement",lanes8-derivative.rst
tfe-lanes8,8,final,31.3,0.0,5586.5,8.0,0,0,62542,9329.5,2ee7c55,"make signoff LANES=8: SIGNOFF PASS, recorded, own checks pass",lanes8-derivative.rst
tfe-lanes6,6,final,28.6,0.0,5623.4,7.9,0,0,59762,8922.9,2ee7c55,"make signoff: SIGNOFF PASS, recorded, own checks pass",lanes8-derivative.rst
release-1.1-lanes6,6,final,28.6,0.0,5623.4,7.9,0,0,59762,8922.9,38e459b,"make signoff from a fresh clone: SIGNOFF PASS, own checks pass",release-1.1.rst
release-1.1-lanes8,8,final,31.3,0.0,5586.5,8.0,0,0,62542,9329.5,38e459b,"make signoff LANES=8 from the same clone: SIGNOFF PASS, own checks pass",release-1.1.rst
release-1.1-lanes6-bars,6,final,28.6,0.0,5623.4,7.9,0,0,59762,8922.9,38e459b,"signoff --release on the release build: SIGNOFF PASS",release-1.1.rst
release-1.1-lanes8-bars,8,final,31.3,0.0,5586.5,8.0,0,0,62542,9329.5,38e459b,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS",release-1.1.rst
gated-l6-1,6,final,32.9,0.0,5630.5,2.6,0,0,51000,8166.1,d69a3fc,"make signoff on the gated RTL: every sign-off check passes but record (figures moved); scan-sim and the layout check failed on the spare flops; SRAMs clocked 35 ps after their writers at FF, 761 hold buffers into SRAM pins",power-recovery.rst
gated-l6-2,6,final,22.6,0.0,,5.1,0,,50753,,374a478,"flow only, settings not committed: SRAM clock buffer on the tree net nearest its earliest writer's clock, 10 ps more hold at the SRAM pins in the routed repair",power-recovery.rst
gated-l6-3,6,final,28.7,0.0,,5.1,0,,50721,,374a478,"flow only, settings not committed: SRAM clock aimed 25 ps before its earliest writer, 10 ps more hold at the SRAM pins; 366 routed hold buffers into SRAM pins",power-recovery.rst
gated-l6-4,6,final,34.5,0.0,5630.8,3.7,0,0,50489,8131.8,be78c8c,"make signoff: SIGNOFF PASS; SRAM clock 25 ps before its writers, 5 ps more hold at the SRAM pins",power-recovery.rst
stitch-l6-1,6,final,25.4,0.0,,5.2,0,,49960,,b5d89a1,"flow only, trial folder: chains keep the flops of one clock net together in windows of 64; scan-input hold buffers 602 to 75",power-recovery.rst
tfe-lanes6,6,final,31.4,0.0,5623.5,3.7,0,0,49960,8085.5,b5d89a1,"make signoff: SIGNOFF PASS, recorded, own checks pass; bank clock gates, SRAM clocks against their writers, chains by clock net, spares",power-recovery.rst
tfe-lanes8,8,final,23.0,0.0,5605.7,2.6,0,0,52516,8477.7,b5d89a1,"make signoff LANES=8: SIGNOFF PASS, recorded, own checks pass (abstracts equal to LANES 6's)",power-recovery.rst
release-1.2-hold5-lanes6,6,final,31.4,0.0,5623.5,3.7,0,0,49960,8085.5,787684d,"make signoff from a fresh clone: SIGNOFF PASS, own checks pass; earlier build of release 1.2, hold repaired to 5 ps, superseded",release-1.2.rst
release-1.2-hold5-lanes8,8,final,23.0,0.0,5605.7,2.6,0,0,52516,8477.7,787684d,"make signoff LANES=8 from the same clone: SIGNOFF PASS, own checks pass; earlier build of release 1.2, hold repaired to 5 ps, superseded",release-1.2.rst
release-1.2-hold5-lanes6-bars,6,final,31.4,0.0,5623.5,3.7,0,0,49960,8085.5,787684d,"signoff --release on the release build: SIGNOFF PASS; earlier build of release 1.2, hold repaired to 5 ps, superseded",release-1.2.rst
release-1.2-hold5-lanes8-bars,8,final,23.0,0.0,5605.7,2.6,0,0,52516,8477.7,787684d,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS; earlier build of release 1.2, hold repaired to 5 ps, superseded",release-1.2.rst
tfe-lanes6,6,final,30.7,0.0,5625.4,9.0,0,0,50312,8106.0,17548bb,"make signoff: SIGNOFF PASS, recorded, own checks pass; hold repaired to 11 ps on global routes and 12 ps routed",power-recovery.rst
tfe-lanes8,8,final,23.8,0.0,5606.3,8.7,0,0,52832,8496.2,17548bb,"make signoff LANES=8: SIGNOFF PASS, recorded, own checks pass (abstracts equal to LANES 6's); hold repaired to 11 ps on global routes and 12 ps routed",power-recovery.rst
release-1.2-lanes6,6,final,30.7,0.0,5625.4,9.0,0,0,50312,8106.0,dadd0c6,"make signoff from a fresh clone: SIGNOFF PASS, own checks pass",release-1.2.rst
release-1.2-lanes8,8,final,23.8,0.0,5606.3,8.7,0,0,52832,8496.2,dadd0c6,"make signoff LANES=8 from the same clone: SIGNOFF PASS, own checks pass",release-1.2.rst
release-1.2-lanes6-bars,6,final,30.7,0.0,5625.4,9.0,0,0,50312,8106.0,dadd0c6,"signoff --release on the release build: SIGNOFF PASS",release-1.2.rst
release-1.2-lanes8-bars,8,final,23.8,0.0,5606.3,8.7,0,0,52832,8496.2,dadd0c6,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS",release-1.2.rst
dry-lanes6,6,final,30.7,0.0,5625.4,9.2,0,0,50312,8106.0,566d8d4,"make signoff from a clone, patched nets routed whole: SIGNOFF FAIL, frozen (M4 to M7 listed as kept) and electrical (367 ps slew at SS on the select buffer's input, a NOR2xp33 driving 50 um)",metal-eco.rst
record1-lanes6,6,final,30.7,0.0,5625.9,9.2,0,0,50312,8106.0,a71cb88,"make signoff SIGNOFF_ARGS=--record, stopped after frozen failed: 48 new Metal1-Metal2 vias counted under M1",metal-eco.rst
tfe-lanes6,6,final,30.7,0.0,5625.9,9.2,0,0,50312,8106.0,6a76eee,"release 1.3, make signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, frozen pass (0 cells added or moved, 50 nets rerouted, 12 masks), own checks pass",metal-eco.rst
tfe-lanes8,8,final,23.8,0.0,5605.7,8.7,0,0,52832,8496.2,6a76eee,"release 1.3, make signoff LANES=8 SIGNOFF_ARGS=--record: SIGNOFF PASS, frozen pass (0 cells added or moved, 45 nets rerouted, 10 masks), own checks pass",metal-eco.rst
release-1.3-first-lanes6,6,final,30.7,0.0,5625.9,9.2,0,0,50312,8106.0,ade508c,"make signoff from a fresh clone: SIGNOFF FAIL, size, equiv, gatesim and record failed because files.synth was not built; layout equal to the record run",release-1.3.rst
release-1.3-lanes6,6,final,30.7,0.0,5625.9,9.2,0,0,50312,8106.0,546900d,"make signoff from a fresh clone: SIGNOFF PASS, record 16 of 16, frozen pass, own checks pass",release-1.3.rst
release-1.3-lanes8,8,final,23.8,0.0,5605.7,8.7,0,0,52832,8496.2,546900d,"make signoff LANES=8 from the same clone: SIGNOFF PASS, record 16 of 16, frozen pass, own checks pass",release-1.3.rst
release-1.3-lanes6-bars,6,final,30.7,0.0,5625.9,9.2,0,0,50312,8106.0,546900d,"signoff --release on the release build: SIGNOFF PASS",release-1.3.rst
release-1.3-lanes8-bars,8,final,23.8,0.0,5605.7,8.7,0,0,52832,8496.2,546900d,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS",release-1.3.rst
first-2.0-lanes6,6,final,34.3,0.0,5623.2,9.2,0,0,49038,7933.7,0d8415b,"first build of release 2.0, synthesis at default effort, 4,028 sites: SIGNOFF PASS, own checks pass once the timing-model comparison took the constant ports",area-recovery.rst
first-2.0-lanes8,8,final,33.9,0.0,5569.2,6.0,0,0,51631,8300.6,1b6bfc0,"first build of release 2.0 at default effort: SIGNOFF PASS, own checks pass; 2,252 rebuilt gates, 4,583 flow-added cells",area-recovery.rst
tfe-lanes6,6,final,39.9,0.0,5636.9,7.6,0,0,47556,7851.8,290f290,"make signoff --record, high-effort synthesis, 4,008 sites: SIGNOFF PASS, own checks pass",area-recovery.rst
tfe-lanes8,8,final,32.6,0.0,5604.8,10.0,0,0,50240,8219.3,c00da03,"make signoff LANES=8 --record: SIGNOFF PASS, own checks pass",area-recovery.rst
release-2.0-lanes6,6,final,39.9,0.0,5636.9,7.6,0,0,47556,7851.8,6c02cb1,"make signoff from a fresh clone: SIGNOFF PASS, record 16 of 16, own checks pass",release-2.0.rst
release-2.0-lanes8,8,final,32.6,0.0,5604.8,10.0,0,0,50240,8219.3,6c02cb1,"make signoff LANES=8 from the same clone: SIGNOFF PASS, record 16 of 16, own checks pass",release-2.0.rst
release-2.0-lanes6-bars,6,final,39.9,0.0,5636.9,7.6,0,0,47556,7851.8,6c02cb1,"signoff --release on the release build: SIGNOFF PASS",release-2.0.rst
release-2.0-lanes8-bars,8,final,32.6,0.0,5604.8,10.0,0,0,50240,8219.3,6c02cb1,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS",release-2.0.rst
speed-trial-lanes6,6,final,2.9,0.0,,9.8,0,,,,3e591e0,"release 2.0's RTL with the period at 813.8 ps: sign-off timing met, upd_ready to upd_valid +2.9 ps; databases not kept",speed-grade.rst
speed-trial-lanes8,8,final,29.4,0.0,,8.1,0,,,,3e591e0,"release 2.0's RTL with the period at 813.8 ps: sign-off timing met; databases not kept",speed-grade.rst
try21-lanes6,6,final,23.2,0.0,,3.7,0,,49589,,db4e3ee,"first layout of the new RTL, sign-off timing: hold 3.7 ps at FF on s_axis_tdata[28] to the beat register misses the 6 ps margin; input hold margin added",speed-grade.rst
try21-lanes8,8,final,17.0,0.0,,9.7,0,,51791,,db4e3ee,"first layout of the new RTL, sign-off timing: met",speed-grade.rst
adders-operator-lanes6,6,final,22.7,0.0,5645.4,10.2,0,,48727,,58f656d,"release 2.0's adders with release 2.1's egress, sign-off timing: NCO +56.2 ps, worst lane +67.0 ps; not taken",speed-grade.rst
adders-operator-lanes8,8,final,26.0,0.0,,12.1,0,,51249,,58f656d,"flow's own timing only (final stage); sign-off timing killed for memory with four runs side by side",speed-grade.rst
adder-split-operator-lanes6,6,final,13.8,0.0,,12.1,0,,49231,,58f656d,"split accumulate with tfe_adder as +, flow's own timing only; sign-off timing killed for memory",speed-grade.rst
adder-split-operator-lanes8,8,final,23.2,0.0,,12.0,0,,51218,,58f656d,"split accumulate with tfe_adder as +, flow's own timing only; sign-off timing killed for memory",speed-grade.rst
tfe-lanes6,6,final,23.4,0.0,5645.9,10.2,0,0,49268,7963.3,58f656d,"make signoff with --record at 813.8 ps: SIGNOFF PASS, own checks pass",speed-grade.rst
tfe-lanes8,8,final,26.1,0.0,5640.9,10.5,0,0,51922,8371.0,686103f,"make signoff LANES=8 with --record at 813.8 ps: SIGNOFF PASS, own checks pass",speed-grade.rst
grade904-lanes6,6,final,113.8,0.0,5645.9,10.2,0,,49268,7963.3,686103f,"timing of the tfe-lanes6 layout at 904.2 ps: every slack item passes, the period goal of 0.8138 ns fails by construction",speed-grade.rst
grade904-lanes8,8,final,116.5,0.0,5640.9,10.5,0,,51922,8371.0,686103f,"timing of the tfe-lanes8 layout at 904.2 ps: every slack item passes, the period goal of 0.8138 ns fails by construction",speed-grade.rst
release-2.1-lanes6,6,final,23.4,0.0,5645.9,10.2,0,0,49268,7963.3,682f548,"make signoff from a fresh clone: SIGNOFF PASS, record 16 of 16, own checks pass",release-2.1.rst
release-2.1-lanes8,8,final,26.1,0.0,5640.9,10.5,0,0,51922,8371.0,682f548,"make signoff LANES=8 from the same clone: SIGNOFF PASS, record 16 of 16, own checks pass",release-2.1.rst
release-2.1-lanes6-bars,6,final,23.4,0.0,5645.9,10.2,0,0,49268,7963.3,682f548,"signoff --release on the release build: SIGNOFF PASS",release-2.1.rst
release-2.1-lanes8-bars,8,final,26.1,0.0,5640.9,10.5,0,0,51922,8371.0,682f548,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS",release-2.1.rst
rebuild-2.1-lanes6,6,final,23.4,0.0,5645.9,10.2,0,0,49268,7963.3,ae1d1d7,"release 2.1 rebuilt from a clone (RTL and flow of 682f548): routed DEF feba8b1e equal to the record, make signoff PASS, record 16 of 16, own checks pass",power-recovery-2.2.rst
rebuild-2.1-lanes8,8,final,26.1,0.0,5640.9,10.5,0,0,51922,8371.0,ae1d1d7,"release 2.1 rebuilt: routed DEF 076f3bd9 equal to the record, make signoff LANES=8 PASS, record 16 of 16, own checks pass",power-recovery-2.2.rst
adders-kept-lanes6,6,cts,17.9,0.0,,,,,49842,8119.8,ae1d1d7,"prefix adders kept by a dont-touch on each adder instance in synthesis (not committed): NCO +160.1 ps, worst lane +73.6 ps at the tree stage, 1,145 cells more than release 2.1",power-recovery-2.2.rst
adders-kept-lanes8,8,cts,24.1,0.0,,,,,52471,8497.6,ae1d1d7,"prefix adders kept (not committed): NCO +127.7 ps, worst lane +34.5 ps, 1,259 cells more",power-recovery-2.2.rst
adders-operator-lanes6,6,cts,23.9,0.0,,,,,48035,8005.8,ae1d1d7,"release 2.0's adder expressions in release 2.1's RTL: NCO +49.0 ps, worst lane +30.4 ps, 662 cells fewer; taken",power-recovery-2.2.rst
adders-operator-lanes8,8,cts,24.0,0.0,,,,,50746,8400.0,ae1d1d7,"release 2.0's adder expressions: NCO +79.9 ps, worst lane +61.5 ps, 466 cells fewer; taken",power-recovery-2.2.rst
clock-lvt-lanes6,6,route,23.6,0.0,5664.5,5.3,0,,49110,,2504562,"LVT tree below the SLVT trunk on release 2.1's placement: insertion 282.5 ps, skew 57.8 ps, clock group 2.60 mW at the tree stage (2.87), 484 hold buffers (487); hold before the routed repair",power-recovery-2.2.rst
clock-lvt-lanes8,8,route,18.8,0.0,5614.0,5.6,0,,,,2504562,"LVT tree below the SLVT trunk: insertion 291.4 ps, skew 51.1 ps, clock group 2.70 mW (3.12), 863 hold buffers (715), global route setup 9.9 ps on upd_ready",power-recovery-2.2.rst
trial-lanes6,6,final,27.1,0.0,5621.3,9.3,0,,,,a3c86fb,"operator adders, LVT tree, leakage recovery, input margin on ingress and scan only; sign-off slack, electrical and power: own power 8.18 mW, leakage 0.30 mW",power-recovery-2.2.rst
trial-lanes8,8,final,20.8,0.0,5622.1,10.4,0,,,,a3c86fb,"as trial-lanes6: own power 8.84 mW, leakage 0.30 mW",power-recovery-2.2.rst
gated-lanes6,6,final,25.5,0.0,5620.2,8.9,0,,46717,,83524d6,"with the 21 bank clock gates; sign-off slack, electrical and power: own power 7.04 mW, leakage 0.29 mW; worst lane below release 2.1's (review Y1)",power-recovery-2.2.rst
gated-lanes8,8,final,24.1,0.0,5618.2,10.0,0,,49900,,83524d6,"with the bank gates: own power 7.73 mW, leakage 0.33 mW",power-recovery-2.2.rst
record-try-lanes6,6,final,,,,,0,,,,7593c0f,"make signoff with --record: SIGNOFF PASS 28, own check unit-area failed on the new top gate (fixed in bceb55d); superseded",power-recovery-2.2.rst
tfe-lanes6,6,final,25.5,0.0,5620.2,8.9,0,0,46717,7757.2,bceb55d,"make signoff with --record: SIGNOFF PASS 28, own checks pass; own power 7.04 mW, leakage 0.29 mW, loops NCO +85.9 and worst lane +84.3 ps",power-recovery-2.2.rst
tfe-lanes8,8,final,24.1,0.0,5618.2,10.0,0,0,49900,8188.0,bceb55d,"make signoff LANES=8 with --record: SIGNOFF PASS 28, own checks pass, abstracts equal; own power 7.73 mW, leakage 0.33 mW, loops +84.6 and +86.2 ps",power-recovery-2.2.rst
grade904-lanes6,6,final,115.9,0.0,,8.9,0,,46717,7757.2,bceb55d,"timing of the tfe-lanes6 layout at 904.2 ps: every slack item passes, the period goal of 0.8138 ns fails by construction",power-recovery-2.2.rst
grade904-lanes8,8,final,114.5,0.0,,10.0,0,,49900,8188.0,bceb55d,"timing of the tfe-lanes8 layout at 904.2 ps: every slack item passes, the period goal of 0.8138 ns fails by construction",power-recovery-2.2.rst
release-2.2-lanes6,6,final,25.5,0.0,5620.2,8.9,0,0,46717,7757.2,f31a181,"make signoff from a fresh clone: SIGNOFF PASS, record 16 of 16, own checks pass",release-2.2.rst
release-2.2-lanes8,8,final,24.1,0.0,5618.2,10.0,0,0,49900,8188.0,f31a181,"make signoff LANES=8 from the same clone: SIGNOFF PASS, record 16 of 16, own checks pass",release-2.2.rst
release-2.2-lanes6-bars,6,final,25.5,0.0,5620.2,8.9,0,0,46717,7757.2,f31a181,"signoff --release on the release build: SIGNOFF PASS",release-2.2.rst
release-2.2-lanes8-bars,8,final,24.1,0.0,5618.2,10.0,0,0,49900,8188.0,f31a181,"signoff -D lanes=8 --release on the release build: SIGNOFF PASS",release-2.2.rst
scan-trial-lanes6,6,final,21.6,0.0,4503.9,9.3,0,,47173,,08384e2,"release 2.2's RTL with the shift mode timing scan_en: sign-off timing items pass, scan_en +4,503.9 ps setup at SS and +67.5 ps hold at FF, 3,647 flow-added cells",port-mends-2.3.rst
tfe-lanes6,6,final,20.3,0.0,4611.7,10.7,0,0,47404,7825.5,7e0e195,"release 2.3, make signoff SIGNOFF_ARGS=--record from a fresh clone: SIGNOFF PASS, recorded, own checks pass",port-mends-2.3.rst
tfe-lanes8,8,final,20.7,0.0,4843.4,9.2,0,0,50161,8235.3,7e0e195,"release 2.3, make signoff LANES=8 SIGNOFF_ARGS=--record from the same clone: SIGNOFF PASS, recorded, own checks pass (abstracts equal to LANES 6's)",port-mends-2.3.rst
grade904-lanes6,6,final,110.7,0.0,4611.7,10.7,0,,47404,7825.5,7e0e195,"timing of the tfe-lanes6 layout at 904.2 ps: every slack item passes, the period target of 0.8138 ns fails by construction",port-mends-2.3.rst
grade904-lanes8,8,final,111.1,0.0,4843.4,9.2,0,,50161,8235.3,7e0e195,"timing of the tfe-lanes8 layout at 904.2 ps: every slack item passes, the period target of 0.8138 ns fails by construction",port-mends-2.3.rst
release-2.3-lanes6-bars,6,final,20.3,0.0,4611.7,10.7,0,0,47404,7825.5,7e0e195,"signoff --release on the record build: SIGNOFF PASS, record 16 of 16",release-2.3.rst
release-2.3-lanes8-bars,8,final,20.7,0.0,4843.4,9.2,0,0,50161,8235.3,7e0e195,"signoff -D lanes=8 --release on the record build: SIGNOFF PASS, record 16 of 16",release-2.3.rst
