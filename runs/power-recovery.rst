Power recovery: register-bank clock gates
=========================================

Release 1.1 spent 15.14 mW of the block's own power at LANES 6 (15.91 mW at
LANES 8), and the clock tree and the registers' clock pins took most of it.
The run record *Power by unit, register bank and clock-tree level* found the
ingress, capture, scheduler, replica, state port and egress clocked on every
edge while most of their registers load once per packet, job or record, and
it estimated 4.07 mW of saving at LANES 6 from gating the banks with a rare
enable. Release 1.2 adds those gates. The plan is in the specification
(section Register-bank clock gates), and the design review's findings G1 to
G5 name its risks. This record gives what the gates did to power, cells,
timing and the clock at both lane counts.

The release 1.1 figures come from its runs tfe-lanes6 and tfe-lanes8 (routed
DEF sha256 d953f6b9 and 87846704). The release 1.2 figures come from two new
runs of the same names at commit 17548bb, ``make signoff
SIGNOFF_ARGS=--record`` and ``make signoff LANES=8 SIGNOFF_ARGS=--record``
(routed DEF sha256 107ce065 and 70abf7eb). An earlier build of release 1.2,
runs of the same names at commit b5d89a1 (routed DEF sha256 d9deb6e6 and
3c4f2323), repaired hold to 5 ps. Section `Hold margin for flat timing at
the top`_ compares the two. Both pass, and every own check
passed in both make runs::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the sign-off writes its figures to ``runs/signoff.csv``
instead of comparing them, which is why the record check is not applicable.

The gates
---------

A bank gets a gate when it holds about 16 flops or more and its enable is
rare. At LANES 6 synthesis gives 81 bank gates, with 7,069 of the 12,069
flops behind them, and the two unit gates of the stream and post domains
stay, so ``make closure-paths`` counts 83 gates at either lane count. Each
gate's enable is the bank's load condition, so the registers behind it lose
their feedback multiplexers. That takes the synthesized netlist from 53,588
to 45,912 cells at LANES 6 and from 56,651 to 48,406 at LANES 8 (runs
tfe-lanes6 and tfe-lanes8 of each release).

Release 1.2 also places spare cells for metal-only changes, in groups of 17
(inverters, buffers, NAND2, NOR2, AOI, OAI, an AO22 as a mux, two scan flops
and one tie) on a grid over the rows. That gives 28 groups of 476 cells at
LANES 6 and 34 groups of 578 at LANES 8, about 1% of the cells. Their inputs
are tied, their outputs open, and their flops are on the clock but off the
chains, so they count as clock sinks and not as flops of a chain.

Margins
-------

The repair margins are those of the run record *Repair margins and the
cells that the flow adds*. There, each stage's timing was compared with the
sign-off's on the same endpoints. Placement estimates were up to about 30 ps
optimistic for hold at the SRAM pins, global routes within 5.4 ps for setup
and 4.4 ps for hold at the 95th percentile, and the flow's own extraction
within 4.1 ps for setup and 5.7 ps for hold. So the tree stage repairs setup
with 10 ps and hold only where it misses, and global routes and the routed
repair use 5 ps for setup. Hold gets 6 ps more than its error on top of
that, 11 ps on global routes and 12 ps in the routed repair, for flat timing
at the top (section `Hold margin for flat timing at the top`_). The 12 ps
also cover the SRAMs' typical-only views, so their clock pins take no
uncertainty of their own. No hold repair pads an endpoint that already meets
its margin.

SRAM clocks and their writers
-----------------------------

Finding G1 held. With each SRAM clock buffer beside its nearest free-running
leaf, as in release 1.1, the SRAMs were clocked 35 ps after their now gated
writers at FF, and the first gated run (gated-l6-1) put 761 hold buffers
into the SRAM pins at LANES 6 (438 at the tree stage and 323 routed). The
tree stage (``flow/cts.tcl``) now tries each SRAM's buffer on every
free-running tree net within 60 um and keeps the one that clocks the SRAM
nearest to 25 ps before its earliest writer, by the estimate at SS.

=====================================  ==========  ==========  ==========  ==========
Hold buffers into SRAM pins            gated-l6-1  gated-l6-3  tfe-lanes6  tfe-lanes8
=====================================  ==========  ==========  ==========  ==========
SRAM clock buffer                      next to     25 ps       25 ps       25 ps
                                       leaf        ahead       ahead       ahead
hold kept at SRAM pins, routed         none        10 ps       12 ps       12 ps
at the tree stage                      438         0           0           0
in the routed repair                   323         366         295         11
=====================================  ==========  ==========  ==========  ==========

At LANES 6 most of the 295 buffers sit on the capture SRAMs' write data
(``wd_in``) behind the capture's packing registers (``u_capture.g_buffer``).
The worst hold into an SRAM at FF is then 10.2 ps at
``u_replica.u_rep3.u_macro/addr_in[4]`` at LANES 6 (release 1.1: 7.9 ps, at
SRAM write data) and 12.5 ps at ``u_replica.u_rep3.u_macro/we_in`` at
LANES 8 (``make closure-paths``).

The latency that the tree gives the SRAMs, by the tree stage's estimate at
SS, is 234.5 to 247.8 ps at LANES 6 and 224.3 to 241.9 ps at LANES 8, aimed
at 234.6 to 239.3 ps and 229.1 to 241.5 ps, 25 ps before the earliest writer
of each (``flow/cts.tcl`` log of each run). On the routed blocks the SRAM
clock pins are the earliest sinks: ``make clock-check`` reads the earliest
sink at 228.4 ps at SS (LANES 6, ``u_state_port.u_state.u_macro``) and
212.8 ps (LANES 8, ``u_capture.u_cap0.u_macro``), against the latest flop at
275.4 and 270.0 ps. This is most of the skew of 46.9 and 57.2 ps, against
15.6 and 16.0 ps in release 1.1. The early SRAM clock serves hold on the
write pins (address, data, enables), which take a clock-to-output and one
gate against the SRAM's hold time of 50 ps. It costs the write paths setup,
but no SRAM write or read path is among the 300 worst setup endpoints at SS,
so all have more than 78.2 ps (LANES 6) and 68.0 ps (LANES 8). Reads gain
what writes lose, since the read data leaves the SRAM earlier.

Cells that the flow adds
------------------------

``scripts/added_list.py`` lists every cell of the stage DEFs that the
synthesized netlist does not hold, with the stage that added it (the routed
repair's cells go with the route stage). It counts the spare cells apart
and fails on a missing DEF or a DEF cut short, as on two broken copies of
the LANES 6 folder::

    added_list FAIL: /tmp/added/broken/cut_short/eco.def: no COMPONENTS section, or the file is cut short
    added_list FAIL: /tmp/added/broken/no_route/route.def: No such file or directory

On the release 1.2 folders (LANES 6, then LANES 8) it printed::

    added_list: 5576 cells added by the flow (gpl 2042, place 1203, cts 1642, route 689), 476 spare cells counted apart
    added_list: 5257 cells added by the flow (gpl 2141, place 1099, cts 1548, route 469), 578 spare cells counted apart

``scripts/added_cells.tcl``, run in the layout tool on each ``eco`` database,
keeps the cells still in the routed block (5,138 and 4,722) and traces
them, and ``scripts/added_classes.py`` sorts them. At LANES 6 the three
steps were::

    python3 scripts/added_list.py build/flow/lanes6 build/added/lanes6.tsv
    ADDED_STAGE=eco ADDED_LIST=build/added/lanes6.tsv ADDED_OUT=build/added/lanes6.cells.tsv \
        FLOW_WORK=build/flow/lanes6 THREADS=4 <layout tool> -no_init -no_splash -exit -threads 4 scripts/added_cells.tcl
    python3 scripts/added_classes.py L6=build/added/lanes6.cells.tsv

The release 1.1 columns are those of the repair-margins record.

====================================  =======  =======  =======  =======
Class                                 L6 1.1   L6 1.2   L8 1.1   L8 1.2
====================================  =======  =======  =======  =======
fan-out trees (gpl)                      2035     1085     1734      998
fan-out trees (place)                       0        0      465      199
fan-out trees (cts)                         0      299        0      136
fan-out trees (route)                       0        0        0       21
repair_design, max slew                     9        9        3        3
logic rebuilt by timing repair           1341     1175        0      829
hold, input port to register (cts)         48       43       49       54
hold, input port to register (route)       31       15       43       19
hold, into SRAM pins (cts)                396        0      343        0
hold, into SRAM pins (route)              208      295      201       11
hold, register to register (cts)           65        0        7        0
hold, register to register (route)        133        2      115       31
hold, scan stitching (cts)                724       11      618        9
hold, scan stitching (route)             1021      377      914      387
port buffers                              207      207      207      207
tie cells                                 213      316      213      316
repair, rebuilt and hold                 6011     3311     4492     2697
with ties and port buffers               6431     3834     4912     3220
clock tree                                440      581      466      771
scan enable tree                          733      723      732      731
total added                              7604     5138     6110     4722
spare cells, apart                          0      476        0      578
====================================  =======  =======  =======  =======

The aim was a third fewer repair buffers, rebuilt gates and hold buffers
than 5,819 at LANES 6, so at most 3,879. The 5,819 is the sum of those three
classes in the specification's table of cells by unit (2,052, 1,239 and
2,528), which holds release 1.0's figures. Release 1.2 adds 3,311 of them at
LANES 6, so the aim is met. The same classes give 6,011 in the listing of
release 1.1's run tfe-lanes6, and
release 1.2 has 45% fewer at LANES 6 and 40% fewer at LANES 8 (2,697
against 4,492). With the ties and port buffers counted too, release 1.2
adds 3,834 and 3,220 against 6,431 and 4,912. The clock tree, the
scan-enable tree and the spares are left out of both counts.

Four LANES 6 listings show where the cells went. gated-l6-1 is the first
gated run, gated-l6-3 the flow with the SRAM lead and 10 ps at the SRAM
pins, and tfe-lanes6 at b5d89a1 the earlier build of release 1.2, which
also keeps the flops of one clock net together within each window of 64
flops of a scan chain (``flow/stitch.tcl``) and repairs hold to 5 ps.
tfe-lanes6 at 17548bb is the release, with hold repaired to 11 and 12 ps. Between the last two, run gated-l6-4 (25 ps lead,
5 ps, chains stitched by location alone) signed off with 50,489 routed
cells, and it was not listed by class.

=====================================  ==========  ==========  ==========  ==========
LANES 6                                gated-l6-1  gated-l6-3  b5d89a1     17548bb
=====================================  ==========  ==========  ==========  ==========
routed cells                           51,000      50,721      49,960      50,312
repair buffers and max slew            1,305       1,384       1,393       1,393
logic rebuilt by timing repair         1,325       1,417       1,175       1,175
hold buffers                           1,453       1,031       391         743
of which scan stitching                634         602         75          388
of which into SRAM pins                761         366         259         295
ties and port buffers                  523         523         523         523
repair, rebuilt and hold               4,083       3,832       2,959       3,311
with ties and port buffers             4,606       4,355       3,482       3,834
=====================================  ==========  ==========  ==========  ==========

Hold margin for flat timing at the top
--------------------------------------

A top that times the block flat, with its netlist and extraction, reads
hold inside the block 4 to 6 ps worse than the block's own sign-off does.
The earlier build repaired hold to 5 ps and its sign-off read 3.7 ps at
LANES 6 and 2.6 ps at LANES 8 at FF. Timed again on its sign-off's FF
extraction, it had 41 endpoints at LANES 6 and 47 at LANES 8 under 7 ps,
nearly all scan inputs of flops, some fed from ``scan_in`` or a data port.
A flat top could have missed hold at them. The route stage now repairs hold
to 11 ps and the routed repair to 12 ps, which is the error of each stage
against the sign-off plus 6 ps, and the SRAM clock pins lose the 5 ps of
uncertainty that they had on their own. The routed repair found ``ff_func``
within its margin at 7.2 ps (LANES 6) and 1.1 ps (LANES 8) and added 149
hold buffers at LANES 6 (135 and 14 in its two rounds) and 125 at LANES 8.

=============================  =========  =========  =========  =========
Figure                         L6 5 ps    L6 12 ps   L8 5 ps    L8 12 ps
=============================  =========  =========  =========  =========
routed cells                   49,960     50,312     52,516     52,832
hold buffers                   391        743        195        511
repair, rebuilt and hold       2,959      3,311      2,381      2,697
hold at FF (ps)                3.7        9.0        2.6        8.7
hold at TT (ps)                10.6       18.7       12.4       18.0
setup, func SS (ps)            31.4       30.7       23.0       23.8
hold into an SRAM at FF (ps)   8.2        10.2       above 12   12.5
own power (mW)                 7.86       7.86       8.40       8.41
=============================  =========  =========  =========  =========

The 5 ps columns are the earlier build's runs at b5d89a1, the 12 ps columns
the release's at 17548bb. Setup moved by under 1 ps, and the flow-added
cells stay within the aim of 3,879 at LANES 6.

Power
-----

``make power-groups`` divides the sign-off's power (workload, func mode,
SS) by group. Own power is the clock tree, registers and logic, with the
SRAMs aside, and it is the sum before rounding. The targets were at most 12.1 mW at LANES 6 and 12.7 mW at
LANES 8, 20% below release 1.1.

====================  =======  =======  =======  =======
Group (mW)            L6 1.1   L6 1.2   L8 1.1   L8 1.2
====================  =======  =======  =======  =======
clock tree            3.91     2.43     4.08     2.46
registers             9.51     3.77     9.81     4.04
logic                 1.72     1.67     2.02     1.90
own power             15.14    7.86     15.91    8.41
SRAMs (7)             42.74    42.74    42.74    42.74
total                 57.88    50.60    58.65    51.15
SRAMs at 3 mW each    36.14    28.86    36.91    29.41
of which leakage      1.24     1.33     1.30     1.35
====================  =======  =======  =======  =======

Own power fell by 48% at LANES 6 and 47% at LANES 8, well inside both
targets. The saving, 7.28 mW at LANES 6, is nearly twice the 4.07 mW that
the bank table estimated.

Power by unit comes from ``make power-analysis POWER_ANALYSIS_MODE=--units-only``
(and ``LANES=8``) on the earlier build's runs tfe-lanes6 and tfe-lanes8 at
b5d89a1, and was not run again on the release layouts. Their own power was
7.86 and 8.40 mW, so the release's extra hold buffers cost under 0.01 mW. The
full analysis with the banks stops on the gated design at a consistency check
that it makes, in the loop filter behind the post gate::

    power_analysis FAIL: bank u_loop_filter.gain_product: a flop toggles in 0.1201 of the cycles, the enable is high in 0.0375

The check compares a flop's toggles in the sign-off's activity with its
bank's load duty counted in the simulation, per edge of the bank's own clock.
We suspected that behind two gates in series the two sides no longer count
the same edges, but the cause was not run down here, so the bank table after
the gates is not given. The metal-only change record (section Findings of
the review of release 1.2) found the cause, a counter without reset that
feeds its own gate's enable, mended the analysis and gives the bank table
and power by unit on the release layouts.
The workload run itself passes in the project's simulator at both lane counts
(483,581 cycles, no mismatch). Spare flops are counted in "other". Each
figure is the unit's registers, logic and its share of the clock leaves, in
mW, SRAMs aside (release 1.1 from the power-analysis record)::

    =============  =======  =======  =======  =======
    Unit (mW)       1.1 L6   1.2 L6   1.1 L8   1.2 L8
    =============  =======  =======  =======  =======
    ingress          0.726    0.140    0.735    0.133
    capture          1.141    0.379    1.145    0.372
    scheduler        1.031    0.305    1.018    0.310
    sample reader    0.278    0.144    0.284    0.149
    interpolators    1.686    1.673    1.716    1.686
    lanes            1.494    1.478    2.047    1.988
    derotator        0.884    0.753    0.914    0.713
    replica          1.134    0.307    1.138    0.303
    discriminator    0.970    0.991    1.088    1.084
    loop filter      0.991    0.056    1.007    0.054
    state port       1.719    0.102    1.724    0.114
    egress           2.408    0.303    2.410    0.317
    clock tree       0.669    1.092    0.680    1.039
    other            0.005    0.134    0.003    0.141
    =============  =======  =======  =======  =======
    total           15.136    7.857   15.909    8.403
    =============  =======  =======  =======  =======

The control units, whose registers load once per packet, job or record,
fell most: the state port from 1.72 to 0.10 mW, the egress from 2.41 to
0.30 mW and the loop filter from 0.99 to 0.06 mW at LANES 6. The datapath
units that load on most cycles (interpolators, lanes, discriminator) did
not change, as the plan expected. The upper clock tree grew from 0.67 to
1.09 mW at LANES 6, since it now drives 83 gates and their subtrees.

Cells and utilization
---------------------

=================================  ========  ========  ========  ========
Figure                             L6 1.1    L6 1.2    L8 1.1    L8 1.2
=================================  ========  ========  ========  ========
synthesized cells                  53,588    45,912    56,651    48,406
synthesized cell area (um2)        7,800.8   6,960.7   8,191.8   7,325.2
utilization at the floorplan       53.0%     50.45%    54.12%    51.54%
routed cells, taps and fill aside  59,762    50,312    62,542    52,832
cell area (um2)                    8,922.9   8,106.0   9,329.5   8,496.2
core filled by cells and SRAMs     56.7%     54.2%     57.9%     55.4%
SLVT share                         5.1%      6.9%      5.9%      6.9%
=================================  ========  ========  ========  ========

The floorplan figures come from ``make layout-checks`` and the SLVT share
from ``make slvt-check`` in each run. The other figures are the sign-off's.

Timing
------

Worst slack in ps from the sign-off, equal to ``make closure-paths`` within
0.1 ps. Hold is the same in both modes at every corner in all four runs.
Release 1.1 recorded the shift setup at SS only.

===================  ========  ========  ========  ========
Check                L6 1.1    L6 1.2    L8 1.1    L8 1.2
===================  ========  ========  ========  ========
setup, func SS       28.6      30.7      31.3      23.8
setup, func TT       192.8     221.7     159.6     186.3
setup, func FF       243.1     265.4     221.4     239.1
setup, shift SS      5,623.4   5,625.4   5,586.5   5,606.3
setup, shift TT                5,728.4             5,721.6
setup, shift FF                5,782.2             5,780.1
hold, SS             25.6      28.8      24.5      25.4
hold, TT             15.6      18.7      15.9      18.0
hold, FF             7.9       9.0       8.0       8.7
===================  ========  ========  ========  ========

The worst hold at FF is now the ingress beat register behind
``s_axis_tdata[17]`` at LANES 6 and a scan hop into
``u_derotator.x0[29]`` at LANES 8. The routed repair ended at +12.1 and
+12.0 ps by the flow's own extraction, and the sign-off reads 3.1 and
3.3 ps less, within the 5.7 ps that the repair-margins record found.

The one-cycle loops, the long hops and the new group of clock-gate enables,
setup at SS and hold at FF in ps (``make closure-paths``):

=====================================  ============  ============  ============  ============
Group                                  L6 1.1        L6 1.2        L8 1.1        L8 1.2
=====================================  ============  ============  ============  ============
NCO phase accumulate                   71.7 / 41.6   63.6 / 39.6   94.6 / 44.6   60.3 / 28.9
worst lane accumulate                  90.9 / 27.4   67.5 / 28.7   86.2 / 28.4   58.2 / 33.6
sample broadcast and replica mux       275.5 / 20.1  304.2 / 15.3  339.0 / 16.2  310.7 / 11.4
clock-gate enables, 83 gates                         42.2 / 80.5                 50.4 / 87.4
=====================================  ============  ============  ============  ============

The worst enables are the scheduler's longest-job gate at LANES 6 and its
longest-capture gate at LANES 8, the 32-bit compares that finding G3
named. Every loop and enable path is timed in the clock's own group over
one full period, and no exception was added.

Clock
-----

``make clock-check`` gives the latest sink and the skew at each corner. The
sinks are the flops, the 7 SRAM clock pins and the spare flops (56 at
LANES 6, 68 at LANES 8). The slew is the sign-off's worst clock pin at TT.

=============================  ================  ================  ================  ================
Figure (ps)                    L6 1.1            L6 1.2            L8 1.1            L8 1.2
=============================  ================  ================  ================  ================
clock sinks                    12,076            12,132            12,495            12,563
insertion, SS / TT / FF        248.5 / 195.1 /   275.4 / 211.3 /   233.9 / 184.3 /   270.0 / 209.9 /
                               168.6             176.2             159.1             179.9
skew, SS / TT / FF             15.6 / 14.7 /     46.9 / 35.1 /     16.0 / 16.3 /     57.2 / 42.3 /
                               16.6              27.6              18.2              36.5
clock slew at TT               35.6              35.2              35.9              34.7
=============================  ================  ================  ================  ================

The earliest sink at SS is an SRAM in both release 1.2 runs
(``u_state_port.u_state`` at 228.4 ps at LANES 6, ``u_capture.u_cap0`` at
212.8 ps at LANES 8), since the SRAMs are now clocked ahead of their writers
on purpose, and that lead is most of the larger skew. Both stay inside the
350 ps and 80 ps limits, and the insertion stays below the 290 to 310 ps that
finding G4 feared.

Other checks
------------

Static IR drop from the sign-off at SS, each SRAM counted at 6.1 mW:

====  ==============  ==============  ==============  ==============
Rail  L6 1.1          L6 1.2          L8 1.1          L8 1.2
====  ==============  ==============  ==============  ==============
VDD   8.88 mV, 1.41%  7.74 mV, 1.23%  8.16 mV, 1.30%  8.77 mV, 1.39%
VSS   8.57 mV, 1.36%  8.10 mV, 1.29%  8.64 mV, 1.37%  8.29 mV, 1.32%
====  ==============  ==============  ==============  ==============

At LANES 8 the worst VDD drop moved to a clock leaf buffer
(``clkbuf_leaf_0_clk_trunk_3`` at 69.9, 82.9 um). ``make scan-sim`` traced
16 chains of 754 to 755 flops (LANES 6) and 780 to 781 (LANES 8) with the
spare flops off them, ``make reset-sim`` passed from an unknown and three
random starts, the timing models agreed with flat timing (``model check
func: 0 failures``, and the same for shift) and the two abstracts are equal.
The mutants check caught 27 of 30 and 17 of 20 at LANES 6, and 27 of 30 and
16 of 20 at LANES 8.

What stays open
---------------

- The floorplan starts at 50.45% of the core at LANES 6 and 51.54% at
  LANES 8, both below the layout check's band, because the gates took out
  the feedback multiplexers in the frozen outline. Both are listed in
  ``signoff/pending``::

      OPEN utilization: 50.45% of the core, 53% +/- 1 wanted (listed in signoff/pending)
      OPEN utilization: 51.54% of the core, 53% +/- 1 wanted (listed in signoff/pending)

- Of the 3,834 cells counted with the ties and port buffers at LANES 6,
  2,559 are fan-out trees and logic rebuilt by setup repair. The
  repair-margins record showed that the trees answer the Liberty's slew
  limit and cannot be taken out. The 316 ties hold the D pins of flops that
  load a constant (214 interpolator product bits, 47 bits of the state
  port's reply header, 48 in the loop filter's words and 7 in the sample
  reader), which would go only with those flops in the RTL. (The metal-only
  change record counts 317 such flops: a 48th reply header bit stays on
  synthesis's own tie.) Scan stitching
  across gated branches cost 602 hold buffers in gated-l6-3, before the
  chains kept each clock net together, 75 at a 5 ps margin and 388 at the
  release's 11 and 12 ps. It is the largest hold class, ahead of the capture
  SRAMs' write data.
- Hold at FF is 9.0 ps at LANES 6 and 8.7 ps at LANES 8, against 7.9 and
  8.0 ps in release 1.1. The 6 ps kept for the top rest on the figure of 4
  to 6 ps for flat timing of a block in a top, not on a top of our own.

Not run
-------

- The bank table after the gates (``make power-analysis`` stops at its duty check on the gated design, above); power by unit is given.
- The release bars and a build from a fresh clone. Both runs used the
  working tree's build folder, rebuilt from the route stage at 17548bb.
- Power by unit on the release layouts (above).
- The listings of gated-l6-2 and gated-l6-4 by class.
- The SRAMs still have typical views only, so their hold, power and IR
  figures are estimates.
