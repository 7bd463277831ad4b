Speed grade: release 2.1 at 1,228.8 MHz
=======================================

Release 2.1 runs ``clk_core`` at 813.8 ps (1,228.8 MHz, 80 times the sample
rate) where release 2.0 ran at 904.2 ps, with every other target of the
specification as written. The port budgets, uncertainties and OCV stay in
ps, so the register paths lose 90.4 ps and the port paths lose the same
90.4 ps out of a much smaller budget. Release 2.0 stays buildable at its
commit (README, section Releases).

The figures of release 2.1 come from the runs tfe-lanes6 and tfe-lanes8
(``make signoff SIGNOFF_ARGS=--record`` and ``make signoff LANES=8
SIGNOFF_ARGS=--record``), those of release 2.0 from its record runs, kept
in ``runs/signoff.csv`` as ``tfe-lanes6-release-2.0`` and
``tfe-lanes8-release-2.0``.

Both lane counts pass the sign-off at 813.8 ps, and every own check passed
in both make runs::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEFs have sha256 feba8b1e (LANES 6) and 076f3bd9 (LANES 8). The
LANES 6 run was made at commit 58f656d and the LANES 8 run at 686103f,
which adds only the adder proofs.

Release 2.0's RTL at 813.8 ps (run speed-trial)
-----------------------------------------------

Before any change we synthesized and laid out release 2.0's RTL at 813.8 ps
at both lane counts, with the scan flops, clock gates, OCV and uncertainty
of the sign-off, and read the routed blocks with the sign-off's timing and
``make closure-paths``. Synthesis met its estimate at both lane counts, and
the placed blocks had +4.5 and -0.1 ps at SS (LANES 6 and 8), inside the 5%
of the period that we take as the gate for detailed routing. Routed, the
sign-off read +2.9 and +29.4 ps of setup at SS and +9.8 and +8.1 ps of hold
at FF. The worst path at LANES 6 was ``upd_ready`` into the update FIFO's
read side and ``upd_valid``. The layouts started at 52.76% and 53.75% of
release 2.0's core, so the grade could keep release 2.0's outline.

The table gives the worst setup slack of each class at SS in ps, from
``make closure-paths`` on release 2.0's record runs and on the trial.

=================================  ===============  ===============
Class, LANES 6 / LANES 8           2.0 at 904.2     2.0 at 813.8
=================================  ===============  ===============
NCO phase loop                     117.9 / 103.7    108.8 / 107.4
lane accumulate, worst lane        78.4 / 53.8      85.5 / 79.7
lane reload, worst lane            333.9 / 294.7    180.4 / 196.3
lane multiply                      49.7 / 32.6      27.0 / 37.1
interpolator products              39.9 / 39.4      24.5 / 31.4
derotator products                 46.9 / 43.8      25.3 / 44.6
discriminator and loop filter      44.8 / 35.4      22.8 / 29.4
sample broadcast, worst hop        394.8 / 377.2    309.7 / 298.0
replica bank mux, worst hop        340.9 / 278.5    267.7 / 261.7
SRAM read                          297.9 / 343.1    248.2 / 251.0
``upd_ready`` to ``upd_valid``     over 104 / 82    2.9 / over 40
``upd_ready`` to the port gate     91.1 / 142.9     31.5 / 40.9
bank gate enables, worst           49.7 / 42.7      49.7 / 49.6
=================================  ===============  ===============

The loops gained rather than lost, because synthesis and repair spent more
LVT and SLVT cells on them at the tighter clock (SLVT 8.4% of the routed
cells at both lane counts, against 8.3% and 6.9% in release 2.0). Every
register class kept 22 ps or more. The port paths, whose outside part does
not shrink, came nearest to zero. The trial's databases were not kept, so
the figures above stand only in this record and in the specification.

The plan
--------

The plan is in the specification, section Release 2.1, with the period
budget of each class. In short:

* the NCO's 32-bit phase add becomes a Sklansky prefix adder (``tfe_adder``),
* each lane's 30-bit accumulate is split at the product's 19 bits
  (``tfe_accumulate``): the low part in a prefix adder, the high part taken
  as it is, incremented or decremented, with its saturation decided from the
  sum register while the low part adds,
* each egress FIFO keeps its emptiness in a register (``upd_nonempty``,
  ``res_nonempty``), so ``upd_ready`` and ``m_axis_tready`` meet one flag
  on their way to the read pointer, the valid flop and the port register's
  load and gate,
* no other RTL change, no pipeline stage and no change of latency, so the C
  model and the cases change only in the identification word,
* the threshold mix left to synthesis and repair, SLVT priced by its leakage
  and planned at about 9%, under the specification's 25%.

A registered ready at the ports was weighed and not taken, because with the
flag in a register the ready paths fit inside their budgets (section Port
paths below) and the ports keep their valid/ready rule unchanged.

The review
----------

A fresh reviewer read the plan, the RTL and flow changes and the first
layouts of the new RTL against the requirements and release 2.0's findings.
Its fourteen findings are X1 to X14 in the design review record. The ones
that touch the results are these:

* X1: synthesis did not keep the prefix structure of either adder. The
  NCO's worst loop path runs through six full adders in a row. The loops
  lost slack against the trial instead of gaining it (section The loops).
* X2, X3: the ICG's setup at SS is 86 to 90 ps, not 60 to 70 ps, and the
  port arithmetic left out the capture clock's offset. The budgets are
  recomputed in the specification (``upd_ready`` 271 ps, its gate 165 ps,
  the beat gate 260 ps).
* X6: the input hold margin of 10 ps applies to every input, so the ready
  ports carry hold buffers on their setup paths. It is kept in 2.1.
* X7: a new mutant survives in the saturation compare, because no lane sum
  can saturate. ``make adder-proof`` covers the branch.
* X9: the testbench sends a sample every 72 cycles, so throughput is
  measured with less time per sample than the grade has.

The others are documents (X4, X12, X13), figures that the plan did not give
(X5, X10, X11), the 904.2 ps runs' failing goal (X8) and the trial's lost
databases (X14).

RTL changes
-----------

Both adders give exactly the sums and saturation of release 2.0. A SAT
proof (the synthesis tool's miter of ``tfe_accumulate`` against the
saturating add as release 2.0 wrote it, and of ``tfe_adder`` against ``+``
at 19 and 32 bits) passed, and failed as it should on a copy whose upper
saturation was always taken. The sign-off's equivalence check then proves
each netlist against this RTL. The egress flags have assertions
(``upd_nonempty_exact``, ``res_nonempty_exact``) that the flag equals the
pointer compare in every cycle of the bench.

The identification word carries base-layer revision 8'h21 and metal
revision 0 (``64'h0000_0000_1000_2106`` and ``..._2108``), which changes the
model's identification test and the ``config_traffic`` cases of both lane
counts in that one reply.

The loops
---------

``make closure-paths`` on the record runs (setup at SS, hold at FF, ps):

==========================  ==============  ==============  ==============
Loop, LANES 6 / LANES 8     2.0 at 904.2    2.0 RTL, trial  2.1 at 813.8
==========================  ==============  ==============  ==============
NCO phase, setup            117.9 / 103.7   108.8 / 107.4   45.6 / 46.6
worst lane, setup           78.4 / 53.8     85.5 / 79.7     57.8 / 74.2
NCO clock cost              1.1 / 1.0                       1.5 / -0.4
lanes' mean clock cost      0.1 / 0.6                       0.8 / 1.7
NCO phase, hold             40.1 / 36.4                     40.7 / 26.3
worst lane, hold            30.9 / 29.7                     26.3 / 27.2
==========================  ==============  ==============  ==============

Both loops close in one cycle with no exception, and their own leaf buffers
keep the clock cost near 1 ps. The new adders did not buy slack. Synthesis
rebuilt the Sklansky tree from its gates, mostly as runs of full adder
cells, so the NCO path ``freq[0]`` to ``phase[31]`` at LANES 6 runs NOR2,
six ``FAx1``, INV, MAJ, OA21, OA331, MAJ, FA, INV, two MAJ, XNOR2 and two
AO32. The split accumulate helps most lanes (four of six above 97 ps at
LANES 6, seven of eight above 97 ps at LANES 8), but the worst lane's high
part still waits on the low carry through full adders.

To part the adders from the rest of the change, we laid out release 2.1's
RTL with release 2.0's two adders put back (run adders-operator, LANES 6,
sign-off timing and ``make closure-paths``): NCO +56.2 ps, worst lane
+67.0 ps, block +22.7 ps. The operator form gains about 10 ps on both loops
but nothing on the block, whose worst paths are the lane multipliers. A
third layout with the split accumulate kept and ``tfe_adder`` written as
``+`` reached the flow's final stage at +13.8 and +23.2 ps, but its
sign-off timing runs were killed for memory (four runs side by side), so it
was not read. Release 2.1 keeps the RTL as planned; the adder form is open
for the next full build.

The port paths
--------------

The registered empty flags took the update port off the critical list.
``upd_ready`` to ``upd_valid`` had +2.9 ps in the trial. In release 2.1 the
worst ``upd_ready`` path is +36.4 ps at LANES 6 (into ``upd_nonempty``,
through a hold buffer of 61.8 ps) and +36.2 ps at LANES 8 (into the update
port gate's enable). ``m_axis_tready`` has +54.7 and +49.7 ps and the
ingress beat gate +154.6 and +165.8 ps. Port registers sit within 6.6 and
8.1 ps of their mean arrival, against the sign-off's 40.7 ps. The first
layout of the new RTL, before the input hold margin, missed the 6 ps hold
margin at one port path (``s_axis_tdata[28]`` into the beat register,
+3.7 ps at FF in sign-off against 13.8 ps in the flow), which the margin
of 10 ps on the inputs mended. In the record runs no port path is among the
worst 300 hold endpoints at FF, so every port keeps more than 13.6 and
14.5 ps.

Main figures
------------

=============================================  ====================  ====================
Figure, LANES 6 / LANES 8                      Release 2.0 (904.2)   Release 2.1 (813.8)
=============================================  ====================  ====================
setup, func SS                                 +39.9 / +32.6 ps      +23.4 / +26.1 ps
setup, func TT / FF                            +192.4 / +215.7,      +133.3 / +129.5,
                                               +249.7 / +268.7 ps    +180.0 / +177.9 ps
setup, shift SS                                +5,636.9 / +5,604.8   +5,645.9 / +5,640.9
hold, FF                                       +7.6 / +10.0 ps       +10.2 / +10.5 ps
hold, SS / TT                                  +21.4 / +29.0,        +29.3 / +27.8,
                                               +15.7 / +18.2 ps      +16.6 / +17.9 ps
clock gate enables, setup SS / hold FF         +49.7 / +69.9,        +42.5 / +54.5,
                                               +42.7 / +55.8 ps      +36.2 / +67.1 ps
broadcast and bank mux hops, setup SS          +297.9 / +278.5 ps    +230.9 / +278.4 ps
insertion at SS (make clock-check)             261.3 / 256.6 ps      249.2 / 251.9 ps
skew at SS / TT / FF                           56.5 / 55.2 ps (SS)   47.2 / 36.2 / 30.8,
                                                                     52.1 / 41.1 / 35.6 ps
clock slew at TT                               34.5 / 38.6 ps        36.3 / 37.5 ps
SLVT share                                     8.3 / 6.9%            8.9 / 8.6%
static IR drop                                 1.22 / 1.27%          1.28 / 1.33%
power, all (workload, SS)                      50.48 / 51.09 mW      53.60 / 54.40 mW
own power                                      7.74 / 8.35 mW        8.55 / 9.35 mW
cells after synthesis                          43,649 / 45,825       44,984 / 47,298
cells in the routed block                      47,556 / 50,240       49,268 / 51,922
cell area                                      7,851.8 / 8,219.3     7,963.3 / 8,371.0
repair, rebuilt and hold cells of the flow     2,662 / 3,012         3,371 / 3,748
spare cells                                    544 / 544             544 / 561
utilization at the floorplan                   52.49 / 53.51%        52.89 / 53.97%
utilization routed                             56.5 / 57.6%          56.8 / 58.1%
die area                                       32,579 um2            32,579 um2
wire length                                    344,548 / 356,396 um  347,939 / 355,853 um
coverage, lines and branches                   99.3 / 96.0%          99.6 / 96.6%
mutants caught (all, control)                  27/30, 17/20;         26/30, 18/20;
                                               27/30, 16/20          26/30, 17/20
throughput, user / symbol cycles               519 / 33,540, 33,582  519 / 33,540, 33,582
scan chains                                    729 to 730 /          729 to 730 /
                                               754 to 755            754 to 755
timing models against flat timing              within 0.6 / 0.4 ps   within 0.5 / 0.5 ps
=============================================  ====================  ====================

Four-state reset from unknown and from three random starts passes at both
lane counts, the two abstracts are equal (210 pins, 20 supply shapes), and
the layout check passes at both. Throughput is unchanged in cycles, so a
symbol takes 33,582 cycles, 27.3 us of the 35.7 us symbol at the new clock.
LANES 8 has 33 spare groups where release 2.0 had 32 (``make
spare-cells``), 1.09% of the other cells, inside the 0.5 to 1.5% limits.

The threshold mix
-----------------

Synthesis gave 3.3% and 3.1% SLVT (LVT 17.5% at both lane counts). After the layout's
repair the routed blocks hold:

=========  ==================  ==================
Flavour    LANES 6             LANES 8
=========  ==================  ==================
SLVT       4,403 (8.9%)        4,443 (8.6%)
LVT        10,171 (20.6%)      10,369 (20.0%)
RVT        34,694 (70.4%)      37,110 (71.5%)
=========  ==================  ==================

against 8.3% and 6.9% SLVT in release 2.0. SLVT leaks three quarters of the
cells' power (``make power-groups``):

==================  ============  ============
Leakage, mW         LANES 6       LANES 8
==================  ============  ============
SLVT                0.449         0.480
LVT                 0.089         0.093
RVT                 0.063         0.066
cells, all          0.601         0.640
release 2.0, all    0.58          0.56
==================  ============  ============

Release 2.0's runs were not kept, so its leakage is given only in total.

Power by group
--------------

``make power-groups`` on the record runs, workload at SS, mW:

=====================  ==============  ==============  ==============
Group, LANES 6 / 8     2.0 at 904.2    aim at 813.8    2.1 at 813.8
=====================  ==============  ==============  ==============
clock tree             2.51 / 2.69                     2.73 / 2.97
registers              3.49 / 3.73                     3.92 / 4.21
logic                  1.73 / 1.94                     1.90 / 2.17
own power              7.74 / 8.35                     8.55 / 9.35
of which leakage       0.58 / 0.56                     0.60 / 0.64
dynamic                7.16 / 7.79     7.96 / 8.66     7.95 / 8.71
=====================  ==============  ==============  ==============

The aim is release 2.0's dynamic power times the clock ratio (1.111), that
is no more energy per cycle. LANES 6 meets it with 0.01 mW to spare, and
LANES 8 misses it by 0.05 mW (0.6%). The leakage that the new mix adds is
0.02 and 0.08 mW. The registers grow by 12% and 13%, a little more than the
clock ratio, and the clock tree by 9% and 10%.

The bank table of ``make power-analysis`` runs again: the bank extraction
had stopped since release 2.0 at the metal revision gates (kit ``AND2x2``),
which now stay as instances of their own. At LANES 6 it finds 32 banks
where a further gate would save power, 0.59 mW in all, the largest the
result port register ``m_axis_tdata`` (0.09 mW), which stays on the free
clock by plan, and the discriminator's division and search registers. At
LANES 8 it finds 73 such banks, 0.98 mW. The three registers that release
2.0 gated (capture read data, update port, ingress beat) now take 0.031 mW
of clock at LANES 6.

Cells
-----

Routed cells by class (``make unit-area``):

======================  ================  ================
Class, LANES 6 / 8      Release 2.0       Release 2.1
======================  ================  ================
synthesized units       43,649 / 45,825   44,984 / 47,298
repair buffers                            1,705 / 1,774
rebuilt gates                             981 / 1,160
hold buffers                              680 / 809
slew repair buffers                       5 / 5
flow-added, all         2,662 / 3,012     3,371 / 3,748
routed, all             47,556 / 50,240   49,268 / 51,922
======================  ================  ================

The flow adds 709 and 736 cells more than in release 2.0, which misses the
aim of no more than release 2.0's. The rebuilt gates are most of it: setup
repair at the tighter clock rebuilds gates in the lanes and interpolators
(324 at LANES 6), the discriminator (229) and the derotator (161). The input
hold margin adds hold buffers on the ingress ports (46 at the tree stage at
LANES 6). The synthesized netlists are 1,335 and 1,473 cells larger, from
the adders that synthesis rebuilt and the egress flags. Release 2.0's class
split was not kept with its runs, so only its total is given.

The 904.2 ps runs
-----------------

One timing run of each new layout at 904.2 ps (``signoff run
signoff/tfe.toml -D lanes=N -D clock_period=904.2 --only timing --out
build/signoff/grade904-lanesN``) shows that the grade also closes at
1105.92 MHz:

======================  ==================  ==================
At 904.2 ps             LANES 6             LANES 8
======================  ==================  ==================
setup, func SS          +113.8 ps           +116.5 ps
setup, func TT / FF     +223.7 / +270.4 ps  +219.9 / +268.3 ps
hold, func FF           +10.2 ps            +10.5 ps
hold, func SS / TT      +29.3 / +16.6 ps    +27.8 / +17.9 ps
======================  ==================  ==================

Both runs end ``SIGNOFF FAIL``, on one item: the sdc check holds the
period against the design's target of 0.8138 ns, which these runs exceed by
construction. Every slack, clock and electrical item passed. Hold does not
depend on the period, so it equals the 813.8 ps runs'.

Pictures
--------

The placed blocks are ``doc/floorplan-lanes6.png`` and
``doc/floorplan-lanes8.png`` (``make floorplan-picture``), the routed
blocks ``doc/layout.png`` and ``doc/layout-lanes8.png`` (``make
layout-picture``), all from the record runs' layouts.

What stays open
---------------

- The adders' structure did not survive synthesis, and the loops have
  45.6 and 46.6 ps (NCO) where release 2.0's RTL had about 108 ps at this
  clock (X1). Release 2.0's adders gained about 10 ps on both loops in one
  layout, but nothing on the block.
- Own dynamic power at LANES 8 is 8.71 mW against the aim of 8.66 mW.
- The flow adds 3,371 and 3,748 repair, rebuilt and hold cells against
  release 2.0's 2,662 and 3,012.
- The input hold margin applies to every input (X6).
- The testbench's sample rate is release 2.0's 72 cycles per sample (X9).
- The trial's databases were not kept (X14), and release 2.0's runs were
  not rebuilt here, so its leakage by flavour and its flow-added cells by
  class are not given.
- The items that release 2.0 left open stay open: the 6 ps top margin from
  the general figure, DRC on a sample of the die, typical-only SRAM views
  and one RC set.
