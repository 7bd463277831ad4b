Clock tree, routing and the first sign-off runs
===============================================

These runs take the LANES 6 placement (``build/flow/lanes6/place.odb``, 57,028
cells) through the clock tree, routing, the routed repair and the GDS, and
then through sign-off. All ran on 8 threads.

The clock tree
--------------

The clock enters at the southwest corner. Three BUFx16f buffers carry it up a
trunk on M6 and M7 to the centroid of the 12,076 sinks at (137.6, 66.9) um,
one just inside the corner and then one every 100 um or less. The tree
builder works below the last of them with a skew bound of 30 ps and a slew
aim of 60 ps at SS. The seven SRAM clock pins are taken off the net first and
then joined to the nearest leaf of the free-running tree, whose buffer is
raised to BUFx16f. Both clock gates (``u_post_clock_gate``,
``u_stream_clock_gate``, about 3,100 and 3,300 flops) are balanced by the
builder against the free-running flops. The scan enable reaches its 12,071
pins through a tree of 735 buffers, none of which drives more than 32.

Four trees were tried on the same placement before this one. Their figures
are at SS, with placement wires and clock wires estimated on M5.

=====================================  ===============  ===========  ============
Tree                                   Insertion (ps)   Skew (ps)    Hold buffers
=====================================  ===============  ===========  ============
Trees on the root and gate nets        526 [#]_         268 [#]_     4,982
From the source, trunk left free       306 to 322 [#]_  16           not kept
Trunk held, a buffer every 50 um       340.8            33.7         1,262
Trunk held, a buffer every 100 um      320.3            34.8         1,264
=====================================  ===============  ===========  ============

.. [#] The latest clock arrival in the timer's worst pair, at a gated flop.
.. [#] Setup skew of that pair, uncertainty included.
.. [#] The tree builder's own figures, without the 5% derate. The builder
   had moved the five trunk buffers to the centroid.

Building one tree for each gate net leaves the gated branches unbalanced: a
gated flop saw the clock at 526 ps against 262 ps at a free-running one,
which took 4,982 hold buffers. Built from the clock's source, the tree balances
the gates, but the builder takes hand-placed buffers for its own and moves
them, so the trunk buffers are now fixed and marked dont_touch before the
tree is built. Each trunk stop costs about 25 ps at SS, and a buffer every
100 um instead of every 50 um brought the insertion down by 20 ps.

The routed block
----------------

Global routing ends without overflow (the router stops on any), and detailed
routing leaves no marker. There are no antenna rules in the kit's technology
LEF. Timing on extracted wires, from the stage reports of the route
(``flow/route.tcl``) and the routed repair (``flow/eco.tcl``)::

    ss_func   setup WNS     44.6 ps  TNS        0.0 ps  hold WNS     20.2 ps  TNS        0.0 ps
    ss_shift  setup WNS   5653.6 ps  TNS        0.0 ps  hold WNS     20.2 ps  TNS        0.0 ps
    cells 59552 (taps and fill aside), flops 12069, LVT 8848, RVT 47314, SLVT 3390 (5.7%)
    ff_func   setup WNS    272.7 ps  TNS        0.0 ps  hold WNS      6.6 ps  TNS        0.0 ps
    ff_shift  setup WNS   5808.0 ps  TNS        0.0 ps  hold WNS      6.6 ps  TNS        0.0 ps

The clock check (``make clock-check``) on the final DEF, with extracted
wires::

    pass ss insertion: 246.0 ps within 350 ps
    pass ss skew: 21.4 ps within 80 ps
    pass ff insertion: 156.2 ps within 350 ps
    pass ff skew: 15.4 ps within 80 ps

Up to commit e937426 the check also applied the platform's wire values to
the extracted DEF, which read 9 ps later (255.2 ps at SS). It applies them
now only to a placed DEF, where they are needed, and the routed figure comes
nearer sign-off's mean arrival of 227 ps at SS plus the 5% derate.

It fails as it should on the placed tree with a limit of 250 ps, and on a
copy with one flop of the west end moved to the east edge (111.4 ps of skew
at SS), in ``make clock-check-fails``.

Sign-off findings
-----------------

A first run of the timing checks alone (signoff-l6-t1) failed two items::

    fail SS: 3 of 63456 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_0, clk_trunk_1, clk_trunk_2
    fail slew/func/TT: 67.475 ps (at most 60), u_replica.read_done[1]$_SDFF_PP0_/CLK; 17 of 12069 pins over

The trunk buffers had the names of the nets that they drive, and the SPEF
reader took each buffer's pins for nodes of the net of that name. The
buffers are now named ``clk_trunk_buffer_N``. An SRAM clock pin (25 fF) on a
leaf slowed that leaf's edges, so the leaf buffer is raised to BUFx16f. Both
items passed in the next run.

The first whole run (signoff-l6-1) passed 27 checks and failed one::

    FAIL  drc          3 of 4 items passed, 698 s
            fail rule/M6.W.2: 150 of 'Max. vertical width of M6 : 640nm' at (71.20, 89.56) in tfe, (75.52, 89.56) in tfe, (73.36, 91.72) in tfe and 147 more; stock blocks have none
    SIGNOFF FAIL tfe (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each marker was the M6 landing of a via stack from an M5 strap up to a 1 um
M8 strap. The stack had a row of cuts for every 78 nm of the M8 strap, so the
landing was 1 um tall. The stacks now keep six rows (``flow/pdn.tcl``), and
the landing is 0.44 um. That costs some drop, which rose from 1.10% to 1.59%
against a limit of 2%. The trunk also went from the minimum width to 0.16 um
in the same change, since M6 and M7 allow no width between the two.

==========================  ==============  ==============
Figure (sign-off)           signoff-l6-1    signoff-l6-t3
==========================  ==============  ==============
Setup, func, SS             +32.6 ps        +47.6 ps
Hold, FF                    +7.4 ps         +6.6 ps
Clock skew                  22.1 ps         19.1 ps
Mean clock arrival, SS      232 ps          227 ps
Clock slew, TT              43.6 ps         43.3 ps
DRC markers beyond stock    150             0
Static IR drop              1.10%           1.59%
Power                       57.7 mW         57.7 mW
==========================  ==============  ==============

Run signoff-l6-t3 covered drc, lvs, routing, parasitics, slack, clocks,
electrical, grid, power and ir alone, on the routed database of commit
2e8597b. The whole run on the same database (signoff-l6-2) then passed, and
wrote its figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  clocks       10 of 10 items passed, 420 s
    PASS  drc          3 of 3 items passed, 671 s
    PASS  ir           2 of 2 items passed, 736 s
    SIGNOFF PASS tfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slack by mode and corner, in ps (no path fails, so every TNS is 0):

======  ==========  ===========  =========  ==========
Corner  Setup func  Setup shift  Hold func  Hold shift
======  ==========  ===========  =========  ==========
SS      +47.6       +5651.4      +20.7      +20.7
TT      +216.4      +5754.8      +13.4      +13.4
FF      +264.8      +5805.2      +6.6       +6.6
======  ==========  ===========  =========  ==========

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 128c391 (signoff-l6-3) built the
block from synthesis to GDS in about four minutes, with stage reports equal
to those above, and then ran the whole sign-off and the project's own
checks. The sign-off figures matched ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass ss insertion: 255.2 ps within 350 ps
    pass ss skew: 22.2 ps within 80 ps
    SHIFT PASS
    RESET PASS
    slvt_check pass: SLVT 5.7% of cells, limit 25%

Not checked here
----------------

The DRC deck reads a sample of the die (74 windows of 10 um), so markers
outside them are not seen. Figures that touch the SRAMs rest on their typical
views and are estimates. The hand-off views (LEF, Liberty per corner, SPEF)
are not written yet.
