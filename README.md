# Sundance-TFE

Sundance-TFE is the uplink timing and frequency offset tracker of a satellite
gNB baseband SoC. One instance serves one beam: it captures the DMRS and PRACH
symbols of up to 64 users from the channelizer's 15.36 Msps stream, correlates
each user's DMRS against its replica at a grid of quarter-sample delays, and
closes a second-order timing loop and a second-order frequency loop per user.
Updates go to the uplink demodulator and records to the L1 controller. It is a
flat ASAP7 block clocked by `clk_core` at 1105.92 MHz (904.2 ps), with seven
SRAM macros and six correlator lanes (`LANES` = 6).

![Placed block, LANES 6: SRAM band along the north edge, logic below](doc/placement.png)

The design is **not signed off**. The table gives each target of the
specification against the latest measured figure and the commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func (period 904.2 ps, 27 ps uncertainty, 5% OCV) | WNS >= 0 | +19.9 ps after placement, ideal clocks | run lanes-trial, 5a93547 |
| Setup at SS, shift (10 ns) | WNS >= 0 | +5,666 ps after placement | run lanes-trial, 5a93547 |
| Hold at FF | WNS >= 0 | not measured yet (no clock tree) | |
| One user's DMRS job (`bench_user_cycles`) | 560 cycles | 519 | testbench run test=workload, 5a93547 |
| 64 users in one symbol (`bench_symbol_cycles`) | 39,456 cycles | 33,540 | testbench run test=workload, 5a93547 |
| Placed cells | about 50,000 | 57,028 (LANES 6, the nearest of 6, 7 and 8) | run lanes-trial, 5a93547 |
| Utilization at the start | 53% | 53.0% at floorplan, 56.1% placed | run lanes-trial, 5a93547 |
| Outline | about 1.5:1, long side east-west | 225.3 x 149.0 um core (1.51:1) | run lanes-trial, 5a93547 |
| SLVT share | at most 25% of cells | 4.3% placed | run lanes-trial, 5a93547 |
| Insertion delay, skew | 350 ps, 80 ps | not measured yet (no clock tree) | |
| Static IR drop | 2% per rail | not measured yet | |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off mutants, 13add7d (runs/mutants.rst) |
| Coverage | 90% of lines and branches | passes | sign-off coverage, d17d003 |
| Testbench on the synthesized netlist, three random starts and all ones | every run passes | 12 of 12 runs pass (final netlist not yet built) | sign-off gatesim, 5a93547 |

Open items stand in `signoff/pending` and `tb/pending` with their figures.

## Documents

- `doc/spec.rst`: the specification, with the schedule, arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, packets, replies, records, updates, reset and the outcome of requests that meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model tests, the sign-off command on the RTL and testbench
(lock, design, bench, coverage and mutants), the flow through global
placement with its checks, the layout check and its failing copies, the
equivalence check of the placed netlist against the RTL, and the early
sign-off on the placed layout. `make place` builds the layout through
detailed placement, and `make -f tb/Makefile verilator` runs the testbench
alone. `make -C model cases` regenerates the test cases in `tests/cases/`
from the C model.

The project needs the `signoff` command (the project's sign-off), a
synthesis tool, a placer and router, a simulator and an equivalence checker,
Verilator, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), KLayout, gcc, make and Python 3. `tools/README.rst` names the
tools, their versions and which of them runs each step.

The block is flat, so flat timing across a hierarchy does not apply to it.
