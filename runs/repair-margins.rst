Repair margins and the cells that the flow adds
===============================================

Release 1.1 repairs setup and hold with 10 ps of margin at the clock tree
stage (``flow/cts.tcl``, placement estimates) and again on global routes
(``flow/route.tcl``), and the routed repair (``flow/eco.tcl``) runs only when
the flow's own extraction shows a miss. The SDC already holds 27 ps of setup
and 8 ps of hold uncertainty and 5% derates, and these stay. The flow adds
7,604 cells to the 53,595 of the scan netlist at LANES 6 and replaces 1,430,
so the routed block has 6,174 cells more than the netlist. This record
compares the flow's timing at each stage with sign-off's, sets the margins
from that comparison, and sorts the added cells by what calls for them.

The sign-off figures come from the release runs ``tfe-lanes6`` and
``tfe-lanes8`` (routed DEF of ``build/flow/lanes6`` and ``lanes8``, sign-off's
own SPEF, one corner per session), whose listing of every endpoint's slack
gives the sign-off side. The flow side was timed by
``scripts/stage_slacks.tcl`` in the layout tool, on the release databases,
exactly as each stage times them:

=============  ==============================================================
Column         Timing
=============  ==============================================================
tree           ``cts.odb`` with placement estimates, after the stage's repair
global route   ``flow/route.tcl`` run again from ``cts.odb`` and stopped at
               detailed routing, after its repair and report (its figures
               equal ``groute.rpt``: 19.3 ps setup at SS, 10.1 ps hold at FF)
placement      the routed netlist with placement estimates
extraction     the routed database with the flow's own extraction
=============  ==============================================================

Endpoints are matched by pin name. The cells on a path change between the
tree stage and sign-off (the route stage adds about 1,400 hold buffers and
resizes some 800 cells), so the tree column mixes estimate error with later
repair. The placement column times the final netlist and shows the estimate
error alone.

Correlation
-----------

Flow slack minus sign-off slack in ps, func mode, on sign-off's 2,000 worst
setup endpoints at SS and 2,000 worst hold endpoints at FF
(``scripts/slack_correlation.py``). A positive value means that the flow was
optimistic. Every one of the 2,000 endpoints was found at every stage.

=====  ======  ============  ======  =====  =====  =====  ======
Lanes  Check   Stage         Mean    95th   99th   Worst  Least
=====  ======  ============  ======  =====  =====  =====  ======
6      setup   tree           1.3    31.4   53.8   62.5   -70.5
6      setup   global route  -15.6   -5.8   -2.0    0.5   -77.6
6      setup   placement     -12.8   -1.4    9.2   19.7   -80.4
6      setup   extraction     -9.9   -3.2    0.6    2.8   -74.5
6      hold    tree            1.3    5.0   28.4   42.1   -10.1
6      hold    global route    1.2    4.7    7.3   23.0    -3.1
6      hold    placement       1.1    4.0   17.4   30.4    -5.1
6      hold    extraction      0.5    1.6    2.4    4.6    -2.6
8      setup   tree          -11.7    0.8   48.5   77.6  -102.6
8      setup   global route  -15.2   -5.6   -1.1    5.4  -103.3
8      setup   placement     -13.8   -2.4    0.9    7.9  -102.6
8      setup   extraction    -10.2   -3.5    0.3    4.1  -101.7
8      hold    tree            1.2    3.5   29.0   42.0    -9.2
8      hold    global route    1.0    3.6    6.3   12.0    -4.3
8      hold    placement       1.0    3.5   17.7   25.8    -4.9
8      hold    extraction      0.6    1.7    2.8    5.7    -2.1
=====  ======  ============  ======  =====  =====  =====  ======

The worst endpoints of each row: setup at the tree stage
``u_derotator.y_i[14]`` (6) and ``u_egress.upd_data[11]`` (8), hold at the
tree stage SRAM write data (``u_replica.u_rep2.u_macro/wd_in[22]``,
``u_replica.u_rep3.u_macro/wd_in[38]``), hold on global routes
``u_ingress.beat_data[29]`` (6, an input port path) and
``u_replica.u_rep3.u_macro/wd_in[102]`` (8). Shift mode gave the same hold
figures as func mode at both lane counts.

Setup is pessimistic after routing, on average by 10 to 15 ps, and the tree
stage's optimism comes from the route stage's resizing, which trades slack
for area on paths that meet. Hold is the other way round. Placement
estimates miss most at the SRAM pins, which sit on the macros' left edges:
over all SRAM data pins within 40 ps of failing, the placement estimate was
9.6 ps optimistic on average (95th percentile 32.5 ps), global routes 3.1 ps
(8.0 ps, worst 13.7 ps) and the flow's extraction 1.5 ps (2.8 ps, worst
5.5 ps). At the scan inputs and register data pins global routes were within
3.0 and 4.4 ps at the 95th percentile.

Cells that the flow adds
------------------------

Each added cell was found by name in the stage DEFs and traced in the routed
database (``scripts/added_cells.tcl``, ``scripts/added_classes.py``). A hold
buffer is traced forward through added repeaters and logic to its endpoints,
and back through added repeaters to the first cell of the design that drives
it. The prefix of the name tells the step: ``rebuffer`` comes from the
timing-driven global placement and the placement repair, ``load_slew`` from
``repair_design``, ``input`` and ``output`` from ``buffer_ports``, ``remap``
from the logic that ``repair_timing`` rebuilds, ``hold`` from hold repair,
``clkbuf`` and ``clk_`` from the clock tree. The tie cells carry their load's
name.

====================================  ========  ========
Class                                  LANES 6   LANES 8
====================================  ========  ========
clock tree                                 440       466
fan-out trees (gpl)                       2035      1734
fan-out trees (place)                        0       465
hold, input port to register (cts)          48        49
hold, input port to register (route)        31        43
hold, into SRAM pins (cts)                 396       343
hold, into SRAM pins (route)               208       201
hold, register to register (cts)            65         7
hold, register to register (route)         133       115
hold, scan stitching (cts)                 724       618
hold, scan stitching (route)              1021       914
logic rebuilt by timing repair            1341         0
port buffers                               207       207
repair_design, max slew                      9         3
scan enable tree                           733       732
tie cells                                  213       213
total added                               7604      6110
design cells removed                      1430       219
net added                                 6174      5891
====================================  ========  ========

Scan stitching is the largest class of hold buffers: 1,745 of 2,626 at LANES
6 and 1,532 of 2,290 at LANES 8. Their paths run from one flop's QN to the
next flop's SI. Note that the SI pins are timed in func mode too, since
``scan_en`` held at 0 does not remove the flop's SI hold check, so sign-off
checks these paths in both modes at every corner with the same tree.

Whether a hold buffer is needed was judged on the routed database with the
flow's extraction at FF (``scripts/hold_paths.tcl``, ``scripts/hold_need.py``).
For each endpoint with hold buffers on its worst path, the delay of those
buffers was taken off its slack. That overstates what removing them loses,
because the wire they drive would remain.

=========================  =========  =======  ======  =======  ===  ===  ===
Endpoints (LANES 6)        Endpoints  Buffers  Slack   Without  <0   <3   <5
=========================  =========  =======  ======  =======  ===  ===  ===
SRAM pins                  633        771      16.6    -26.5    435  493  528
register data              175        204      22.3    4.6      0    0    1
register data from inputs  61         81       10.7    -22.5    39   39   39
scan inputs                1434       1777     14.1    -5.9     130  270  423
scan inputs from inputs    16         24       12.9    -24.3    16   16   16
=========================  =========  =======  ======  =======  ===  ===  ===

=========================  =========  =======  ======  =======  ===  ===  ===
Endpoints (LANES 8)        Endpoints  Buffers  Slack   Without  <0   <3   <5
=========================  =========  =======  ======  =======  ===  ===  ===
SRAM pins                  551        742      17.9    -22.7    362  373  396
register data              128        130      22.0    8.5      0    0    0
register data from inputs  43         74       18.6    -25.1    37   37   37
scan inputs                1356       1547     13.4    -6.5     85   218  321
scan inputs from inputs    16         25       14.4    -27.6    16   16   16
=========================  =========  =======  ======  =======  ===  ===  ===

Slack and Without are the least of each class, with and without the
buffers. The last three columns count the endpoints whose slack without the
buffers would fall below 0, 3 and 5 ps. No register-to-register endpoint
would miss hold without its buffers. At the scan inputs, 423 of 1,434 endpoints (LANES 6)
need a buffer to keep 5 ps, so about 1,000 of their buffers are not needed
either. The SRAM pins and the input ports need theirs: the SRAMs ask for
50 ps of hold, and the input ports have no clock tree delay to spare.

The repair buffers were tested by taking them out of the routed netlist and
timing it with placement estimates (``scripts/repair_need.tcl``). The 867
buffers of the placement's fan-out trees (the inverters cannot be taken out
this way) left 12,771 pins over the Liberty's 320 ps slew limit and setup at
-1,067 ps. Only the 512 buffers of trees of three cells or fewer left 4,657
pins over the limit and setup at -694 ps. LANES 8 behaved alike. Neither the
SDC nor the flow sets a slew, capacitance or fanout limit of its own, so
these trees answer the Liberty's slew limit (and its capacitance limit on
74 pins) and cannot be recovered with ``remove_buffers``. The other repair
cells stay for reasons of their own: the port buffers, because sign-off's
electrical check wants a buffer at each port that switches; the tie cells,
from ``repair_tie_fanout -separation 5``; the scan enable tree, because
12,071 enable pins on one net break the Liberty's slew and capacitance
limits; the ``load_slew`` buffers, from slew misses that ``repair_design``
reported.

Margins
-------

The margins follow the estimate error of each stage on the same netlist,
not on sign-off's worst endpoints alone, since a stage's repair decides on
all the endpoints near its margin. They are set in ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/eco.tcl``, each with its reason beside it.

============  ======  ======  ==============================================
Stage         Setup   Hold    Reason
============  ======  ======  ==============================================
tree          10 ps   0 ps    Setup as before, since the route stage repairs
                              setup again and the margin costs few cells.
                              Placement estimates were up to 30 ps optimistic
                              for hold at the SRAM pins, so hold is repaired
                              here only where it misses.
global route  5 ps    5 ps    Up to 5.4 ps optimistic for setup. For hold
                              3.0 ps at the scan inputs and 4.4 ps at
                              register data (95th percentile).
routed        5 ps    5 ps    The flow's extraction was at most 4.1 ps
                              optimistic for setup and 5.7 ps for hold. The
                              repair now starts within 5 ps of a miss, not
                              below 0.
============  ======  ======  ==============================================

The margins alone saved little. The layout tool's hold repair also pads
endpoints that meet the margin narrowly, and on global routes at 5 ps it
found 91 endpoints under the margin (87 of them scan inputs) and added 1,967
buffers. The hooks (``tools/``) now give every hold repair of the flow,
the routed one too, the option that leaves endpoints meeting the margin as
they are. The tree and route stages call it as ``repair_hold``.

Trials
------

Both trials start from the release's LANES 6 placement
(``build/flow/lanes6/place.odb``), copied to ``build/margins/lanes6`` with
stamps made for that folder, and run ``make WORK=build/margins/lanes6
THREADS=4 cts route eco final`` (under two minutes). Trial A has the new
margins only. Trial B has the margins and the unpadded hold repair, and is
the flow as committed. Each was timed by ``signoff run --only timing`` with
a copy of ``signoff/tfe.toml`` whose ``[files]`` name the trial's folder
(runs ``margins-l6``, trial A's report kept beside it as
``build/margins/signoff-trial-a.json``).

===========================  ===========  =======  =======
LANES 6                      release 1.1  trial A  trial B
===========================  ===========  =======  =======
cells (taps and fill aside)  59,762       59,715   57,730
hold buffers                 2,626        2,579    593
net cells added by the flow  6,174        6,127    4,142
setup, func SS (ps)          28.6         36.6     36.7
setup, func TT (ps)          192.8        193.5    209.1
setup, func FF (ps)          243.1        244.6    256.2
setup, shift SS (ps)         5,623.4      5,622.9  5,624.5
hold, SS (ps)                25.6         19.1     14.0
hold, TT (ps)                15.6         12.2     10.3
hold, FF (ps)                7.9          4.6      3.3
===========================  ===========  =======  =======

Hold is the same in both modes at every corner. Trial B passed all eight
timing checks of sign-off (electrical, parasitics, slack, corners,
exceptions, clocks, constrained, sdc). In trial B the flow's extraction
after detailed routing showed hold at -5.0 ps at FF, and the routed repair
added 67 buffers in two rounds and ended at +5.1 ps, which sign-off read as
+3.3 ps at ``u_capture.u_cap1.u_macro/wd_in[71]``.

The cells added, by class, before and after:

====================================  ===========  ========  ========
Class                                 release 1.1   trial A   trial B
====================================  ===========  ========  ========
clock tree                                    440       440       440
fan-out trees (gpl)                          2035      2035      2035
hold, input port to register (cts)             48        42        38
hold, input port to register (eco)              0         0         3
hold, input port to register (route)           31        37        10
hold, into SRAM pins (cts)                    396       303        92
hold, into SRAM pins (eco)                      0         0        21
hold, into SRAM pins (route)                  208       304        90
hold, register to register (cts)               65         2         1
hold, register to register (route)            133       186         1
hold, scan stitching (cts)                    724       265       105
hold, scan stitching (eco)                      0         0        43
hold, scan stitching (route)                 1021      1440       189
logic rebuilt by timing repair               1341      1341      1341
port buffers                                  207       207       207
repair_design, max slew                         9         9        10
scan enable tree                              733       733       733
tie cells                                     213       213       213
total added                                  7604      7557      5572
design cells removed                         1430      1430      1430
net added                                    6174      6127      4142
====================================  ===========  ========  ========

The committed flow was also run from the LANES 8 placement in
``build/margins/lanes8``: 60,826 cells against 62,542, 574 hold buffers
against 2,290, and on the flow's extraction +23.8 ps setup at SS and
+5.1 ps hold at FF. Sign-off was not run on it.

Open points
-----------

The worst hold is still at SRAM write data, now at +3.3 ps at FF against
+7.9 ps in the release. The SRAMs have typical views only, and the SDC's
10% derates on them are all that covers that. A larger routed hold margin
would buy that back for a few dozen buffers; it was not tried. Neither
trial went through the rest of sign-off (DRC, LVS, equivalence, power), and
the release folders were not rebuilt. The flow does not time hold at TT,
which sign-off found at +10.3 ps in trial B.

Release 1.2 later raised the hold margins to 11 ps on global routes and
12 ps in the routed repair, 6 ps above the errors found here, for flat
timing at the top (run record *Power recovery: register-bank clock gates*,
section Hold margin for flat timing at the top).
