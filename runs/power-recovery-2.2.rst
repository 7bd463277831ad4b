Power and leakage recovery: release 2.2 at 1,228.8 MHz
======================================================

Release 2.1 closed at 813.8 ps at both lane counts but paid for the grade in
power, leakage and cells (run record *Speed grade: release 2.1 at
1,228.8 MHz*). Release 2.2 recovers them at the same clock, outline, pins
and abstract, with the same function against the locked testbench. The plan
is in the specification, section Release 2.2, and the review's findings are
Y1 to Y8 in the design review record.

The figures of release 2.2 come from the runs tfe-lanes6 and tfe-lanes8
(``make signoff SIGNOFF_ARGS=--record`` and ``make signoff LANES=8
SIGNOFF_ARGS=--record`` at commit bceb55d), those of release 2.1 from
its record runs, kept in ``runs/signoff.csv`` as ``tfe-lanes6-release-2.1``
and ``tfe-lanes8-release-2.1``::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed in both make runs. The routed DEFs have sha256
b9e5e778 (LANES 6) and b7ec44ae (LANES 8). A first LANES 6 record run at
7593c0f passed the sign-off but stopped in ``make unit-area`` on the new
gate at the top, which no unit claimed, and a fresh reviewer's finding Y1
(below) changed the recovery stage, so both runs were made again.

Release 2.1's layouts rebuilt
-----------------------------

The machine held no databases of release 2.1, so we rebuilt both lane
counts from a clone of its documents' head (ae1d1d7, whose RTL, flow and
constraints are those of 682f548). The routed DEFs have the record's sha256
(feba8b1e and 076f3bd9), and ``make signoff`` passed at both lane counts
(29 passed, record 16 of 16, own checks pass). Every figure of release 2.1
below is read from those runs or from its record.

Where the power went
--------------------

The sign-off's power by instance splits release 2.1's own power at SS on
the workload (mW):

==============================  ==========  ==========
Line                            LANES 6     LANES 8
==============================  ==========  ==========
clock tree, dynamic             2.464       2.673
registers, dynamic              3.809       4.105
logic, dynamic                  1.678       1.940
leakage, clock tree             0.265       0.301
leakage, flops                  0.116       0.105
leakage, logic                  0.220       0.234
own power                       8.552       9.354
==============================  ==========  ==========

Leakage by kind and flavour (mW, cells in brackets)::

    LANES 6  SLVT  clock 0.2623 (567)  flops 0.0494 (282)  logic 0.1373 (3,554)
             LVT   clock 0.0029 (37)   flops 0.0274 (1,058) logic 0.0592 (9,076)
             RVT                       flops 0.0390 (10,394) logic 0.0238 (24,298)
    LANES 8  SLVT  clock 0.2974 (679)  flops 0.0346 (182)  logic 0.1477 (3,582)
             LVT   clock 0.0032 (42)   flops 0.0296 (1,112) logic 0.0605 (9,215)
             RVT                       flops 0.0407 (10,846) logic 0.0256 (26,263)

The tree's 499 BUFx12f_SL leaves alone leaked 0.236 mW at LANES 6. We timed
every SLVT and LVT cell's output on the sign-off's extraction at each corner
(func mode, own sessions on the routed DEF and the sign-off SPEF). The
counts by the worst setup slack through the cell at SS:

=================  =====  =========  =========  =========  =======
Cells, L6 / L8     <25    25-50      50-100     100-200    >=200
=================  =====  =========  =========  =========  =======
SLVT logic         9/0    723/759    1723/1276  965/1123   135/476
SLVT flops         1/0    89/45      169/95     21/29      2/13
LVT logic          13/0   1020/1228  4159/4224  3695/3265  145/454
LVT flops          0/0    71/101     529/529    445/410    13/72
=================  =====  =========  =========  =========  =======

At TT all but 16 and 21 SLVT logic cells had 200 ps or more, and at FF all
but 5 and 9. Hold at FF through SLVT cells was under 12 ps at 6 and 5 of
them. So most SLVT cells sat on paths with 50 ps or more to spare: the
repair chose them while the paths were still short of the clock.

Flow-added cells by stage at LANES 6 (``make unit-area``): placement's
repair added 1,606 repair buffers, 497 rebuilt gates and 5 slew buffers, the
tree stage 99 repair buffers, 484 rebuilt gates and 109 hold buffers, and the
routed stages 571 hold buffers. About 425 of the 680 hold buffers drive scan
inputs of flops, 76 SRAM pins and 44 flop data pins. Behind the ports stood
111 of them on the ingress and scan ports, one on ``m_axis_tready`` and two
on the reset.

The bank table of ``make power-analysis`` (rerun on the rebuilt runs) found
32 banks with a saving at LANES 6 (0.59 mW at most) and 73 at LANES 8
(0.98 mW). The largest: ``u_egress.m_axis_tdata`` 0.093 / 0.104 mW,
``u_capture.sample_count`` 0.045 / 0.051 mW, and the discriminator's
sequencer banks, about 0.35 / 0.5 mW together.

The changes
-----------

Each change was judged at the tree stage or global route at both lane
counts, then together on routed trials timed by the sign-off (``signoff
run ... --only slack,electrical,power``, own ``--out``).

Adders
~~~~~~

Three forms through the tree stage (specification, section Release 2.2,
Adders): release 2.1 (A), its prefix adders kept through synthesis by a
dont-touch on each adder instance (B), and release 2.0's operator form (C).
At the tree stage, in ps at SS and mW by ``make stage-power``:

============================  ===============  ===============  ===============
Figure, LANES 6 / LANES 8     A                B                C
============================  ===============  ===============  ===============
synthesized cells             44,984 / 47,298  46,184 / 48,619  44,225 / 46,711
NCO phase                     58.3 / 36.3      160.1 / 127.7    49.0 / 79.9
worst lane                    36.1 / 68.8      73.6 / 34.5      30.4 / 61.5
block                         17.9 / 23.9      17.9 / 24.1      23.9 / 24.0
cells                         48,697 / 51,212  49,842 / 52,471  48,035 / 50,746
stage power                   12.66 / 14.03    13.00 / 14.49    12.96 / 14.11
============================  ===============  ===============  ===============

B keeps the merge levels and gives the NCO 100 ps more, but costs 1,200 and
1,321 cells and 0.3 to 0.5 mW, with no gain on the block. The lanes move by
up to 40 ps between placements of one RTL, so they do not decide. Release
2.2 takes C, written inside the same modules, so that ``make adder-proof``
still proves them against release 2.0's arithmetic. Its placement needed
the least repair (299 rebuilt cones against 751 buffer changes and 5,124
resizes for A at LANES 6).

Clock tree
~~~~~~~~~~

On release 2.1's placement, routed, in ps at SS:

==================================  =============  =============  =============  =============
Figure, LANES 6 / LANES 8           SLVT tree      all LVT        LVT below      LVT, BUFx16f
                                    (2.1)                         SLVT trunk     leaves
==================================  =============  =============  =============  =============
insertion                           249.2 / 251.9  295.4 / 298.9  282.5 / 291.4  286.8 / 292.4
skew                                47.2 / 52.1    47.7 / 43.7    57.8 / 51.1    40.7 / 42.1
hold buffers, routed                487 / 715      691 / 838      484 / 863      909 / 1038
global route setup                  14.5 / 19.3    1.6 / 8.4      20.6 / 9.9     15.7 / 6.7
clock group at the tree stage, mW   2.87 / 3.12    2.49 / 2.52    2.60 / 2.70    2.68 / 2.82
its leakage, mW                     0.265 / 0.301  0.064 / 0.061  0.079 / 0.063  0.079 / 0.074
==================================  =============  =============  =============  =============

The third column ships. An all-LVT tree lost 13 and 8 ps of insertion to the
trunk and its global-route setup at LANES 6, and BUFx16f leaves doubled the
hold buffers. At LANES 8 the mean clock arrival moves later, and with it the
reference of the port delays, so ``upd_ready`` into the update port's gate
lost about 20 ps.

Leakage recovery
~~~~~~~~~~~~~~~~

``flow/recover.tcl`` on release 2.1's routed blocks, in the flow's own
extraction:

=========================  =====================  =====================
Figure                     LANES 6                LANES 8
=========================  =====================  =====================
swaps SLVT to LVT          1,763                  1,627
swaps SLVT to RVT          863                    1,102
swaps LVT to RVT           5,118                  4,983
SLVT cells                 4,403 to 1,777         4,443 to 1,714
cell leakage, uW           483.2 to 384.3         507.7 to 397.4
setup SS, ps               17.47 to 19.06         20.69 to 21.39
hold FF, ps                12.07 to 12.01         12.09 to 12.09
=========================  =====================  =====================

The first layout of the new flow at LANES 8 stopped the stage: three
endpoints below their floor lost 0.05 ps to swaps off their paths, which
the take-back could not find. Such an endpoint may now lose 0.5 ps, and a
setup miss also takes back the swapped loads of its path's nets.

Bank clock gates
~~~~~~~~~~~~~~~~

21 gates, 107 in all (specification, section Release 2.2, Bank clock
gates), on 1,506 flops at LANES 6 and 1,634 at LANES 8, with a saving bound
of 0.93 and 1.18 mW from the tables. Synthesis gave 42,597 cells at LANES 6
against 44,225 for the operator form alone, since each gated bank loses its
feedback multiplexer.

Input hold margin
~~~~~~~~~~~~~~~~~

The 10 ps input margin now applies to the ingress and scan ports. The ready
ports and the reset took one hold buffer at LANES 6 (on the reset) and four at
LANES 8 (two on ``m_axis_tready``, one each on ``upd_ready`` and the reset),
against three at each lane count in release 2.1, so the change saved little.
In the sign-off their hold at FF is 22.2 ps or more.

Each change's share
~~~~~~~~~~~~~~~~~~~

Sign-off power of the routed trials at SS on the workload (mW), with each
SRAM left out:

=========================  =============  =============  =============  =============
Group, LANES 6 / LANES 8   release 2.1    operator       with the bank  release 2.2
                                          adders, LVT    gates (run     (record runs)
                                          tree,          gated)
                                          recovery (run
                                          trial)
=========================  =============  =============  =============  =============
clock tree                 2.73 / 2.97    2.49 / 2.60    2.16 / 2.26    2.16 / 2.26
registers                  3.92 / 4.21    3.94 / 4.21    3.11 / 3.47    3.11 / 3.47
logic                      1.90 / 2.17    1.75 / 2.03    1.77 / 2.01    1.77 / 2.01
own power                  8.55 / 9.35    8.18 / 8.84    7.04 / 7.73    7.04 / 7.73
of which leakage           0.60 / 0.64    0.30 / 0.30    0.29 / 0.33    0.29 / 0.33
setup SS, ps               23.4 / 26.1    27.1 / 20.8    25.5 / 24.1    25.5 / 24.1
hold FF, ps                10.2 / 10.5    9.3 / 10.4     8.9 / 10.0     8.9 / 10.0
=========================  =============  =============  =============  =============

The LVT tree and the recovery took the leakage from 0.60 to 0.30 mW at
LANES 6 and from 0.64 to 0.30 mW at LANES 8. The gates took 0.83 and
0.74 mW off the registers and 0.33 and 0.34 mW off the tree, 1.16 and
1.08 mW in all against the tables' bounds of 0.93 and 1.18 mW, since the
gated banks also lost their feedback multiplexers.

The record runs' own power is that of run gated, because the faster twins
that the recovery stage now gives the loops (36 cells at LANES 6) changed
no other path.

Release 2.2 against release 2.1
-------------------------------

Record runs of both releases, at SS on the workload unless named:

====================================  ==================  ==================
Figure, LANES 6 / LANES 8             Release 2.1         Release 2.2
====================================  ==================  ==================
setup, func SS                        +23.4 / +26.1 ps    +25.5 / +24.1 ps
setup, func TT / FF, LANES 6          +133.3 / +180.0 ps  +119.6 / +173.1 ps
hold, func FF                         +10.2 / +10.5 ps    +8.9 / +10.0 ps
NCO phase loop, setup                 +45.6 / +46.6 ps    +85.9 / +84.6 ps
worst lane, setup                     +57.8 / +74.2 ps    +84.3 / +86.2 ps
worst bank gate enable, setup         +42.5 / +36.2 ps    +25.5 / +32.3 ps
insertion, SS                         249.2 / 251.9 ps    273.3 / 284.1 ps
skew, SS                              47.2 / 52.1 ps      57.0 / 50.7 ps
clock slew, TT                        36.3 / 37.5 ps      38.4 / 38.8 ps
own power                             8.55 / 9.35 mW      7.04 / 7.73 mW
own dynamic power                     7.95 / 8.71 mW      6.75 / 7.40 mW
cell leakage                          0.60 / 0.64 mW      0.29 / 0.33 mW
leakage SLVT                          0.449 / 0.480 mW    0.098 / 0.127 mW
leakage LVT                           0.089 / 0.093 mW    0.125 / 0.136 mW
leakage RVT                           0.063 / 0.066 mW    0.065 / 0.067 mW
SLVT share of the cells               8.9 / 8.6%          2.7 / 2.8%
IR drop                               1.28 / 1.33%        1.28 / 1.41%
synthesized cells                     44,984 / 47,298     42,597 / 44,916
routed cells                          49,268 / 51,922     46,717 / 49,900
flow-added cells                      3,371 / 3,748       2,795 / 3,574
clock gates                           86                  107
start utilization                     52.89 / 53.97%      52.09 / 53.12%
====================================  ==================  ==================

Every aim of the release is met but the flow-added cells. Own power is
7.04 and 7.73 mW against the aims of 8.0 and 8.7 mW, dynamic power 6.75 and
7.40 mW against 7.96 and 8.66 mW, and leakage 0.29 and 0.33 mW against
0.58 and 0.56 mW. The loops keep more than release 2.1's slack, and the
block keeps +25.5 and +24.1 ps at SS. The outline, pins and supply are
release 2.1's (``make abstract-check``, ``make layout-checks``), so release
2.2 drops into release 2.1's instance slot.

The recovery stage of the record runs swapped 6,387 cells at LANES 6
(SLVT to LVT 1,423, SLVT to RVT 768, LVT to RVT 4,196) after giving 36 loop
cells a faster twin, and 8,322 at LANES 8
(1,993, 972 and 5,357) after 26 loop cells, with 114 taken back by the
endpoint check.

Flow-added cells by class
-------------------------

========================  ===============  ===============  ==========================
Class, LANES 6 / LANES 8  Release 2.1      Release 2.2      Cause
========================  ===============  ===============  ==========================
repair buffers            1,705 / 1,774    1,533 / 1,692    placement's repair of
                                                            fan-out and slew, mostly
                                                            in the discriminator,
                                                            derotator and state port
rebuilt gates             981 / 1,160      510 / 674        setup repair of the lanes'
                                                            and the discriminator's
                                                            arithmetic at 813.8 ps
hold buffers              680 / 809        748 / 1,199      scan paths between
                                                            neighbouring flops (425 /
                                                            560 loads), SRAM write
                                                            pins (87 / 418) and the
                                                            ingress and scan ports
                                                            (105 / 107)
slew buffers              5 / 5            4 / 9            long nets
all                       3,371 / 3,748    2,795 / 3,574
========================  ===============  ===============  ==========================

Release 2.0 had 2,662 and 3,012, so the aim of no more is missed by 133 and
562 cells. The operator adders and the smaller netlist halved the rebuilt
gates, but the LVT leaves put the SRAM clocks and some chain neighbours
later at FF, and at LANES 8 the SRAM write pins took 418 hold buffers
against 222. Keeping the SRAM clock buffers SLVT gave 783 and 1,164, no
better (design review Y2), so the classes stand with their causes.

The bank table
--------------

The first run of ``make power-analysis`` on release 2.2's record runs
stopped: its check that no flop toggles more often than its bank's enable
is high compared rates per edge of the bank's own clock, and behind the
new PRACH-best gate ``u_discriminator.best_clk`` has 19 edges in the
four-state workload run, so one load more in the sign-off's activity run
(a ``best_h`` flop toggles in 0.2 of the edges against a duty of 0.105)
broke it. The check now counts both sides per ``clk_core`` cycle, the
toggles from the sign-off's activity and the duty times the bank clock's
edges per ``clk_core`` cycle, with the same slack of 1e-4 of the cycles
(least margin -0.000004 at both lane counts). ``make
power-analysis-fails`` still stops on the run with unknown clock edges
counted as cycles (``u_loop_filter.gain_product`` 0.001725 against
0.000538). The column of clock edges per ``clk_core`` cycle now divides by
the sign-off's ``clk_core`` rate, so ``clk_core`` reads 1.0000 (design
review Y8).

On the record runs of release 2.2 (``make power-analysis`` and ``make
power-analysis LANES=8``):

===============================================  ================  ================
LANES 6 / LANES 8                                release 2.1       release 2.2
===============================================  ================  ================
banks with an enable                             724 / 850         256 / 258
banks whose gate would save more than it costs   32 / 73           4 / 6
their saving, mW                                 0.59 / 0.98       0.023 / 0.020
largest                                          ``m_axis_tdata``  ``u_derotator.freq``
                                                 0.093 / 0.104     0.012 / 0.011
flops' clock pins, mW                            2.83 / 3.02       2.01 / 2.19
bound of a gate or tighter enable on every       0.71 / 1.19       0.158 / 0.164
bank, mW
===============================================  ================  ================

Release 2.1's column is its rerun of the table on its rebuilt record runs.
Banks with an enable fell from 724 to 256 at LANES 6 because the
discriminator's fell from 480 (300 of them one-flop banks of the lane
copies) to 19: its registers now load on their gates' clocks with no
further enable.

The four banks left at LANES 6 are ``u_derotator.freq`` (32 flops, duty
0.0019), ``u_ingress.beat_count``, ``u_discriminator.disc_freq_error`` and
``u_scheduler.stream_buffer``; LANES 8 adds ``u_replica.count`` and
``u_scheduler.prefetch_user`` at a saving under 1 uW. Each is below 0.012
mW, less than the spread of the gate's price between the lane counts
(design review Y3), so no further gate is added. The largest bounds left
are ``u_egress.res_count`` (0.061 mW) and ``u_replica.rep_data`` (0.048
mW), registers without an enable in the RTL.

The 904.2 ps runs
-----------------

``signoff run signoff/tfe.toml -D lanes=N -D clock_period=904.2 --only
timing --out build/signoff/grade904-lanesN`` on the record layouts: setup
+115.9 ps at SS at LANES 6 (TT +210.0, FF +263.5), hold +8.9 ps at FF;
setup +114.5 ps at SS at LANES 8 (TT +209.4, FF +262.8), hold +10.0 ps. Both end SIGNOFF FAIL on the period goal alone, by
construction.

Pictures
--------

The placed blocks are ``doc/floorplan-lanes6.png`` and
``doc/floorplan-lanes8.png`` (``make floorplan-picture``), the routed ones
``doc/layout.png`` and ``doc/layout-lanes8.png`` (``make
layout-picture``), all from the record runs.

What stays open
---------------

- Flow-added cells above release 2.0's, by the hold buffers (above).
- The divider gates' enable is a 9-cell zero test rather than a register
  (Y6); it keeps +121 ps or more at SS.
- Hold at FF falls to +8.9 ps at LANES 6, still 2.9 ps above the 6 ps kept
  for a top that times the block flat.
- The items of release 2.1 stay: the 6 ps top margin from the general
  figure, DRC on a sample of the die, typical-only SRAM views, one RC set,
  and the surviving mutants (``runs/mutants.rst``).

