# Sundance-TFE

Sundance-TFE is the uplink timing and frequency offset tracker of a satellite
gNB baseband SoC. One instance serves one beam: it captures the DMRS and PRACH
symbols of up to 64 users from the channelizer's 15.36 Msps stream, correlates
each user's DMRS against its replica at a grid of quarter-sample delays, and
closes a second-order timing loop and a second-order frequency loop per user.
Updates go to the uplink demodulator and records to the L1 controller. It is a
flat ASAP7 block clocked by `clk_core` at 1,228.8 MHz (813.8 ps), with seven
SRAM macros. It is built with six correlator lanes (`LANES` = 6, the
default) or eight (the derivative, `make ... LANES=8`), in the same outline
and with the same pins, so that either drops into the same instance slot. A
read of target 8 returns a build identification word (lane count,
base-layer and metal revision).

Release 2.3 mends four rules that release 2.2 broke at its ports and times
the scan enable in the shift mode (`runs/port-mends-2.3.rst`, specification,
section Release 2.3). A prefetch now takes the user's active flag with its
state word, a PRACH request whose last beat follows the last sample of the
capture that takes the pending one is accepted, the longest-DMRS-job counter
keeps a timer per capture buffer, and `s_axis_tready` falls one edge before
the units take a reset. The shift mode leaves `scan_en` free, so its paths
to every scan enable and clock gate test enable are timed, repaired and
carried in the shift models. Release 2.3 keeps release 2.2's clock, outline,
pins and abstract, so it drops into the same instance slot. Release 2.2 was
the power and leakage recovery of release 2.1 at the same clock
(`runs/power-recovery-2.2.rst`): 21 more register-bank clock gates, an LVT
clock tree below an SLVT trunk, the adders as operators and a leakage
recovery stage after routing. Release 2.1 was the 1,228.8 MHz grade of release 2.0 (`runs/speed-grade.rst`), and
release 2.0, the 1105.92 MHz grade, was a full build with a smaller outline
than release 1.x (`runs/area-recovery.rst`). A 2.x block does not drop into
the instance slot of releases 1.0 to 1.3, nor the reverse.

![Placed block, LANES 6 (run tfe-lanes6, stage place): standard cells coloured by unit, SRAM macros along the north edge, clock gates and spare cells marked](doc/floorplan-lanes6.png)

The picture shows the placed LANES 6 block of run tfe-lanes6 at the place
stage, before the clock tree, with every standard cell coloured by its unit
and no wires (`make floorplan-picture`). The derivative's placement is in
[doc/floorplan-lanes8.png](doc/floorplan-lanes8.png) (`make floorplan-picture LANES=8`).
The routed blocks are in [doc/layout.png](doc/layout.png) (LANES 6) and
[doc/layout-lanes8.png](doc/layout-lanes8.png) (LANES 8), made by
`make layout-picture` at each lane count.

## Releases

| Release | Commit | Lane counts | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 0d8fd8f | 6 | SIGNOFF PASS, own checks pass, release bars pass | `runs/release-1.0.rst` |
| 1.1 | 38e459b | 6 and 8 | SIGNOFF PASS at both lane counts, own checks pass, release bars pass | `runs/release-1.1.rst` |
| 1.2 | dadd0c6 | 6 and 8 | SIGNOFF PASS at both lane counts, own checks pass, release bars pass | `runs/release-1.2.rst` |
| 1.2, first build | 787684d | 6 and 8 | SIGNOFF PASS at both lane counts, own checks pass, release bars pass; hold repaired to 5 ps, superseded before hand-off | `runs/release-1.2.rst` |
| 1.3 | 546900d | 6 and 8 | SIGNOFF PASS at both lane counts, own checks pass, release bars pass; metal-only change of release 1.2 | `runs/release-1.3.rst` |
| 2.0 | 6c02cb1 | 6 and 8 | SIGNOFF PASS at both lane counts, own checks pass, release bars pass; full build in a new, smaller outline that does not fit a 1.x instance slot | `runs/release-2.0.rst` |
| 2.1 | 682f548 | 6 and 8 | SIGNOFF PASS at both lane counts at 813.8 ps, own checks pass, release bars pass; the 1,228.8 MHz grade of release 2.0, in release 2.0's instance slot | `runs/release-2.1.rst` |
| 2.2 | f31a181 | 6 and 8 | SIGNOFF PASS at both lane counts at 813.8 ps, own checks pass, release bars pass; power and leakage recovery of release 2.1, in release 2.1's instance slot | `runs/release-2.2.rst` |
| 2.3 | 7e0e195 | 6 and 8 | SIGNOFF PASS at both lane counts at 813.8 ps, own checks pass, release bars pass; port mends of release 2.2 and `scan_en` timed in the shift mode, in release 2.1's instance slot | `runs/release-2.3.rst` |

Each release is named by its commit, and a fresh clone of that commit
rebuilds its figures with `make signoff` (and, from 1.1 on, `make signoff LANES=8`).
The locked testbench holds the bench without its README, so every
release commit passes the sign-off's lock check (`signoff lock` on fresh
clones of 0d8fd8f, 38e459b, bb13e7a and dadd0c6, and the release runs of 546900d, 6c02cb1, 682f548 and f31a181, and the record runs of release 2.3).
Release 2.2 stays buildable at its commit: a fresh clone of f31a181 rebuilds
it with its own `make signoff` and `make signoff LANES=8`, and its figures
stand in `runs/signoff.csv` under `tfe-lanes6-release-2.2` and
`tfe-lanes8-release-2.2`.
Release 2.1 stays buildable at its commit: a fresh clone of 682f548
rebuilds it with its own `make signoff` and `make signoff LANES=8` (its
fresh-clone runs gave routed DEFs equal to its record runs'), and its
figures stand in `runs/signoff.csv` under `tfe-lanes6-release-2.1` and
`tfe-lanes8-release-2.1`. A release 2.2 block drops into a release 2.0 or
2.1 instance slot.
Release 2.0 stays buildable at its commit as the 1105.92 MHz grade: a
fresh clone of 6c02cb1 rebuilds it, RTL, 904.2 ps constraints and all, with
its own `make signoff` and `make signoff LANES=8`, and its figures stand in
`runs/signoff.csv` under `tfe-lanes6-release-2.0` and
`tfe-lanes8-release-2.0`. The head builds release 2.3. Release 1.3 and the earlier
releases stay buildable at their commits: a fresh clone of 546900d rebuilds
release 1.3, base build, patch and all, with its own `make signoff`. A
release 2.0 block needs the new instance slot, so it does not replace a 1.x
block in place. Release 1.2's first build, 787684d, kept 6 ps less hold and
was superseded before hand-off. Release 1.3's figures stand in
`runs/signoff.csv` under `tfe-lanes6-release-1.3` and
`tfe-lanes8-release-1.3`, release 1.1's under
`tfe-lanes6-release-1.1` and `tfe-lanes8-release-1.1`, release 1.2's under
`tfe-lanes6-release-1.2` and `tfe-lanes8-release-1.2`, and release 1.0's
under `tfe`. Release 1.2 differs from 1.1 in its register-bank clock gates,
the SRAM clock placement, the scan chain order, the repair margins and the
spare cells, so its figures differ from both earlier releases.

## Targets

Both lane counts of release 2.3 pass the sign-off command at 813.8 ps
(SIGNOFF PASS, runs tfe-lanes6 and tfe-lanes8 built at 7e0e195, recorded
in `runs/signoff.csv`) and the project's own checks. The table gives each
target of the specification against the measured figure of each build and
the run or check that gave it. Release 2.2's, 2.1's and 2.0's figures,
where an aim is set against them, are those of their record runs.

| Target | Limit | LANES 6 | LANES 8 | Run |
|---|---|---|---|---|
| Setup, func, SS (813.8 ps, 27 ps uncertainty, 5% OCV) | WNS >= 0, and +10 ps kept since release 2.2 | +20.3 ps (TT +126.1, FF +177.1) | +20.7 ps (TT +124.6, FF +172.8) | tfe-lanes6, tfe-lanes8 |
| Setup, shift, SS (10 ns), `scan_en` timed | WNS >= 0 | +4,611.7 ps (TT +5,051.8, FF +5,297.1) | +4,843.4 ps (TT +5,209.1, FF +5,415.1) | tfe-lanes6, tfe-lanes8 |
| Hold, FF (8 ps uncertainty), both modes | WNS >= 0, and 6 ps kept for flat timing at the top | +10.7 ps (SS +30.1, TT +18.2) | +9.2 ps (SS +27.0, TT +17.2) | tfe-lanes6, tfe-lanes8 |
| `scan_en` to the scan enables and gate test enables, shift | WNS >= 0 | setup +4,611.7 ps at SS, hold +32.3 ps at FF | setup +4,843.4 ps at SS, hold +50.5 ps at FF | `make closure-paths` |
| The same layouts timed at 904.2 ps (1105.92 MHz) | WNS >= 0 | setup +110.7 ps at SS (TT +216.5, FF +267.5), hold +10.7 ps at FF | setup +111.1 ps at SS (TT +215.0, FF +263.2), hold +9.2 ps at FF | grade904-lanes6, grade904-lanes8 (timing only; the period target of 813.8 ps fails by construction) |
| Build identification, read target 8 | status 0 and the word | 64'h0000_0000_1000_2306 | 64'h0000_0000_1000_2308 | tfe-lanes6, tfe-lanes8, test=config_traffic |
| Port rules of release 2.3 (prefetch against a user write, PRACH request after a capture, longest DMRS job, ingress at reset) | each directed test passes | pass | pass | `make directed-bench` |
| NCO phase accumulate in one cycle, no exception | met, at least release 2.1's +45.6 / +46.6 ps | +84.3 ps setup at SS, +38.4 ps hold at FF | +84.3 ps setup at SS, +32.3 ps hold at FF | `make closure-paths` |
| Each lane's accumulate with reload in one cycle, no exception | met, at least release 2.1's +57.8 / +74.2 ps | worst lane +86.1 ps setup at SS, +29.9 ps hold at FF | worst lane +85.7 ps setup at SS, +38.3 ps hold at FF | `make closure-paths` |
| Adders equal to release 2.0's arithmetic | proved | pass | pass | `make adder-proof` |
| Sample broadcast and replica bank mux (known risks) | met | +193.4 ps setup at SS, +23.0 ps hold at FF, worst hops | +265.9 ps setup at SS, +15.8 ps hold at FF, worst hops | `make closure-paths` |
| Clock gate enables (107 gates) | met | +31.2 ps setup at SS (the longest-job counter's gate, from the stream start pointer), +51.9 ps hold at FF | +27.8 ps setup at SS, +63.5 ps hold at FF | `make closure-paths` |
| Port registers about the mean clock arrival | within 5% of the period (40.7 ps) | 14.1 ps | 14.4 ps | tfe-lanes6, tfe-lanes8 |
| One user's DMRS job (`bench_user_cycles`) | 560 cycles | 519 | 519 | tfe-lanes6, tfe-lanes8, test=workload |
| 64 users in one symbol (`bench_symbol_cycles`) | 39,456 cycles, for a capture with no PRACH job ahead of it | 33,540 | 33,582 | tfe-lanes6, tfe-lanes8, test=workload |
| Insertion delay, clock pin to every flop and SRAM | 350 ps | 267.8 ps at SS, 203.9 at TT, 171.4 at FF | 282.4 ps at SS, 214.7 at TT, 178.4 at FF | `make clock-check` |
| Clock skew | 80 ps | 40.9 ps at SS, 30.8 at TT, 28.1 at FF | 43.8 ps at SS, 32.2 at TT, 27.3 at FF | `make clock-check` |
| Clock slew at the registers (sign-off limit at TT) | 60 ps | 38.2 ps | 39.5 ps | tfe-lanes6, tfe-lanes8 |
| SLVT share | at most 25% of cells | 3.4% | 2.7% | `make slvt-check` |
| Static IR drop, SRAMs at 3 mW | 2% per rail | 1.28% | 1.40% | tfe-lanes6, tfe-lanes8 |
| Own power (clock tree, registers, logic; workload, SS) | at most 8.0 and 8.7 mW (release 2.2: 7.04, 7.73) | 7.25 mW | 7.75 mW | `make power-groups` |
| Own dynamic power (own power less leakage) | no more energy per cycle than release 2.0 (7.96, 8.66 mW) | 6.94 mW | 7.43 mW | `make power-groups` |
| Own leakage by threshold flavour | at most release 2.0's 0.58 and 0.56 mW | 0.31 mW: SLVT 0.129, LVT 0.120, RVT 0.065 | 0.32 mW: SLVT 0.127, LVT 0.125, RVT 0.069 | `make power-groups` |
| Power, all (workload, SS) | no limit | 52.29 mW, 28.25 mW with each SRAM at 3 mW | 52.79 mW, 28.75 mW with each SRAM at 3 mW | `make power-groups` |
| Repair, rebuilt and hold cells added by the layout flow | no more than release 2.0 (2,662, 3,012), or given by class | 3,611 (repair 1,634, rebuilt 1,260, hold 710, slew 7) | 3,796 (repair 1,631, rebuilt 963, hold 1,182, slew 20) | `make unit-area`, `runs/port-mends-2.3.rst` |
| Placed cells | about 50,000 | 45,892 placed (544 spares), 47,404 routed | 48,282 placed (544 spares), 50,161 routed | tfe-lanes6, tfe-lanes8, `make unit-area` |
| Utilization at the start | 53% +/- 1 | 52.28% at floorplan, 56.4% routed | 53.30% at floorplan, 57.7% routed | `make layout-check`, tfe-lanes6, tfe-lanes8 |
| Outline | about 1.5:1, long side east-west | release 2.0's to 2.2's: core 216.432 x 146.880 um (1.47:1), die 32,579 um2 (locked bar at most 34,400) | the same | tfe-lanes6, tfe-lanes8 |
| Pins | ingress west, egress east, scan south, clock at the southwest corner; release 2.0's positions | as stated | the same pins, abstracts equal | `make layout-check`, `make abstract-check` |
| Signal layers | M1 to M7, supply on M8 and M9 | as stated | as stated | tfe-lanes6, tfe-lanes8 (routing) |
| Coverage | 90% of lines and branches | 99.3% and 96.6% | 99.3% and 96.6% | tfe-lanes6, tfe-lanes8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 14 of 20 | tfe-lanes6, tfe-lanes8 |
| Scan shift through all 16 chains | every chain intact, balanced within 10% | pass, chains of 731 to 732 | pass, chains of 756 to 757 | `make scan-sim` |
| Four-state reset, no control output unknown | pass | pass, also from three random starts | pass, also from three random starts | `make reset-sim`, `make reset-sim-random` |
| Timing models against the routed block, func and shift | agree with flat timing | every port within 0.5 ps, `scan_en` in shift included | every port within 0.6 ps | `make handoff-check` |

The placed cell count is near the plan's 50,000 at both lane counts. Nothing
was added or cut to reach a size. Figures that touch the SRAMs rest on their
typical-only views and are estimates, and the DRC deck reads a sample of
the die. The testbench is the locked one, which sends a sample every 72
cycles, so throughput and power are measured with less time per sample than
the 80 cycles that the grade has, and release 2.0's and 2.1's power figures
were measured the same way.

What stays open:

- The layout flow adds 3,611 and 3,796 repair, rebuilt and hold cells
  against release 2.0's 2,662 and 3,012 (release 2.2: 2,795 and 3,574).
  With `scan_en` timed in the shift mode the timing-driven placement sees
  its net, the placement differs from release 2.2's from global placement
  on, and the rebuilt gates rose to 1,260 and 963. No
  `scan_en` pin came near its hold margin, and a LANES 6 layout of
  release 2.2's RTL with the new constraints alone added 3,647, so the rise
  follows the constraints, not the mends (`runs/port-mends-2.3.rst`).
- The 904.2 ps timing runs end SIGNOFF FAIL on the period goal alone, as
  they must; every slack item passes.
- Hold at FF keeps 6 ps beyond the constraints for flat timing at the top
  (+10.7 and +9.2 ps); the 6 ps rest on the general figure of 4 to 6 ps,
  not on a top built with this block.
- A capture at the func clock right after a change of `scan_en` (launch on
  shift) is not timed by any mode: `scan_en` reaches its last pin about
  1.3 ns after the port at SS, so it needs the shift clock on both edges
  (integration notes, section Scan).
- The DRC deck reads a sample of the die, so markers outside its windows are
  not seen.
- The SRAMs have typical-only views, so every timing and power figure that
  touches them is an estimate, and they are black boxes in the GDS.
- The kit has one set of RC rules, so the three SPEF corners are one
  extraction, and it gives no metal thickness or electromigration rule, so
  the supply current is reported per um of width and not judged.
- Some mutants survive the testbench at each lane count (seven at LANES 6,
  nine at LANES 8), listed with their reasons in `runs/mutants.rst`. None is
  new in release 2.3, and none lies in the lines that it changed.
- Data symbols next to a DMRS move the frequency reading by up to 7 Hz in the
  model (specification, section Known properties).
- Release 1.3's metal-only change routed every patched net again whole, so
  it touched 12 and 10 masks; cutting old wires in place was tried and set
  aside (`runs/metal-eco.rst`). A change on release 2.x that only sets the
  metal revision moves one tie pin per bit.

`make handoff` writes the views for cluster integration into
`build/handoff/lanes6/` (`LANES=8`: `build/handoff/lanes8/`): GDS, abstract
LEF with its supply pins, netlist, SPEF, a Liberty timing model per mode
and corner, and SDC per mode. `make handoff-check` reads them back and
compares each model with flat timing of the routed block. The GDS holds the
SRAMs as black boxes of their LEF. `doc/integration.rst` gives what the
cluster needs for both builds, including power by group and the current in
the supply grid.

## Documents

- `doc/spec.rst`: the specification, with the schedule, arithmetic, floorplan, clocking and the eight-lane derivative.
- `doc/interface.rst`: ports, packets, replies, records, updates, reset and the outcome of requests that meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: the hand-off views, pins, clock, reset, supply, power and scan at the block boundary, for both lane counts.
- `runs/`: the table of runs (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`), a record of each run that decided something, among them the power analysis before the clock gates (`runs/power-analysis.rst`), the repair margins (`runs/repair-margins.rst`), the power and area recovery of release 1.2 (`runs/power-recovery.rst`), the metal-only change of release 1.3 (`runs/metal-eco.rst`), the area recovery of release 2.0 (`runs/area-recovery.rst`), the 1,228.8 MHz grade of release 2.1 (`runs/speed-grade.rst`) the power and leakage recovery of release 2.2 (`runs/power-recovery-2.2.rst`) and the port mends and scan enable timing of release 2.3 (`runs/port-mends-2.3.rst`), and the release records (`runs/release-1.0.rst` to `runs/release-2.3.rst`).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model tests, the proofs of the NCO's and lanes' adders against
release 2.0's arithmetic and their failing copies (`make adder-proof`,
`make adder-proof-fails`), the sign-off command on the RTL and testbench
(lock, design, bench, coverage and mutants), the directed tests at both
lane counts (`make directed-bench`), the flow through global
placement with its checks, the layout check and its failing copies, the
equivalence check of the placed netlist with the RTL and the early sign-off
on the placed layout, and then for the derivative the lock, design and
bench checks, the flow through global placement with its checks, the
equivalence check and the early sign-off. `make signoff` builds the block
from a clean checkout to GDS and runs the whole sign-off and the project's
own checks: clock insertion and skew, scan shift, four-state reset from
unknown and from random states, SLVT share, the layout checks, closure
paths, area by unit, supply current, power by group and the hand-off views
with their read-back. `make signoff LANES=8` does the same for the
derivative and also compares its abstract with LANES 6's
(`make abstract-check`). The layout flow ends with a leakage recovery stage (`make recover`,
`flow/recover.tcl`) between the routed repair and the final database.
`make place` builds the layout through detailed
placement, `make directed-bench` runs the testbench's four directed tests
of single rules at both lane counts, and `make bench` runs the testbench alone in Verilator (the
testbench's own makefile names only the kit's sequential cell models, and
the metal revision gates are kit AND cells, so `make bench` adds the
combinational ones).
`make -C model cases` regenerates the test cases in `tests/cases/` (and
`tests/cases/lanes8/` with `LANES=8`) from the C model. On the routed block,
`make closure-paths` reports the worst paths, the one-cycle loops and the
hops of the sample broadcast and replica mux by mode and corner,
`make unit-area` counts cells and area by unit, `make spare-cells` lists the
spare cells and the metal revision gates, `make supply-current` and
`make power-groups` read the last sign-off run, `make stage-power` reads the
power of a layout stage on a sign-off run's activity, `make clock-slews` lists the
clock pins by slew, and `make handoff-check` reads the hand-off views back.
Each check has a `-fails` target that shows it failing on broken inputs.

Release 1.3's metal-only change of release 1.2 left tools for the next such
change. The routing of the patched nets alone with every other wire held
(`flow/reroute.tcl`, `flow/splice.py`, `make metal-reroute`) and the mask
comparison (`make mask-diff MASK_BASE=...`) stay at the head, for a change
on release 2.0's or 2.1's layout. The base build with its sha256 check and the patch
script describe release 1.2's layout and 1.3's change, so they stand only
at release 1.3's commit, 546900d, where `make signoff` and
`make signoff LANES=8` rebuild release 1.3 with them. A metal-only change on
release 2.0 or 2.1 sets the metal revision by moving the tie pins of the
metal revision gates (specification, section Metal revision).

The project needs the `signoff` command (the project's sign-off), a
synthesis tool, a placer and router, a simulator and an equivalence checker,
Verilator, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), KLayout, gcc, make and Python 3. `tools/README.rst` names the
tools, their versions and which of them runs each step.

The block is flat, so flat timing across a hierarchy does not apply to it.
