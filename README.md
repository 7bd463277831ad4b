# Sundance-TFE

Sundance-TFE is the uplink timing and frequency offset tracker of a satellite
gNB baseband SoC. One instance serves one beam: it captures the DMRS and PRACH
symbols of up to 64 users from the channelizer's 15.36 Msps stream, correlates
each user's DMRS against its replica at a grid of quarter-sample delays, and
closes a second-order timing loop and a second-order frequency loop per user.
Updates go to the uplink demodulator and records to the L1 controller. It is a
flat ASAP7 block clocked by `clk_core` at 1105.92 MHz (904.2 ps), with seven
SRAM macros and six correlator lanes (`LANES` = 6).

![Routed block, LANES 6: SRAM band along the north edge, logic below](doc/layout.png)

Release 1.0 is commit 0d8fd8f. A fresh clone of it builds the
block from RTL to GDS with `make signoff` and passes the whole sign-off
(SIGNOFF PASS, 29 checks) and the project's own checks, with every figure
equal to those below, and the sign-off's release bars pass on the same build
(run record `runs/release-1.0.rst`).

The routed block passes the sign-off command (SIGNOFF PASS, run signoff-l6-6
on commit 1c15bb5, recorded in `runs/signoff.csv`), and the project's own
checks pass. The RTL is frozen (run record `runs/rtl-freeze.rst`). One change
came after the freeze, so that `m_axis_tlast` and `m_axis_tuser` are known
after reset (`runs/egress-reset-rebuild.rst`). The
table gives each target of the specification against the measured figure and
the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS (904.2 ps, 27 ps uncertainty, 5% OCV) | WNS >= 0 | +43.2 ps (TT +196.9, FF +247.2) | signoff-l6-6 |
| Setup, shift, SS (10 ns) | WNS >= 0 | +5,627.3 ps | signoff-l6-6 |
| Hold, FF (8 ps uncertainty) | WNS >= 0 | +4.0 ps, `scan_in[7]` into its chain's first flop (SS +25.3, TT +16.0) | signoff-l6-6, `runs/closure-paths.rst` |
| NCO phase accumulate in one cycle, no exception | met | +75.9 ps setup at SS, +44.3 ps hold at FF | `make closure-paths` on signoff-l6-6's layout |
| Each lane's accumulate with reload in one cycle, no exception | met | worst lane +81.9 ps setup at SS, +26.9 ps hold at FF | `make closure-paths` on signoff-l6-6's layout |
| One user's DMRS job (`bench_user_cycles`) | 560 cycles | 519 | signoff-l6-6, test=workload |
| 64 users in one symbol (`bench_symbol_cycles`) | 39,456 cycles | 33,540 | signoff-l6-6, test=workload |
| Insertion delay, clock pin to every flop and SRAM | 350 ps | 233.7 ps at SS, 184.4 ps at TT, 158.5 ps at FF | `make clock-check` on signoff-l6-6's layout |
| Clock skew | 80 ps | 15.7 ps at SS, 15.7 ps at TT, 16.6 ps at FF | `make clock-check` on signoff-l6-6's layout |
| SLVT share | at most 25% of cells | 4.8% | `make slvt-check` on signoff-l6-6's layout |
| Static IR drop, SRAMs at 3 mW | 2% per rail | 1.36% (the sign-off adds the 3 mW to each SRAM's Liberty power) | signoff-l6-6 |
| Placed cells | about 50,000 | 56,630 placed, 59,523 routed (LANES 6, the nearest of 6, 7 and 8); breakdown by unit in the specification | signoff-l6-6, `make unit-area` |
| Utilization at the start | 53% | 53.0% at floorplan, 56.8% routed | lanes-trial, signoff-l6-6 |
| Outline | about 1.5:1, long side east-west | core 225.342 x 149.040 um (1.51:1), die 34,398 um2 (goal at most 34,400), fixed at RTL freeze | rtl-freeze, signoff-l6-6 |
| Pins | ingress west, egress east, scan south, clock at the southwest corner | as stated | `make layout-check` |
| Signal layers | M1 to M7, supply on M8 and M9 | as stated | signoff-l6-6 (routing) |
| Coverage | 90% of lines and branches | 99.3% and 96.1% | signoff-l6-6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff-l6-6 |
| Scan shift through all 16 chains | every chain intact, balanced within 10% | pass | `make scan-sim` |
| Four-state reset, no control output unknown | pass | pass, `m_axis_tlast` and `m_axis_tuser` judged too, also from three random starts | `make reset-sim`, `make reset-sim-random` |
| Timing models against the routed block | agree with flat timing | every port group within 0.5 ps at SS, TT and FF (tolerance 3 ps) | `make handoff-check` |

The placed cell count lies 13% above the plan's 50,000 (19% once routed) even
at six lanes, the smallest count accepted, and the synthesized netlist alone
holds 53,588 cells. Nothing was added or cut to reach a size. Figures that touch the SRAMs
rest on their typical-only views and are estimates, and the DRC deck reads a
sample of the die. The hold margin at FF is thin (+4.0 ps) and the clock slew
at TT reads 57.9 ps against its limit of 60 ps.

What stays open, none of it a failing check:

- The DRC deck reads a sample of the die, so markers outside its windows are
  not seen.
- The SRAMs have typical-only views, so every timing and power figure that
  touches them is an estimate, and they are black boxes in the GDS.
- The kit has one set of RC rules, so the three SPEF corners are one
  extraction, and it gives no metal thickness or electromigration rule, so
  the supply current is reported per um of width and not judged.
- The timing models cover the func mode only.
- Five mutants survive the testbench, listed with their reasons in
  `runs/mutants.rst`.
- Data symbols next to a DMRS move the frequency reading by up to 7 Hz in the
  model (specification, section Known properties).

No item is open in `signoff/pending` or `tb/pending`. `make handoff` writes
the views for cluster integration into `build/handoff/` (GDS, abstract LEF
with its supply pins, netlist, SPEF and a Liberty timing model per corner,
SDC per mode), and `make handoff-check` reads them back and compares each
model with flat timing of the routed block. The GDS holds the SRAMs as black
boxes of their LEF, and the three SPEF files are one extraction, since the
kit has one set of RC rules. `doc/integration.rst` gives what the cluster
needs, including the current in the supply grid (`make supply-current`).

## Documents

- `doc/spec.rst`: the specification, with the schedule, arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, packets, replies, records, updates, reset and the outcome of requests that meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: the hand-off views, pins, clock, reset, supply and scan at the block boundary.
- `runs/`: the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`), a record of each run that decided something, and the release record (`runs/release-1.0.rst`).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model tests, the sign-off command on the RTL and testbench
(lock, design, bench, coverage and mutants), the flow through global
placement with its checks, the layout check and its failing copies, the
equivalence check of the placed netlist against the RTL, and the early
sign-off on the placed layout. `make signoff` builds the block from a clean
checkout to GDS and runs the whole sign-off and the project's own checks
(clock insertion and skew, scan shift, four-state reset from unknown and
from random states, SLVT share). `make place` builds the layout through
detailed placement, and `make -f tb/Makefile verilator` runs the testbench
alone. `make -C model cases` regenerates the test cases in `tests/cases/`
from the C model. On the routed block, `make closure-paths` reports the
worst paths and the one-cycle loops by mode and corner, `make unit-area`
counts cells and area by unit, `make supply-current` gives the current in
the supply grid from the last sign-off run, and `make handoff-check` reads
the hand-off views back. Each of these checks has a `-fails` target that
shows it failing on broken inputs.

The project needs the `signoff` command (the project's sign-off), a
synthesis tool, a placer and router, a simulator and an equivalence checker,
Verilator, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), KLayout, gcc, make and Python 3. `tools/README.rst` names the
tools, their versions and which of them runs each step.

The block is flat, so flat timing across a hierarchy does not apply to it.
