TFE integration notes
=====================

The TFE is one flat hard block, 218.592 by 149.04 um, with one clock
(``clk_core``, 813.8 ps), one synchronous reset, one supply pair and 16 scan
chains. Its seven SRAMs stand in a band along the north edge and all signal
pins are on the west, east and south edges. The cluster places 16 copies of
it on the clock spine. These notes give what the cluster needs to place,
route, time and power the block in release 2.3, which mends four port rules
that release 2.2 broke and times the scan enable in the shift mode, at six
lanes and at eight. The ports and their protocols are specified in the TFE
interface document.

Changes from release 2.2
------------------------

Release 2.3 runs ``clk_core`` at release 2.2's 813.8 ps and mends four rules
of the TFE interface and the specification that release 2.2 broke at its
ports (TFE specification, section Release 2.3, port mends). Each mend
changes the RTL of one or two units and shows at the ports only in the case
that its rule covers:

=============================  ================================================
Rule                           Release 2.3
=============================  ================================================
a user write against the       The state port takes the user's active flag with
prefetch                       the prefetched word, in the same cycle, and a
                               user found inactive there gets no job. A write
                               that clears the flag either comes first and
                               leaves no job, or stands after the job.
a PRACH request just after     The pending request counts as taken from the
the capture that takes the     cycle after the last sample of the PRACH capture
pending one                    that takes it, so a new request that ends after
                               that sample is accepted (TFE interface, section
                               Configuration packets).
the longest DMRS job           Each capture buffer has a timer of its own, so
(target 6)                     the end of another capture's last window no
                               longer stops the count.
``s_axis_tready`` in reset     The port's own reset register drives it low from
                               E0 + 1, one edge before the units take the
                               reset, so no beat transfers into units in reset
                               (TFE interface, section Reset).
=============================  ================================================

The shift constraints no longer hold ``scan_en``. The shift mode times its
paths to the SE pin of every scan flop and to the test enable of every
clock gate at 10 ns, with setup and hold, and the func mode still holds it
at 0 (TFE specification, section Timing budgets). The layout flow repairs
hold on ``scan_en`` against an input 10 ps early, as on ``scan_in``. The
base-layer revision is 8'h23. The floorplan, the pin file, the power grid
and the func constraints are those of release 2.2, and the mended RTL has
34 more flops at each lane count and the same 107 clock gates.

The changes that matter to the cluster are these:

* The outline, the signal pins, the supply pins and the abstract are those
  of release 2.2, so a release 2.3 block drops into release 2.2's instance
  slot, and the cluster's floorplan and its grid over the block stay as
  they are. The LANES 6 abstract places the signal pins where release 2.2's
  did (see `Pins`_), and the LANES 8 abstract equals the LANES 6 abstract
  shape for shape (see `Six lanes and eight`_).
* The func clock stays at 813.8 ps and the shift mode at 10 ns. The port
  budgets of the func mode are those of release 2.2 (TFE specification,
  section Timing budgets). In the shift mode ``scan_en`` is now timed like
  the other inputs, with 4,000 ps outside the block (see `Scan`_).
* Every other view is new: the GDS, both netlists, the SPEF, the timing
  models and the SDC (see `Views`_). The shift models now carry setup and
  hold arcs from ``scan_en``, the clock insertion has moved by up to 5.5 ps
  (table below) and the port figures of the models by up to 66 ps (see
  `Timing models against the routed block`_), so a top that times the
  block through a model must read the release 2.3 models.
* A read of target 8 returns ``64'h0000_0000_1000_2306`` at LANES 6 and
  ``64'h0000_0000_1000_2308`` at LANES 8, that is base-layer revision
  8'h23, metal revision 0 and word format 1 (TFE interface, section Build
  identification). The controller reads it as before and takes the lane
  count from bits [7:0].
* ``s_axis_tready`` now falls at E0 + 1 in every reset, one edge earlier
  than in release 2.2, and rises at R0 + 2 as before (see `Clock and
  reset`_). The other three mends show only in the outcomes that the
  table above gives.
* The scan chains hold 11,704 flops at LANES 6 and 12,108 at LANES 8, 34
  more than in release 2.2, so one load takes 732 and 757 shift cycles (see
  `Scan`_). The spare cells stand in 32 groups at both lane counts, where
  release 2.2 had 26 at LANES 6 (see `Spare cells`_).
* The block's own power rises from 7.04 to 7.25 mW at LANES 6 and from
  7.73 to 7.75 mW at LANES 8 (table below).

The power by group comes from the workload at SS, with each SRAM counted at
the specification's 3 mW (see `Power`_), in mW:

===============================  =============  =============
Group, LANES 6 / LANES 8         Release 2.2    Release 2.3
===============================  =============  =============
clock tree                       2.16 / 2.26    2.30 / 2.25
registers                        3.11 / 3.47    3.20 / 3.49
logic                            1.77 / 2.01    1.75 / 2.01
own power, the three above       7.04 / 7.73    7.25 / 7.75
of which cell leakage            0.29 / 0.33    0.31 / 0.32
dynamic, own power less leakage  6.75 / 7.40    6.93 / 7.43
SRAMs (7)                        21.00 / 21.00  21.00 / 21.00
budget total                     28.04 / 28.73  28.25 / 28.75
===============================  =============  =============

The figures are rounded one by one, so at LANES 6 the dynamic power reads
6.93 mW where 7.25 less 0.31 would give 6.94. Both lane counts stay within
the aims of release 2.2 (TFE specification, section Release 2.2, power and
leakage recovery). ``make power-groups`` divides the cell leakage of release
2.3 by threshold flavour, fill and taps aside:

==========================  ===============  =============
Flavour, LANES 6 / LANES 8  Cells            Leakage (mW)
==========================  ===============  =============
SLVT                        1,600 / 1,378    0.129 / 0.127
LVT                         7,453 / 8,273    0.120 / 0.125
RVT                         38,351 / 40,510  0.065 / 0.069
==========================  ===============  =============

SLVT takes 41.1% of the cell leakage at LANES 6 and 39.6% at LANES 8, and
3.4% and 2.7% of the cells (release 2.2: 34.1% and 38.5% of the leakage,
2.7% and 2.8% of the cells).

====================================  ==================  ==================
Figure, LANES 6 / LANES 8             Release 2.2         Release 2.3
====================================  ==================  ==================
clock period                          813.8 ps            813.8 ps
setup at SS, worst endpoint           25.5 / 24.1 ps      20.3 / 20.7 ps
hold at FF, worst endpoint            8.9 / 10.0 ps       10.7 / 9.2 ps
NCO phase loop, setup at SS           85.9 / 84.6 ps      84.3 / 84.3 ps
worst lane accumulate, setup at SS    84.3 / 86.2 ps      86.1 / 85.7 ps
clock insertion inside the block, SS  273.3 / 284.1 ps    267.8 / 282.4 ps
skew inside the block, SS             57.0 / 50.7 ps      40.9 / 43.8 ps
clock slew at TT                      38.4 / 38.8 ps      38.2 / 39.5 ps
power, workload at SS                 52.09 / 52.78 mW    52.29 / 52.79 mW
own power                             7.04 / 7.73 mW      7.25 / 7.75 mW
SLVT share of the cells               2.7 / 2.8%          3.4 / 2.7%
IR drop, worst rail                   1.28 / 1.41%        1.28 / 1.40%
scan flops                            11,670 / 12,074     11,704 / 12,108
cells after synthesis                 42,597 / 44,916     42,956 / 45,335
cells in the routed block             46,717 / 49,900     47,404 / 50,161
flow-added cells                      2,795 / 3,574       3,611 / 3,796
die area, both lane counts            32,579 um2          32,579 um2
spare cell groups                     26 / 32             32 / 32
spare cells                           442 / 544           544 / 544
spare cells in use                    0 / 0               0 / 0
clock gates                           107 / 107           107 / 107
====================================  ==================  ==================

The flow-added cells are the repair buffers, rebuilt gates, hold buffers and
slew buffers of ``make unit-area`` on the routed block. At LANES 6 they
count 1,634, 1,260, 710 and 7, and at LANES 8 1,631, 963, 1,182 and 20.

Release 2.3's figures come from its record runs tfe-lanes6 and tfe-lanes8
(``make signoff SIGNOFF_ARGS=--record THREADS=8`` and ``make signoff LANES=8
SIGNOFF_ARGS=--record THREADS=8``), built from commit 7e0e195, and from the
project's own checks that each make run ran on the same routed block. Both
gave SIGNOFF PASS, on the routed DEFs with sha256 fd98ec26 and 32502453, and
every own check passed at both lane counts. Release 2.2's figures are those
of its record runs (see `Changes from release 2.1 to 2.2`_). Every figure in
the sections below is from the release 2.3 runs unless it names another
release.

At LANES 6 the worst setup path at SS runs from
``u_discriminator.disc_freq_error[3]`` into
``u_loop_filter.freq_steps[19]``, at 20.3 ps, and the worst port path is
``upd_ready`` into the update FIFO's read pointer, at 27.6 ps. The one-cycle
loops keep 84.3 ps on the NCO phase and 86.1 ps on the worst lane accumulate
(``make closure-paths``), above the leakage recovery's floor of 80 ps. Hold
keeps 6 ps beyond the constraints' 8 ps of uncertainty at every endpoint,
for a top that times the block flat (TFE specification, section Timing
budgets). The worst hold at FF is 10.7 ps, on a write data pin of
``u_cap0``, which rests on the SRAMs' typical-only views, and the worst
hold into a register is 10.8 ps, from ``rst_core_n`` into the reset port
register ``rst_port_n``. At LANES 8 the worst setup path at SS runs from
``u_ingress.beat_data[28]`` into ``u_egress.res_free[4]``, at 20.7 ps, and
the worst port path is ``upd_ready`` into ``u_egress.upd_valid``, at
26.4 ps. The LANES 8 loops keep 84.3 ps on the NCO phase and 85.7 ps on the
worst lane accumulate. The worst hold at FF is 9.2 ps, on a write data pin
of ``u_rep0``, and the worst hold into a register is 10.6 ps, on the scan
input of ``u_replica.g_bank_word[0].word[8]``.

Changes from release 2.1 to 2.2
-------------------------------

Release 2.2 runs ``clk_core`` at release 2.1's 813.8 ps and spends less
power on the same workload (TFE specification, section Release 2.2, power
and leakage recovery). The RTL changes in two places. The NCO's phase add
and each lane's accumulate are back in release 2.0's operator form, which
synthesis builds with fewer cells than release 2.1's prefix adders, and 21
more register banks have clock gates of their own, 107 gates in all. The
layout changes in three. The clock tree's leaves, loop buffers and SRAM
clock buffers are LVT below a trunk of three SLVT buffers. A leakage
recovery stage after routing swaps SLVT and LVT cells that have slack to a
higher threshold of the same footprint, so no cell moves and no wire
changes. The layout's repair keeps its input hold margin on the ingress and
scan ports only. No latency in cycles changes.

The changes that matter to the cluster are these:

* The outline, the signal pins, the supply pins and the abstract are those
  of release 2.1, so a release 2.2 block drops into release 2.1's instance
  slot, and the cluster's floorplan and its grid over the block stay as
  they are. The flow reads the same floorplan, pin file and power grid
  scripts, and the LANES 6 abstract places every signal pin where release
  2.1's did (see `Pins`_). The LANES 8 abstract equals the LANES 6 abstract
  shape for shape (see `Six lanes and eight`_).
* The func clock stays at 813.8 ps and the shift mode at 10 ns. The port
  budgets inside the block are those of release 2.1 (TFE specification,
  section Timing budgets).
* Every other view is new: the GDS, both netlists, the SPEF, the timing
  models and the SDC (see `Views`_). The LVT tree is slower than release
  2.1's SLVT tree, so the clock insertion inside the block grows from 249.2
  to 273.3 ps at SS at LANES 6 and from 251.9 to 284.1 ps at LANES 8
  (table below), and a top that times the block through a model must read
  the release 2.2 models.
* A read of target 8 returns ``64'h0000_0000_1000_2206`` at LANES 6 and
  ``64'h0000_0000_1000_2208`` at LANES 8, that is base-layer revision
  8'h22, metal revision 0 and word format 1 (TFE interface, section Build
  identification). The controller reads it as before and takes the lane
  count from bits [7:0].
* No port changes its behaviour. The result port register
  ``m_axis_tdata`` now sits behind a clock gate of its own, which opens
  when the result FIFO pops. The pop comes from ``m_axis_tready`` through
  two gates, as the update port's gate takes ``upd_ready``. The register's
  load condition also stays on its data, so ``m_axis_tdata`` keeps its last
  word while the port is idle outside reset, as before (TFE interface,
  section Reset). ``m_axis_tuser`` and ``m_axis_tlast`` stay on the
  free-running clock.
* The scan chains held the same 11,670 and 12,074 flops. With fewer cells
  the spare cells stood in 26 groups at LANES 6 and 32 at LANES 8, where
  release 2.1 had 32 and 33.
* The block's own power falls from 8.55 to 7.04 mW (18%) at LANES 6 and
  from 9.35 to 7.73 mW (17%) at LANES 8 (tables below).

The power by group comes from the workload at SS, with each SRAM counted at
the specification's 3 mW (see `Power`_), in mW. The aims are those of the
TFE specification, section Release 2.2, power and leakage recovery: an own
power of at most 8.0 and 8.7 mW, no more energy per cycle than release 2.0
(so a dynamic power of at most 7.96 and 8.66 mW) and no more cell leakage
than release 2.0's 0.58 and 0.56 mW.

===============================  =============  ==============  ===========
Group, LANES 6 / LANES 8         Release 2.1    Release 2.2     Aim
===============================  =============  ==============  ===========
clock tree                       2.73 / 2.97    2.16 / 2.26
registers                        3.92 / 4.21    3.11 / 3.47
logic                            1.90 / 2.17    1.77 / 2.01
own power, the three above       8.55 / 9.35    7.04 / 7.73     8.0 / 8.7
of which cell leakage            0.60 / 0.64    0.29 / 0.33     0.58 / 0.56
dynamic, own power less leakage  7.95 / 8.71    6.75 / 7.40     7.96 / 8.66
SRAMs (7)                        21.00 / 21.00  21.00 / 21.00
budget total                     29.55 / 30.35  28.04 / 28.73
===============================  =============  ==============  ===========

At LANES 6 release 2.2 meets all three aims. The clock tree falls by
0.57 mW, the registers by 0.81 mW and the logic by 0.13 mW, and the cell
leakage falls from 0.60 to 0.29 mW, half of release 2.0's. At LANES 8 it
meets them as well. The clock tree falls by 0.71 mW, the registers by
0.74 mW and the logic by 0.16 mW, and the cell leakage falls from 0.64 to
0.33 mW, below the aim of 0.56 mW. The groups are rounded one by one, so at
LANES 8 they add up to 7.74 mW against the own power of 7.73 mW.

``make power-groups`` divides the cell leakage by threshold flavour, fill
and taps aside:

=======  ======  =====  ======  =====
Flavour  Release 2.1    Release 2.2
-------  -------------  -------------
LANES 6  Cells   mW     Cells   mW
=======  ======  =====  ======  =====
SLVT     4,403   0.449  1,284   0.098
LVT      10,171  0.089  7,330   0.125
RVT      34,694  0.063  38,103  0.065
=======  ======  =====  ======  =====

=======  ======  =====  ======  =======
Flavour  Release 2.1    Release 2.2
-------  -------------  ---------------
LANES 8  Cells   mW     Cells   mW
=======  ======  =====  ======  =======
SLVT     4,443   0.480  1,397   0.127
LVT      10,369  0.093  8,406   0.136
RVT      37,110  0.066  40,097  0.067
=======  ======  =====  ======  =======

SLVT now takes 34.1% of the cell leakage at LANES 6, against 74.7% in
release 2.1, and 2.7% of the cells, against 8.9%. At LANES 8 it takes 38.5%
of the cell leakage, against 75.1%, and 2.8% of the cells, against 8.6%. The
LVT cells are fewer than in release 2.1 but leak more, because the clock
tree's buffers, which leaked most in release 2.1, are now LVT.

====================================  ================  ==================
Figure, LANES 6 / LANES 8             Release 2.1       Release 2.2
====================================  ================  ==================
clock period                          813.8 ps          813.8 ps
setup at SS, worst endpoint           23.4 / 26.1 ps    25.5 / 24.1 ps
hold at FF, worst endpoint            10.2 / 10.5 ps    8.9 / 10.0 ps
clock insertion inside the block, SS  249.2 / 251.9 ps  273.3 / 284.1 ps
skew inside the block, SS             47.2 / 52.1 ps    57.0 / 50.7 ps
power, workload at SS                 53.60 / 54.40 mW  52.09 / 52.78 mW
own power                             8.55 / 9.35 mW    7.04 / 7.73 mW
SLVT share of the cells               8.9 / 8.6%        2.7 / 2.8%
scan flops                            11,670 / 12,074   11,670 / 12,074
cells in the routed block             49,268 / 51,922   46,717 / 49,900
die area, both lane counts            32,579 um2        32,579 um2
spare cell groups                     32 / 33           26 / 32
spare cells                           544 / 561         442 / 544
spare cells in use                    0 / 0             0 / 0
clock gates                           86 / 86           107 / 107
====================================  ================  ==================

Release 2.2's figures come from its record runs, whose rows the sign-off
record keeps as tfe-lanes6-release-2.2 and tfe-lanes8-release-2.2, and from
the project's own checks that each make run ran on the same routed block.
Both gave SIGNOFF PASS, on the routed DEFs with sha256 b9e5e778 and
b7ec44ae, and every own check passed at both lane counts. The release build,
both lane counts from one fresh clone of the release commit f31a181, gave
the same routed DEFs and SIGNOFF PASS with the release bars (release record
*Release 2.2*). Release 2.1's figures are those of its record runs (routed
DEF sha256 feba8b1e and 076f3bd9).

In release 2.2 the worst setup path at SS at LANES 6 was ``upd_ready`` into
the enable of the update port's clock gate, at 25.5 ps, and the worst
register path was an interpolator product, at 26.7 ps. The one-cycle loops
kept more than in release 2.1: 85.9 ps on the NCO phase and 84.3 ps on the
worst lane accumulate (45.6 and 57.8 ps in release 2.1, ``make
closure-paths``), which cleared the leakage recovery's floor of 80 ps on
them. The worst hold at FF was 8.9 ps at LANES 6, from
``u_capture.g_buffer[0].g_packed[2].sample[21]`` into the scan input of
``u_derotator.x1[13]``, and the nearest SRAM pin was a write data pin of
``u_rep0``, at 9.4 ps. At LANES 8 the worst setup path at SS was
``upd_ready`` into ``u_egress.upd_popped``, at 24.1 ps, and the worst hold
at FF was 10.0 ps, from ``u_loop_filter.wb_fields[222]`` into
``u_state_port.pending_wb_word[222]``. The LANES 8 loops kept 84.6 ps on
the NCO phase and 86.2 ps on the worst lane accumulate, and the nearest SRAM
pin was a write data pin of ``u_cap1``, at 10.7 ps.

Changes from release 2.0 to 2.1
-------------------------------

Release 2.1 was the 1,228.8 MHz grade of release 2.0. It ran ``clk_core``
at 813.8 ps where release 2.0 ran at 904.2 ps (1,105.92 MHz), in release
2.0's outline, pins and abstract, so it dropped into release 2.0's instance
slot. The NCO's phase add took a prefix adder, each lane's accumulate was
split at the product's width, and the two egress FIFOs kept their empty
flags in registers (TFE specification, section Release 2.1, the 1,228.8 MHz
grade). No latency in cycles and no port behaviour changed. The delays
outside the block stayed in ps (360 ps at the ingress, 450 ps at the update
port and 405 ps at the result port), so the port budgets inside it became
90.4 ps shorter. Target 8 read ``64'h0000_0000_1000_2106`` and
``64'h0000_0000_1000_2108``. The block's own power rose with the clock, from
7.74 to 8.55 mW at LANES 6 and from 8.35 to 9.35 mW at LANES 8, and SLVT
cells, 8.9% and 8.6% of the cells, took three quarters of the cell leakage.
The empty flags added one flop each to the scan chains, and at LANES 8 the
spare cells stood in 33 groups where release 2.0 had 32.

Changes from release 1.3 to 2.0
-------------------------------

Release 2.0 was a full build on new base layers. Its RTL kept no flop that
loads a constant, put three more registers behind clock gates of their own
(86 in all) and took the metal revision from four gates that a metal-only
change can rewire (TFE specification, section Release 2.0). Both lane counts
moved to a new outline of 218.592 by 149.04 um (32,579 um2, against release
1.3's 34,398 um2) with 10 supply pins per net where release 1.3 had 11, so a
release 2.0 block does not fit a release 1.x instance slot, and every view
was new. ``upd_data[63:56]`` became constant zero outputs without timing
arcs, and ``upd_data`` holds its last word while ``upd_valid`` is low
outside reset. Target
8 reads ``64'h0000_0000_1000_2006`` and ``64'h0000_0000_1000_2008``. The
block's own power fell from 7.86 to 7.74 mW at LANES 6 and from 8.41 to
8.35 mW at LANES 8.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 was a metal-only change of release 1.2. It added the build
identification to read target 8 with spare cells and kept release 1.2's
cells, outline, pins, abstract and clock tree. Releases 1.0 to 1.2 answer
target 8 with status 2 and a zero word, so the controller must take their
lane count from the SoC's own build description.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 gated the clocks of 81 register banks inside the block to save
power, which halved the block's own power (15.14 to 7.86 mW at LANES 6,
15.91 to 8.41 mW at LANES 8) and lengthened the clock tree by 31.5 and
40.0 ps at SS. It kept release 1.1's ports, pins, outline and abstract,
added spare cells for metal-only changes, and set the hold margin that
later releases keep.

Six lanes and eight
-------------------

Release 1.0 of the block has six correlator lanes (``LANES`` 6) and the
derivative has eight (``LANES`` 8). In release 2.3, as before, either build
fits the same instance slot. The two share the outline, every signal pin,
the supply pins, the clock pin, the SRAM band, the ports and their
protocols, the list of views and the constraints. ``make abstract-check``
compares the two abstracts shape for shape. In the LANES 8 record run it
found the outline, all 210 pins with their 20 supply shapes, and the
obstructions equal.

The controller must know which build it talks to, and it reads the lane
count from read target 8. The TFE interface document lists the results that
depend on it. Inside the block the two builds differ in their cells and in
the clock tree that reaches them, and so in the port timing, the power, the
scan chains, the spare cells and the IR drop. These notes give each such
figure for both builds.

The outline was sized from release 2.0's frozen netlists of both lane
counts (TFE specification, section Floorplan). Releases 2.1 to 2.3 keep it,
and the flow reads the signal pins from release 2.0's pin file, which was
generated from the placements of both builds (TFE specification, section
Hold and utilization). The flow builds the tree through the 107 clock gates,
with LVT buffers below a trunk of three SLVT buffers, gives each SRAM clock
pin a buffer of its own on a free-running tree net and aims the tree at 50 ps
of slew (TFE specification, sections Clocking and reset, Register-bank clock
gates and Release 2.2, power and leakage recovery). Each run is ``make
signoff``, which runs the sign-off and then the project's own checks on the
same routed block. The sign-off gave::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the runs' figures rather than comparing them, so it
counts as not applicable. Every own check passed at both lane counts:
clock check, scan shift, four-state reset from unknown and random starts,
SLVT share, the layout checks, closure paths, area by unit, supply current,
power by group and the hand-off views with their read-back, and at LANES 8
the comparison of the abstracts.

=======  ==========  ==========================================================  =================
Build    Run         Command                                                     Routed DEF sha256
=======  ==========  ==========================================================  =================
LANES 6  tfe-lanes6  ``make signoff SIGNOFF_ARGS=--record THREADS=8``            fd98ec26
LANES 8  tfe-lanes8  ``make signoff LANES=8 SIGNOFF_ARGS=--record THREADS=8``    32502453
=======  ==========  ==========================================================  =================

==============================================  ===========  ===========
Figure (sign-off report)                        LANES 6      LANES 8
==============================================  ===========  ===========
cells after synthesis                           42,956       45,335
cells in the routed block, taps and fill aside  47,404       50,161
cell area                                       7,825.5 um2  8,235.3 um2
core filled by cells, taps and SRAMs            56.4%        57.7%
==============================================  ===========  ===========

The routed cells include the spare cells, 544 at both lane counts. The
layout check reads 52.28% of the core at the floorplan at LANES 6 and
53.30% at LANES 8, both within its band of 53% +/- 1, and it has no open
item at either lane count.

Views
-----

``make handoff`` writes every view into ``build/handoff/lanes6/`` from the
routed database of ``make final``, and ``make handoff-check`` reads them back.
``make handoff LANES=8`` writes the same views of the derivative into
``build/handoff/lanes8/``.

======================  ==============================================================
File                    Contents
======================  ==============================================================
``tfe.gds``             layout, equal to the routed block's GDS
``tfe.lef``             abstract: size, pins on their layers, M1 to M8 blocked, M9 blocked outside the supply pins
``tfe.v``               final netlist
``tfe.pg.v``            final netlist with the ``VDD`` and ``VSS`` connections
``tfe_func_ss.lib``     timing model of the func mode at SS (0.63 V, 100 C)
``tfe_func_tt.lib``     timing model of the func mode at TT
``tfe_func_ff.lib``     timing model of the func mode at FF
``tfe_shift_ss.lib``    timing model of the shift mode at SS
``tfe_shift_tt.lib``    timing model of the shift mode at TT
``tfe_shift_ff.lib``    timing model of the shift mode at FF
``tfe_ss.spef``         parasitics to go with the SS model
``tfe_tt.spef``         parasitics to go with the TT model
``tfe_ff.spef``         parasitics to go with the FF model
``tfe_func.sdc``        func mode constraints as the block was signed off
``tfe_shift.sdc``       shift mode constraints as the block was signed off
======================  ==============================================================

There is a timing model for each mode at each corner. The func models hold
``scan_en`` at 0 and have no arc from it. The shift mode leaves it free, and
the shift models carry its setup and hold against ``clk_core``. Each model
carries its mode's output loads. The libraries are named after the file
(``tfe_func_ss``, ``tfe_shift_ss`` and so on) and the cell is ``tfe`` in all
of them, so the cluster reads the three models of the mode that it times.
Each model is written in a session of its own with only its corner's
libraries loaded. With several corners in one session, every model gets the
slowest clock to output, which would hide hold misses at the top. The models
are written from the mode's constraints with the ``set_driving_cell`` lines
taken out, since the model would otherwise count that driver into every arc
from an input.

The platform's extraction rules hold a single RC model, so the three SPEF
files carry the same extraction. The name only says which model they go
with. The SRAMs have typical views only, so every figure that involves them
is an estimate.

The SDC files are written by the timer and need nothing else to be read.
Port delays in them refer to one register clock pin near the mean clock
arrival (``-reference_pin``), as described in `Clock and reset`_. The pin is
``u_capture.in_index[17]$_DFF_P_/CLK`` at LANES 6 and
``u_loop_filter.upd_fields[0]$_DFF_P_/CLK`` at LANES 8, in both the func
and the shift SDC.

Pins
----

========================================================  ======  =====  =========
Pins                                                      Edge    Layer  Count
========================================================  ======  =====  =========
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,     west    M4     39
``s_axis_tvalid``, ``s_axis_tready``
``rst_core_n``, near the southwest corner                 west    M4     1
``upd_data``, ``upd_valid``, ``upd_ready``                east    M4     66
``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,     east    M4     68
``m_axis_tvalid``, ``m_axis_tready``
``clk_core``, at the southwest corner                     south   M5     1
``scan_en``, ``scan_in``, ``scan_out``                    south   M5     33
``VDD``, ``VSS``                                          top     M9     10 each
========================================================  ======  =====  =========

The abstract places the pins at these positions, in um from the south edge
for the west and east pins and from the west edge for the south pins (pin
centres of the LANES 6 abstract, which reads them from the pin file that
both builds share):

==========================================  =====  =================
Pins                                        Edge   Position (um)
==========================================  =====  =================
ingress (``s_axis_*``)                      west   58.236 to 61.884
``rst_core_n``                              west   5.964
``m_axis_*``                                east   31.164 to 58.428
``upd_data``, ``upd_valid``, ``upd_ready``  east   68.700 to 92.412
``clk_core``                                south  1.596
``scan_in``, ``scan_out``                   south  10.332 to 213.036
``scan_en``                                 south  136.812
==========================================  =====  =================

The ingress pins lie below the SRAM band, whose south edge is at 63.96 um,
and the egress pins lie below ``u_state`` (south edge at 101.16 um). Each
chain's ``scan_in`` and ``scan_out`` pair sits under the column of flops
that it stitches, and ``scan_en`` between the columns of chains 7 and 8.

Signals inside the block use M1 to M7, and M8 and M9 carry the supply. The
abstract blocks M1 to M8 over the whole block and M9 everywhere but over the
supply pins (see `Connecting the cluster grid`_), so the top must not route
signals across it.

Clock and reset
---------------

``clk_core`` must arrive at the pin at the southwest corner, where the
cluster spine ends. The block's own tree then adds the insertion delay below,
which the spine must allow for when it balances the 16 copies.

The earliest and the latest sink bound what the spine sees. They and the
skew come from ``make clock-check`` on the routed block, which counts 11,775
clock sinks at LANES 6 and 12,179 at LANES 8. These are the 11,704 and
12,108 scan flops, the 7 SRAM clock pins and the 64 spare flops of each
build (see `Spare cells`_). The last row is the mean clock arrival at the
209 port registers that the sign-off's clock check reads, from which the
port delays of the SDC count.

=========================  =====  =====  =====  =====  =====  =====
Lane count                 LANES 6              LANES 8
-------------------------  -------------------  -------------------
Figure (ps)                SS     TT     FF     SS     TT     FF
=========================  =====  =====  =====  =====  =====  =====
insertion delay, earliest  226.9  173.1  143.3  238.6  182.5  151.1
insertion delay, latest    267.8  203.9  171.4  282.4  214.7  178.4
skew inside the block      40.9   30.8   28.1   43.8   32.2   27.3
port registers, mean       243.6  188.1  158.3  253.5  195.7  164.7
=========================  =====  =====  =====  =====  =====  =====

The figures are from runs tfe-lanes6 and tfe-lanes8. Both stay inside the
specification's 350 ps of insertion and 80 ps of skew. At every corner the
earliest sink is an SRAM clock pin (``u_rep2`` at SS and ``u_state`` at TT
and FF at LANES 6, ``u_rep1`` at LANES 8). The flow hangs each SRAM's clock
buffer on the free-running tree net that clocks the SRAM about 25 ps before
the earliest register that writes it (TFE specification, section
Register-bank clock gates), and the skew above includes that advance. The
port registers sit within 11.2 ps of their mean at LANES 6 and 13.6 ps at
LANES 8 (SS), against the sign-off's limit of 40.7 ps (5% of the period).
The worst clock slew that the sign-off reads at TT is 38.2 ps at LANES 6 and
39.5 ps at LANES 8, against its limit of 60 ps. ``make clock-slews`` was not
run on these layouts. The timing models hold a clock insertion at zero load
of 264.7, 199.8 and 167.9 ps at SS, TT and FF at LANES 6 and 280.6, 210.6
and 174.5 ps at LANES 8 (func models, as ``make handoff-check`` prints
them), and the shift models give the same figures.

Every scan flop sits 7 or 8 cells below the clock pin at LANES 6 and 7 to 10
at LANES 8, as ``make closure-paths`` counts them in its clock levels. The
tree builder's leaves are all LVT ``BUFx12f``, and the registers of each
one-cycle loop (the NCO's ``freq`` and ``phase``, the product and sum
registers of each rail of each lane) hang on a ``BUFx12f`` of their own:

=====================================  =======  =======
Clock path                             LANES 6  LANES 8
=====================================  =======  =======
flops 7 cells below the pin            4,320    725
flops 8 cells below the pin            7,384    10,314
flops 9 cells below the pin            0        1,064
flops 10 cells below the pin           0        5
``BUFx12f`` leaves                     475      483
clock gates that drive flops directly  23       21
=====================================  =======  =======

The port budgets are given in the TFE specification, section Timing budgets.
They count from the mean clock arrival at the block's registers, so the
cluster sees them shifted by the insertion delay. Every output comes straight
from a register next to its pin. On the input side ``upd_ready`` and
``m_axis_tready`` drive load enables in the same cycle, and the
specification gives them 337 ps and 382 ps inside the block. From release
2.0 ``upd_ready`` also drives the enable of the update port register's
clock gate and ``s_axis_tvalid`` that of the ingress beat register's gate,
about 165 ps and 260 ps at SS after the gate's earlier clock and its setup.
From release 2.2 ``m_axis_tready`` drives the enable of the result port
register's gate in the same way, through the result FIFO's pop.
At LANES 6 ``make closure-paths`` gives the update port gate's enable
69.2 ps of setup at SS, the result port gate's 60.3 ps and the beat gate's
142.7 ps. The worst enable setup of all 107 gates is 31.2 ps, on the gate of
the longest-job register (``u_scheduler.u_longest_job_clock_gate``), whose
enable comes from the scheduler's stream registers. At FF the beat gate's
enable keeps 51.9 ps of hold, the worst enable hold of all 107 gates, and
the enables of the update port and result port gates keep 55.0 and 71.1 ps.
At LANES 8 the update port gate's enable keeps 34.7 ps of setup at SS, the
result port gate's 58.6 ps and the beat gate's 80.6 ps, and the worst enable
setup is again that of the longest-job register's gate, at 27.8 ps. At FF
the worst enable hold is 63.5 ps, on the gate of ``u_discriminator.z_i``
(``u_discriminator.u_z_i_clock_gate``), and the enables of the update port,
result port and beat gates keep 68.9, 67.0 and 70.2 ps.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path starts at ``scan_en``. It has 4,611.7 ps of
setup slack at SS at LANES 6 (into the test enable of
``u_scheduler.u_longest_job_clock_gate``) and 4,843.4 ps at LANES 8 (into
the test enable of ``u_egress.g_upd_entry[4].u_clock_gate``), and in both
runs hold in the shift mode equals the func mode's.

``rst_core_n`` is synchronous and active low. It must be held low for at
least 4 cycles of ``clk_core`` (TFE interface, section Reset), and it is
timed like any other input, with 360 ps outside the block. Counting from the
edge E0 that samples it low, ``s_axis_tready`` falls at E0 + 1, so the last
ingress beat can transfer there. At E0 + 2 the units take the reset, every
valid, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 from there on, also after
power-on, and a beat that was waiting on an egress port is withdrawn (it can
still transfer at E0 + 2). ``s_axis_tready`` rises at R0 + 2, two edges after
the edge R0 that samples ``rst_core_n`` high, and a beat offered in that
cycle is taken at R0 + 3. The data outputs are not reset. ``upd_data`` holds its last word
while ``upd_valid`` is low outside reset, so after power-on it stays unknown until the
first update, as ``m_axis_tdata`` does until the first beat. ``make
reset-sim`` ran the routed netlists from an unknown start and from three
random starts at both lane counts. No control output was unknown or away
from its reset value in any cycle, and ``s_axis_tready`` rose 3 cycles after
the reset ended. From the unknown start ``upd_data``, ``m_axis_tdata`` and
``scan_out`` stayed unknown through the run, which the check counts but does
not judge. The TFE interface lists the value of every output in and after
reset.

The block holds 107 clock gates, each an instance of the clock gate wrapper
around the kit's ICG cell: 105 on register banks and the two unit gates of
the stream and post domains. Every gate sits inside the block, on the tree
below ``clk_core``, and its enable comes from the block's own logic or, for
the update port, result port and ingress beat gates, from an input port
through the block's logic. The wrapper ORs the reset into the latch enable,
which opens every gate in every reset cycle, and the test enable is
``scan_en``, which opens every gate in the shift mode. The reset and scan
protocols above therefore hold, and the cluster sees ``clk_core`` alone. The
gates change the block's internal clock tree, and with it the insertion
delay and skew above, but not its pins or its constraints.

Timing models against the routed block
--------------------------------------

``make handoff-check`` times every port of the block twice in each mode at
each corner and compares the two: once flat, from the routed DEF with the
extraction of that corner (``tfe_ss.spef`` and so on), and once through the
Liberty model, as the only cell of an otherwise empty top. Both are timed
with OpenSTA, the timer of the sign-off, and each mode and corner runs in a
session of its own, because a session that holds a second corner lends its
delays to the first.

Both views read the constraints that the model was written from, which are the
mode's constraints without ``set_driving_cell``. The inputs therefore switch
with a zero transition in both views, the outputs carry the mode's loads (in
the func mode 5 fF on ``s_axis_tready`` and ``scan_out`` and 10 fF on the
others, in the shift mode 5 fF on every output), and both see the same derates
and clock uncertainty. The flat view reads the sequential cells with the clock
gates' clock to output made unconditional, as the sign-off does. With the
kit's own views OpenSTA passes no clock through a gate whose enable or test
enable is held at 1. While the shift mode still held ``scan_en`` at 1, 12 of
the 16 chains of release 1.0 had no timed path at either end for that
reason. The constraints are read before the clock is propagated, so every
port delay counts from the edge at the ``clk_core`` pin
rather than from the register that the sign-off takes as reference. We compare
the figures that the model itself holds:

* setup of an input: the data delay from the pin to the register, less the
  capture clock delay, plus the register's setup time,
* hold of an input: the capture clock delay plus the hold time, less the
  shortest data delay,
* clock to output, late and early: the arrival at the output pin after the
  edge at ``clk_core``, at the mode's load.

Clock uncertainty is left out of all of them. Each group of ports is given
by its worst port, and the check also compares every port on its own.

The tolerance is 3 ps in either direction. At the conditions that the model
was written for, only three things can part the two views: the rounding of
the Liberty values to 0.01 ps, the linear interpolation of the clock to
output between the points of the model's load axis (1.44 or 2.88 fF and
11.52 fF around the loads of either mode), and any difference between the
router's timer, which writes the model, and OpenSTA. All three together stay
within 0.5 ps on every port in both modes at every corner in the LANES 6 run
and within 0.6 ps in the LANES 8 run. 3 ps is five times that, and still
small against the margins that the cluster adds at the ports (27 ps of setup
and 8 ps of hold uncertainty), so a model within it cannot use up the
cluster's margin.

The model's setup and hold already include the block's derates (0.95 early,
1.05 late). Its clock to output arcs do not, and the timer derates them as it
would a cell. The cluster must therefore time the TFE instance with the same
cell derates as the func constraints give, or the late clock to output comes
out 5% short (about 14 ps at FF). On release 1.0's layout, with the derates
taken out of both views at FF, the model's setup at ``s_axis_tvalid`` stayed
at 3.5 ps while the flat one fell to -7.6 ps, and the late clock to output of
``upd_valid`` fell from 248.1 to 236.3 ps in the model and to 235.9 ps flat.


The figures below are from ``make handoff-check`` at LANES 6 on the routed
block of run tfe-lanes6 (routed DEF with sha256 fd98ec26), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       56.1      56.0    +0.2     144.8     144.8    +0.0
``s_axis_tuser``       43.6      43.6    +0.0     122.5     122.5    +0.0
``s_axis_tlast``       19.7      19.6    +0.1      82.7      82.7    +0.0
``s_axis_tvalid``      31.3      31.3    +0.0     109.4     109.4    -0.0
``rst_core_n``        -69.8     -69.8    -0.0     154.8     154.7    +0.0
``upd_ready``          48.7      48.7    +0.0     161.5     161.6    -0.0
``m_axis_tready``      93.2      93.2    -0.0     132.7     132.7    +0.0
``scan_en``              --        --                --        --
``scan_in``            -6.3      -6.3    +0.1     129.0     128.9    +0.0
``s_axis_tready``     524.6     524.4    +0.1     438.4     438.4    +0.0
``upd_data``          527.1     526.9    +0.2     400.4     400.5    -0.1
``upd_valid``         512.1     511.8    +0.3     417.4     417.4    +0.0
``m_axis_tdata``      561.0     560.7    +0.4     406.1     406.2    -0.0
``m_axis_tuser``      556.5     556.2    +0.3     454.4     454.4    -0.0
``m_axis_tlast``      534.9     534.6    +0.3     437.5     437.6    -0.0
``m_axis_tvalid``     570.6     570.2    +0.4     457.0     457.0    -0.0
``scan_out``          499.3     499.1    +0.2     336.1     336.2    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``        6.7       6.8    -0.1     122.1     122.1    +0.0
``s_axis_tuser``        0.3       0.4    -0.1     105.4     105.4    +0.0
``s_axis_tlast``      -16.1     -16.0    -0.1      80.7      80.7    +0.0
``s_axis_tvalid``      -3.9      -3.8    -0.1      99.5      99.5    +0.1
``rst_core_n``        -71.4     -71.3    -0.1     130.3     130.2    +0.0
``upd_ready``          12.1      12.1    +0.0     131.4     131.4    +0.0
``m_axis_tready``      39.8      39.9    -0.0     113.1     113.1    +0.0
``scan_en``              --        --                --        --
``scan_in``           -29.6     -29.6    +0.0     109.2     109.3    -0.0
``s_axis_tready``     366.7     366.5    +0.2     311.8     311.8    +0.0
``upd_data``          369.0     368.6    +0.4     289.4     289.4    -0.0
``upd_valid``         361.6     361.3    +0.4     302.1     302.1    -0.0
``m_axis_tdata``      391.5     391.1    +0.4     294.1     294.1    -0.0
``m_axis_tuser``      387.9     387.5    +0.4     325.6     325.6    +0.0
``m_axis_tlast``      375.4     375.1    +0.4     314.4     314.4    -0.0
``m_axis_tvalid``     396.4     395.9    +0.4     327.0     327.0    -0.0
``scan_out``          354.4     354.0    +0.4     246.5     246.7    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -17.2     -17.2    -0.0     108.1     108.1    +0.0
``s_axis_tuser``      -19.5     -19.4    -0.0      97.8      97.8    +0.0
``s_axis_tlast``      -32.0     -32.0    -0.0      80.9      80.9    +0.0
``s_axis_tvalid``     -18.3     -18.3    -0.0      94.4      94.3    +0.1
``rst_core_n``        -69.2     -69.2    +0.0     114.8     114.8    -0.0
``upd_ready``          -4.6      -4.6    -0.0     114.7     114.8    -0.0
``m_axis_tready``      14.5      14.4    +0.1     104.1     104.2    -0.0
``scan_en``              --        --                --        --
``scan_in``           -40.9     -41.0    +0.0     104.8     104.9    -0.0
``s_axis_tready``     279.7     279.5    +0.2     239.5     239.6    -0.0
``upd_data``          281.5     281.2    +0.3     226.7     226.7    +0.0
``upd_valid``         277.8     277.5    +0.2     236.2     236.2    -0.0
``m_axis_tdata``      298.0     297.7    +0.3     230.8     230.9    -0.0
``m_axis_tuser``      294.9     294.7    +0.2     252.3     252.4    -0.0
``m_axis_tlast``      287.6     287.3    +0.3     245.2     245.3    -0.0
``m_axis_tvalid``     300.0     299.7    +0.3     252.9     252.9    +0.0
``scan_out``          274.8     274.5    +0.4     197.8     197.8    +0.0
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       56.1      56.0    +0.2     144.8     144.8    +0.0
``s_axis_tuser``       43.6      43.6    +0.0     122.5     122.5    +0.0
``s_axis_tlast``       19.7      19.6    +0.1      82.7      82.7    +0.0
``s_axis_tvalid``      31.3      31.3    +0.0     109.4     109.4    -0.0
``rst_core_n``        -69.8     -69.8    -0.0     154.8     154.7    +0.0
``upd_ready``          48.7      48.7    +0.0     161.5     161.6    -0.0
``m_axis_tready``      93.2      93.2    -0.0     132.7     132.7    +0.0
``scan_en``         1,118.9   1,119.0    -0.0     121.3     121.4    -0.0
``scan_in``            -6.3      -6.3    +0.1     129.0     128.9    +0.0
``s_axis_tready``     524.6     524.4    +0.1     438.4     438.4    +0.0
``upd_data``          476.4     476.3    +0.1     365.6     365.8    -0.1
``upd_valid``         471.8     471.7    +0.1     389.8     389.8    -0.1
``m_axis_tdata``      510.2     510.1    +0.1     371.4     371.5    -0.1
``m_axis_tuser``      505.7     505.6    +0.1     419.6     419.7    -0.1
``m_axis_tlast``      484.2     484.1    +0.1     402.9     402.9    -0.1
``m_axis_tvalid``     519.8     519.7    +0.2     422.3     422.4    -0.1
``scan_out``          499.3     499.1    +0.2     336.1     336.2    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``        6.7       6.8    -0.1     122.1     122.1    +0.0
``s_axis_tuser``        0.3       0.4    -0.1     105.4     105.4    +0.0
``s_axis_tlast``      -16.1     -16.0    -0.1      80.7      80.7    +0.0
``s_axis_tvalid``      -3.9      -3.8    -0.1      99.5      99.5    +0.1
``rst_core_n``        -71.4     -71.3    -0.1     130.3     130.2    +0.0
``upd_ready``          12.1      12.1    +0.0     131.4     131.4    +0.0
``m_axis_tready``      39.8      39.9    -0.0     113.1     113.1    +0.0
``scan_en``           734.6     734.5    +0.1     103.0     103.0    -0.0
``scan_in``           -29.6     -29.6    +0.0     109.2     109.3    -0.0
``s_axis_tready``     366.7     366.5    +0.2     311.8     311.8    +0.0
``upd_data``          337.7     337.4    +0.3     266.1     266.1    -0.1
``upd_valid``         335.5     335.2    +0.2     282.2     282.4    -0.2
``m_axis_tdata``      360.1     359.9    +0.2     270.7     270.8    -0.2
``m_axis_tuser``      356.4     356.2    +0.2     302.4     302.4    +0.0
``m_axis_tlast``      344.1     343.8    +0.2     290.9     291.1    -0.2
``m_axis_tvalid``     364.9     364.7    +0.2     303.8     303.9    -0.1
``scan_out``          354.4     354.0    +0.4     246.5     246.7    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -17.2     -17.2    -0.0     108.1     108.1    +0.0
``s_axis_tuser``      -19.5     -19.4    -0.0      97.8      97.8    +0.0
``s_axis_tlast``      -32.0     -32.0    -0.0      80.9      80.9    +0.0
``s_axis_tvalid``     -18.3     -18.3    -0.0      94.4      94.3    +0.1
``rst_core_n``        -69.2     -69.2    +0.0     114.8     114.8    -0.0
``upd_ready``          -4.6      -4.6    -0.0     114.7     114.8    -0.0
``m_axis_tready``      14.5      14.4    +0.1     104.1     104.2    -0.0
``scan_en``           518.4     518.3    +0.1      94.6      94.7    -0.1
``scan_in``           -40.9     -41.0    +0.0     104.8     104.9    -0.0
``s_axis_tready``     279.7     279.5    +0.2     239.5     239.6    -0.0
``upd_data``          260.5     260.3    +0.2     210.0     210.0    -0.0
``upd_valid``         259.5     259.3    +0.2     221.4     221.5    -0.2
``m_axis_tdata``      277.0     276.8    +0.2     214.0     214.2    -0.2
``m_axis_tuser``      273.8     273.7    +0.2     235.7     235.7    -0.0
``m_axis_tlast``      266.7     266.5    +0.2     228.4     228.6    -0.2
``m_axis_tvalid``     279.0     278.8    +0.2     236.2     236.2    -0.1
``scan_out``          274.8     274.5    +0.4     197.8     197.8    +0.0
=================  ========  ========  ======  ========  ========  ======

At LANES 6 every group and every single port agrees within 0.5 ps, in both
modes at every corner, and the largest difference of a single port is
0.44 ps, on the late clock to output of ``m_axis_tvalid`` at TT. In the shift
mode the outputs that have 10 fF in the func mode come out 14.8 to 50.8 ps
earlier at their 5 fF, and every input group but ``scan_en`` keeps exactly
its func figures.

The figures below are from ``make handoff-check LANES=8`` on the routed
block of run tfe-lanes8 (routed DEF with sha256 32502453), in ps and in the
same columns.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -13.6     -13.6    +0.1     145.9     145.9    -0.1
``s_axis_tuser``      -27.1     -27.1    +0.1     147.7     147.7    -0.1
``s_axis_tlast``      -46.9     -46.9    +0.0     137.2     137.3    -0.0
``s_axis_tvalid``      78.4      78.3    +0.1     124.2     124.3    -0.1
``rst_core_n``        -46.6     -46.6    +0.0     132.1     132.2    -0.1
``upd_ready``          36.2      36.1    +0.1     174.2     174.2    -0.0
``m_axis_tready``      80.0      79.8    +0.1     142.9     142.9    -0.0
``scan_en``              --        --                --        --
``scan_in``            -7.5      -7.5    -0.0     135.2     135.2    +0.0
``s_axis_tready``     514.2     514.1    +0.1     419.4     419.5    -0.1
``upd_data``          528.0     527.7    +0.3     403.0     403.1    -0.1
``upd_valid``         505.4     505.2    +0.2     413.5     413.8    -0.3
``m_axis_tdata``      587.3     586.8    +0.5     415.4     415.5    -0.1
``m_axis_tuser``      568.9     568.5    +0.4     455.4     455.5    -0.1
``m_axis_tlast``      580.3     580.0    +0.4     468.5     468.7    -0.1
``m_axis_tvalid``     547.3     547.0    +0.3     439.3     439.4    -0.1
``scan_out``          493.2     493.2    +0.0     328.7     328.9    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -35.6     -35.6    +0.1     124.7     124.7    -0.0
``s_axis_tuser``      -45.2     -45.3    +0.1     123.6     123.6    -0.0
``s_axis_tlast``      -55.9     -55.9    +0.1     117.6     117.7    -0.0
``s_axis_tvalid``      23.8      23.8    +0.0     112.0     112.1    -0.0
``rst_core_n``        -59.1     -59.2    +0.1     119.4     119.4    -0.0
``upd_ready``           2.3       2.2    +0.1     141.6     141.6    -0.1
``m_axis_tready``      32.6      32.6    -0.0     121.8     121.9    -0.1
``scan_en``              --        --                --        --
``scan_in``           -30.4     -30.5    +0.1     115.2     115.2    +0.0
``s_axis_tready``     363.1     362.8    +0.2     303.9     304.0    -0.1
``upd_data``          369.4     369.0    +0.4     290.6     290.6    +0.0
``upd_valid``         357.4     357.3    +0.1     299.2     299.3    -0.1
``m_axis_tdata``      405.2     404.7    +0.5     299.4     299.4    +0.0
``m_axis_tuser``      395.6     395.1    +0.4     327.1     327.1    +0.0
``m_axis_tlast``      403.1     402.6    +0.4     335.1     335.1    +0.0
``m_axis_tvalid``     384.6     384.3    +0.4     316.5     316.5    +0.0
``scan_out``          350.9     350.8    +0.2     245.4     245.6    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -43.7     -43.7    +0.1     111.7     111.8    -0.1
``s_axis_tuser``      -51.6     -51.6    +0.0     112.4     112.5    -0.1
``s_axis_tlast``      -59.1     -59.2    +0.0     107.4     107.5    -0.1
``s_axis_tvalid``      -3.2      -3.2    +0.0     106.3     106.4    -0.0
``rst_core_n``        -61.0     -61.1    +0.1     111.1     111.2    -0.1
``upd_ready``          -9.3      -9.3    +0.0     123.8     123.9    -0.1
``m_axis_tready``      10.4      10.3    +0.0     112.0     112.0    -0.0
``scan_en``              --        --                --        --
``scan_in``           -41.7     -41.8    +0.1     110.6     110.7    -0.1
``s_axis_tready``     279.3     279.1    +0.2     237.0     237.1    -0.1
``upd_data``          281.6     281.4    +0.3     226.5     226.5    +0.0
``upd_valid``         275.5     275.2    +0.3     233.6     233.7    -0.2
``m_axis_tdata``      305.3     304.9    +0.4     233.9     233.9    -0.0
``m_axis_tuser``      300.2     299.8    +0.4     254.1     254.2    -0.0
``m_axis_tlast``      305.4     305.1    +0.4     258.9     258.9    +0.0
``m_axis_tvalid``     295.2     294.9    +0.3     247.1     247.2    -0.0
``scan_out``          272.0     271.8    +0.2     198.7     198.8    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -13.6     -13.6    +0.1     145.9     145.9    -0.1
``s_axis_tuser``      -27.1     -27.1    +0.1     147.7     147.7    -0.1
``s_axis_tlast``      -46.9     -46.9    +0.0     137.2     137.3    -0.0
``s_axis_tvalid``      78.4      78.3    +0.1     124.2     124.3    -0.1
``rst_core_n``        -46.6     -46.6    +0.0     132.1     132.2    -0.1
``upd_ready``          36.2      36.1    +0.1     174.2     174.2    -0.0
``m_axis_tready``      80.0      79.8    +0.1     142.9     142.9    -0.0
``scan_en``           875.5     875.3    +0.2     115.9     115.8    +0.1
``scan_in``            -7.5      -7.5    -0.0     135.2     135.2    +0.0
``s_axis_tready``     514.2     514.1    +0.1     419.4     419.5    -0.1
``upd_data``          477.3     477.2    +0.1     368.3     368.5    -0.2
``upd_valid``         487.9     487.9    +0.0     401.5     401.6    -0.1
``m_axis_tdata``      536.6     536.2    +0.4     380.7     380.8    -0.1
``m_axis_tuser``      518.1     518.0    +0.1     420.7     420.9    -0.2
``m_axis_tlast``      529.6     529.4    +0.1     433.8     434.0    -0.2
``m_axis_tvalid``     496.5     496.5    +0.1     404.5     404.7    -0.2
``scan_out``          493.2     493.2    +0.0     328.7     328.9    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -35.6     -35.6    +0.1     124.7     124.7    -0.0
``s_axis_tuser``      -45.2     -45.3    +0.1     123.6     123.6    -0.0
``s_axis_tlast``      -55.9     -55.9    +0.1     117.6     117.7    -0.0
``s_axis_tvalid``      23.8      23.8    +0.0     112.0     112.1    -0.0
``rst_core_n``        -59.1     -59.2    +0.1     119.4     119.4    -0.0
``upd_ready``           2.3       2.2    +0.1     141.6     141.6    -0.1
``m_axis_tready``      32.6      32.6    -0.0     121.8     121.9    -0.1
``scan_en``           566.9     566.8    +0.1      90.0      90.0    -0.0
``scan_in``           -30.4     -30.5    +0.1     115.2     115.2    +0.0
``s_axis_tready``     363.1     362.8    +0.2     303.9     304.0    -0.1
``upd_data``          338.1     337.8    +0.3     267.2     267.3    -0.0
``upd_valid``         346.6     346.5    +0.2     290.8     291.1    -0.2
``m_axis_tdata``      373.8     373.4    +0.3     275.9     276.1    -0.2
``m_axis_tuser``      364.2     363.9    +0.2     304.0     304.0    +0.0
``m_axis_tlast``      371.6     371.4    +0.2     311.9     311.9    -0.1
``m_axis_tvalid``     353.2     353.0    +0.2     293.0     293.2    -0.2
``scan_out``          350.9     350.8    +0.2     245.4     245.6    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -43.7     -43.7    +0.1     111.7     111.8    -0.1
``s_axis_tuser``      -51.6     -51.6    +0.0     112.4     112.5    -0.1
``s_axis_tlast``      -59.1     -59.2    +0.0     107.4     107.5    -0.1
``s_axis_tvalid``      -3.2      -3.2    +0.0     106.3     106.4    -0.0
``rst_core_n``        -61.0     -61.1    +0.1     111.1     111.2    -0.1
``upd_ready``          -9.3      -9.3    +0.0     123.8     123.9    -0.1
``m_axis_tready``      10.4      10.3    +0.0     112.0     112.0    -0.0
``scan_en``           393.1     393.1    -0.0      81.8      82.0    -0.1
``scan_in``           -41.7     -41.8    +0.1     110.6     110.7    -0.1
``s_axis_tready``     279.3     279.1    +0.2     237.0     237.1    -0.1
``upd_data``          260.7     260.6    +0.2     209.9     209.9    -0.0
``upd_valid``         268.1     267.9    +0.2     227.8     227.8    +0.0
``m_axis_tdata``      284.3     284.0    +0.3     217.1     217.2    -0.2
``m_axis_tuser``      279.2     278.9    +0.2     237.5     237.6    -0.0
``m_axis_tlast``      284.4     284.2    +0.2     242.3     242.3    -0.0
``m_axis_tvalid``     274.2     274.0    +0.2     230.3     230.5    -0.2
``scan_out``          272.0     271.8    +0.2     198.7     198.8    -0.1
=================  ========  ========  ======  ========  ========  ======

At LANES 8 every group and every single port agrees within 0.6 ps, in both
modes at every corner. The largest group differences, 0.5 ps, are the late
clock to output of ``m_axis_tdata`` at SS and TT in the func mode, and the
largest of a single port is 0.53 ps, on ``m_axis_tdata[29]`` at TT. In the
shift mode the outputs that have 10 fF in the func mode come out 5.8 to
50.8 ps earlier, and the input groups but ``scan_en`` again keep their func
figures.

``scan_en`` has no arc in the func views, which hold it at 0. The shift mode
leaves it free, and the shift models carry its setup and hold against
``clk_core`` at both lane counts:

=======  ======  ===========  ==========  ======  ==========  =========  ======
Build    Corner  Setup model  Setup flat  Diff    Hold model  Hold flat  Diff
=======  ======  ===========  ==========  ======  ==========  =========  ======
LANES 6  SS      1,118.9      1,119.0     -0.0    121.3       121.4      -0.0
LANES 6  TT      734.6        734.5       +0.1    103.0       103.0      -0.0
LANES 6  FF      518.4        518.3       +0.1    94.6        94.7       -0.1
LANES 8  SS      875.5        875.3       +0.2    115.9       115.8      +0.1
LANES 8  TT      566.9        566.8       +0.1    90.0        90.0       -0.0
LANES 8  FF      393.1        393.1       -0.0    81.8        82.0       -0.1
=======  ======  ===========  ==========  ======  ==========  =========  ======

The setup time is large because ``scan_en`` passes a deep buffer tree inside
the block (see `Scan`_). ``upd_data[63:56]`` are wired to zero and have no
arc in the models either. The ``upd_data`` rows cover bits 55 to 0.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. Each SRAM clock pin loads a clock buffer of its
own with its typical capacitance at every corner, and we have not separated
that from the clock delays in the tables.

Both ready inputs fan out to the load enables of a whole port register, and
from release 2.0 ``upd_ready`` and ``s_axis_tvalid`` also reach a clock
gate's enable, as ``m_axis_tready`` does from release 2.2. Release 1.0's
first models of the ready inputs came out up to 11.7 ps pessimistic
(``upd_ready`` hold at SS), because the router's timer, which writes the
model, timed the inputs of a gate that carry one signal as switching
together, where OpenSTA times them one by one. The models are now written
with the inputs timed one by one, and the groups of ``upd_ready``,
``m_axis_tready`` and ``s_axis_tvalid`` agree within 0.1 ps at both lane
counts.

Supply
------

``VDD`` and ``VSS`` each have 10 straps on M9, 1.6 um wide and running the
height of the block at a pitch of 21.6 um. The top connects its grid to them
by M9 or by vias from a layer above.

The static IR drop inside the block comes from the sign-off's IR-drop check
at the SS corner with the workload's activity, which holds every M9 pin at
the supply. The worst drop on each rail is:

====  ==============  =================  ==============  =================
Rail  LANES 6         Where              LANES 8         Where
====  ==============  =================  ==============  =================
VDD   8.05 mV, 1.28%  ``u_state`` SRAM   8.80 mV, 1.40%  ``AO332x1`` logic
                      at (200.9, 124.5)                  cell at
                                                         (80.5, 76.4)
VSS   8.00 mV, 1.27%  ``u_state`` SRAM   8.01 mV, 1.27%  ``u_state`` SRAM
                      at (200.9, 124.9)                  at (200.9, 124.9)
====  ==============  =================  ==============  =================

The LANES 6 figures are from run tfe-lanes6 and the LANES 8 figures from run
tfe-lanes8, and the places are given in um. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.4 mW, so the drop was found with about 6.4 mW per SRAM and is pessimistic
against the specification's 3 mW.

The specification's 2% per rail is the block's own limit, and both builds
keep within it. In a hierarchy the drops of the levels add, so the SoC's
IR-drop limit is shared out between them. The block takes at most 1.28% of
the supply at LANES 6 and 1.40% at LANES 8, counted from its own M9 pins.
The drop of the cluster's grid, from the SoC's supply down to those pins,
adds on top of it, and the two together must fit the SoC's budget. We have no
figure for the cluster's grid.

Connecting the cluster grid
---------------------------

The block takes its supply on M9 alone. ``VDD`` and ``VSS`` each have 10
vertical straps, 1.6 um wide, that run from 1.071 um to 147.969 um, a little
inside the north and south edges of the die. Both nets repeat every 21.6 um.
The ``VSS`` straps start at x = 9.68 um and the ``VDD`` straps at 12.88 um
(left edges), so every ``VSS`` strap has a ``VDD`` strap 1.6 um east of its
right edge. The last ``VDD`` strap ends at 208.88 um. Below them, 7
horizontal M8 straps per net (1 um wide, also at a pitch of 21.6 um) carry
the current down into the core grid. The M8 straps are internal and not
pins.

These 20 M9 straps are the supply pins, in the DEF and in the abstract alike,
one shape per strap. ``make handoff-check`` compares the abstract's pins with
the routed block's M9 straps shape by shape, and fails on a missing or moved
pin or on an obstruction over one. The figures in this section are from that
check on the routed blocks of runs tfe-lanes6 and tfe-lanes8, which gave
the same shapes.

=========  ========================================================
Layer      In the abstract
=========  ========================================================
M1 to M8   blocked over the whole die
M9         blocked except for 20 columns over the supply pins, each
           as wide as its pin (1.6 um) and as high as the die, which
           leave 4,769.3 um2 (14.6% of the die) open
Pad        not blocked
=========  ========================================================

The cluster connects its grid by running its own M9 straps straight across
the block in these columns, ``VDD`` over the ``VDD`` columns and ``VSS`` over
the ``VSS`` columns, no wider than 1.6 um. The columns are open over the full
height of the die, so a strap that comes in from the north or south edge
reaches the pin without touching the obstruction. We expect the cluster to
land a strap on every column, and we have not analysed the block fed through
fewer of them. The cluster may also run straps on the layer above M9 across
the block and drop vias onto the pins.

The cluster cannot route signals or clocks over the block on any layer from
M1 to M9, nor run a strap of its own on M9 outside the columns, even though
the block has no metal between its M9 straps. The layer above M9 is free for
the cluster's own use.

We have not placed the abstract in a cluster grid and run the cluster's
power grid or router over it, so the reach of the pins is shown by the
abstract's shapes alone.

Current in the supply grid
--------------------------

The current in the block's own grid comes from the same static IR-drop runs
(``make supply-current`` in runs tfe-lanes6 and tfe-lanes8), with the top
taken to hold every M9 strap at the supply over its whole length. The pins
carry 83.01 mA per net at LANES 6 and 83.80 mA at LANES 8. No limit is
applied, because the kit publishes no electromigration rules. The cluster
should compare these figures with its own rules, and note that the current
along each M9 strap depends on how it is connected. Fed from one end, the
busiest strap would carry 11.98 mA (7.48 mA/um) at LANES 6 and 12.08 mA
(7.55 mA/um) at LANES 8, in both builds the third ``VSS`` strap from the
west.

=====  ============  ============  ==========================
Layer  LANES 6       LANES 8       Where
=====  ============  ============  ==========================
M1     0.9789 mA/um  0.7978 mA/um  rail
M2     1.3839 mA/um  1.1417 mA/um  rail
M4     2.8781 mA/um  2.8802 mA/um  ``u_rep0`` VSS pin
M5     3.1342 mA/um  3.1392 mA/um  strap
M6     0.7188 mA/um  0.7177 mA/um  strap
M7     3.0037 mA/um  3.0075 mA/um  stack pad over ``u_state``
M8     1.2370 mA/um  1.2390 mA/um  strap
M9     not resolved  not resolved  pin over the strap
V1     0.00404 mA    0.00482 mA    rail
V2     0.01125 mA    0.01335 mA    rail stack
V3     0.01688 mA    0.02002 mA    rail stack
V4     0.17550 mA    0.17575 mA    ``u_state`` VSS pin
V5     0.14385 mA    0.14403 mA    M5 to M8 stack
V6     0.14385 mA    0.14403 mA    M5 to M8 stack
V7     0.14385 mA    0.14404 mA    M5 to M8 stack
V8     0.02308 mA    0.02312 mA    M8 to M9 array
=====  ============  ============  ==========================

The via figures are per cut. At LANES 8 the peaks on M1, M2 and V1 to V3
lie on other rails than at LANES 6, and the rest at the same places.

==========  ======  ======  ======  ======
Lane count  LANES 6         LANES 8
----------  --------------  --------------
Strap (mA)  VDD     VSS     VDD     VSS
==========  ======  ======  ======  ======
1           11.669  10.850  11.804  10.969
2           10.642  9.527   10.758  9.647
3           11.591  11.975  11.702  12.080
4           8.822   9.094   9.019   9.271
5           10.874  10.965  11.056  11.161
6           7.819   7.913   7.879   7.996
7           7.452   7.671   7.523   7.744
8           3.533   3.838   3.636   3.928
9           4.615   4.234   4.563   4.203
10          5.989   6.940   5.862   6.802
Sum         83.006  83.007  83.802  83.801
==========  ======  ======  ======  ======

Straps are numbered from the west edge. VDD strap n spans x = 12.88 + 21.6
(n - 1) to 14.48 + 21.6 (n - 1) um and VSS strap n lies 3.2 um west of it.

Lifetime falls steeply with current density (Black's equation, with an
exponent of 1 to 2, in *Electromigration: What It Is and Why It Kills
Chips*, section "How Does Black's Equation Relate to Electromigration?"),
and vias are where damage starts, because current crowds at the edges of a
cut (same document, question "Why do vias and narrow metal lines experience
more electromigration?"). The M5 to M8 via stacks, at about 0.144 mA a cut
in both builds, and the ``u_state`` pin vias, at 0.176 mA a cut, are therefore
the places to check first. The kit gives no metal thickness, so no current
per cross-section is given. The run record *Current density in the supply
grid* describes how the currents are matched to the shapes, on release 1.0's
layout.

Power
-----

The sign-off's power check runs the workload test on the routed block in the
func mode at SS, with the activity of that run (``test=workload``, and at
LANES 8 the eight-lane case ``lanes8/workload``), and ``make power-groups``
divides its total by group. The SRAMs have no power model beyond their
Liberty views, so the sign-off counts each SRAM at its Liberty power (3.43 to
3.44 mW) plus the 3 mW that its configuration adds, 6.44 mW on average. For
the cluster's budget each SRAM counts at the specification's 3 mW instead,
and the other groups at the sign-off's figures.

Leakage is not a group of its own. Each group's figure holds the leakage of
its cells, and the SRAM group that of the SRAMs' Liberty views, so leakage
is already in the total and must not be added to it. The sign-off's
internal, switching and leakage power add up to the total less the 21 mW
that the configuration adds to the SRAMs (27.581, 2.497 and 1.216 mW, or
31.294 mW, at LANES 6, and 27.833, 2.738 and 1.224 mW, or 31.795 mW, at
LANES 8). The budget keeps what the cells leak and replaces the SRAMs'
0.90 mW with their 3 mW each.

The figures are from runs tfe-lanes6 (routed DEF with sha256 fd98ec26) and
tfe-lanes8 (routed DEF with sha256 32502453), in mW, as ``make power-groups``
divides them.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  2.30              2.30            2.25              2.25
registers                   3.20              3.20            3.49              3.49
logic                       1.75              1.75            2.01              2.01
SRAMs (7)                  21.00             45.05           21.00             45.05
total                      28.25             52.29           28.75             52.79
of which leakage            0.31              1.22            0.32              1.22
================  ==============  ================  ==============  ================

The comparison with release 2.2 and the cell leakage by threshold flavour
are given in `Changes from release 2.2`_. The SRAMs' budget is unchanged, so
the budget moves with the block's own power alone.

GDS and SRAMs
-------------

The GDS holds the standard cells as instances of the kit's layouts and the
seven SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) as black boxes
drawn from their LEF. The cluster's merge must replace them with the real
memory layouts.

Spare cells
-----------

The layout flow places groups of spare cells on the standard-cell rows, so
that a later fix can be made in the metal layers alone. Each group holds 17
cells of the RVT flavour on three adjacent rows: one ``TIELOx1``, two
``INVx1``, one ``INVx2``, one ``BUFx2``, one ``BUFx4``, two ``NAND2xp5``, two
``NOR2xp33``, one each of ``AOI21xp5``, ``AOI22xp33``, ``OAI21xp5`` and
``OAI22xp5``, one ``AO22x1`` and two ``SDFHx1``. The kit has no mux cell, so
the ``AO22x1`` with one of the group's inverters on its select serves as the
2-input mux. The cells are named ``spare_<group>_<n>`` in that order, so
``n`` = 0 is the tie, 14 the ``AO22x1`` and 15 and 16 the flops.

Every input of a group but the flops' clock is tied low to the group's own
tie, and every output is left open. The two flops take their clock from the
net of the ``clk_core`` port, so the clock tree reaches them like any register
and ``make clock-check`` counts them among its sinks. Their ``D``, ``SI`` and
``SE`` are tied low, which keeps them off the scan chains, and the scan trace
and the layout check count them apart from the scan flops.

The groups stand on a square grid over the rows, about 1% of the placed
cells in all, with nine columns and six rows. The SRAMs fill the die north
of 63.96 um, so the groups of the upper rows stand in the gaps of the band:
east of the band below ``u_state``, in the channel in front of ``u_state``
and, at LANES 6, in the channel west of ``u_rep3``. The grid's third row
lies just below the band, at 59.4 um at LANES 6, where two of its columns
hold no group, and at 61.2 um at LANES 8, where it holds a group in every
column. ``make spare-cells`` lists every group by region, the die being cut
in thirds each way:

==========  =======  =======
Region      LANES 6  LANES 8
==========  =======  =======
south-west  6        6
south       6        6
south-east  6        6
west        3        3
centre      2        3
east        5        6
north       2        0
north-east  2        2
groups      32       32
cells       544      544
==========  =======  =======

The groups lie about 23.2 um apart at LANES 6 and 24.0 um at LANES 8, by
the positions that ``make spare-cells`` lists, and the spare cells are 1.16%
and 1.10% of the other cells of the routed blocks of runs tfe-lanes6 and
tfe-lanes8 (46,860 and 49,617 cells). At LANES 6 the grid is finer than in
release 2.2, which had 26 groups 24.9 um apart, and LANES 8 keeps release
2.2's 32 groups. No spare cell is in use in release 2.3, and every group is
whole.

A metal-only change uses a spare by lifting the inputs that it needs off the
tie and wiring them and the output to their nets by new metal, so no cell
moves. A spare flop keeps its clock, and one that is wired in as a register
stays off the scan chains unless the change also connects its ``SI`` and
``SE``.

The metal revision, bits [19:16] of the identification word, comes from
four kit ``AND2x2`` gates, one per bit, that synthesis keeps as
instantiated (TFE specification, section Metal revision). Each gate has a
tie cell of its own on each input, a ``TIELOx1`` on pin A and a ``TIEHIx1``
on pin B, and the three stand beside the reply value register of the bit
(``reply_value[16]`` to ``reply_value[19]``) and are kept as placed. In
release 2.3 every pin A is on its tie-low cell, so the metal revision reads
0. ``make spare-cells`` lists them as follows (positions and the distance of
each tie from its gate in um):

===  ==============  ============  ==============  ============
Bit  LANES 6 gate    Tie A, tie B  LANES 8 gate    Tie A, tie B
===  ==============  ============  ==============  ============
0    (157.7, 120.4)  0.3, 0.5      (157.1, 128.5)  0.6, 0.8
1    (157.6, 121.2)  0.9, 1.0      (158.9, 129.9)  0.3, 0.5
2    (156.3, 123.7)  0.3, 0.5      (157.4, 129.3)  0.3, 0.5
3    (156.3, 122.3)  0.3, 0.5      (157.6, 130.9)  0.3, 0.5
===  ==============  ============  ==============  ============

All gates are named ``u_state_port.u_metal_revision.g_bit[n].u_gate`` and
their ties ``metal_revision_tie_<n>_a`` and ``metal_revision_tie_<n>_b``.
A metal-only change sets bit n to 1 by disconnecting pin A of gate n from
its tie-low cell and wiring it onto the net of the tie-high cell that
drives pin B, a wire of a few um on M1 and M2 beside the gate. The tie-low
cell is left unconnected and no cell moves. A block with metal revision 1
therefore has pin A of gate 0 on ``metal_revision_tie_0_b``'s net, and its
word reads ``64'h0000_0000_1001_2306`` at LANES 6. A change on new base
layers gives the base-layer revision of its own release instead.

Scan
----

Every flop of the design is a scan flop on one of 16 chains, stitched by
location and balanced to within 10% of each other. The scan flops have an
inverted output only, so every flop inverts the data it passes on. In both
builds the chains with an odd number of flops, and only those, give their data
inverted at ``scan_out``. One load or unload takes as many shift cycles as the
longest chain holds flops. ``make scan-sim`` traces each chain of the routed
netlist, says which chains invert and shifts a pattern through all of them.

===========================  =========================  ==========================
Figure                       LANES 6                    LANES 8
===========================  =========================  ==========================
flops                        11,704                     12,108
spare flops, on no chain     64                         64
flops in a chain             731 or 732                 756 or 757
chains of the longer         1, 3, 5, 7, 9, 11, 13, 15  all but 0, 4, 8, 12
chains that invert           0, 2, 4, 6, 8, 10, 12, 14  all but 0, 4, 8, 12
shift cycles of one load     732 (7.32 us)              757 (7.57 us)
cycles of ``make scan-sim``  1,600                      1,650
===========================  =========================  ==========================

The figures are from ``make scan-sim`` in runs tfe-lanes6 and tfe-lanes8,
whose trace printed::

    trace: 11704 of 11704 scan flops on 16 chains, 64 spare flops off them
    trace: 12108 of 12108 scan flops on 16 chains, 64 spare flops off them

Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge,
under the column of flops that it stitches. ``scan_en`` at 1 selects the
shift mode (10 ns clock) and opens every clock gate, the bank gates
included, and it must be held at 0 in functional operation.

The shift constraints time ``scan_en`` like any other input, with at most
4,000 ps and at least 0 ps outside the block, counted from the mean clock
arrival. Its paths end at the SE pin of every scan flop and at the test
enable of every clock gate, so a change of ``scan_en`` between the last
shift edge and the capture edge is timed when both edges come at the 10 ns
shift clock. ``scan_en`` reaches its 11,811 pins at LANES 6 and 12,215 at
LANES 8 through its port buffer and a tree of 730 and 713 buffers and
inverters (``make unit-area``). At SS the paths that ``make closure-paths``
reports reach their pins up to about 1.2 ns after a change at the pin at
LANES 6, and 0.9 ns at LANES 8. A capture at the func clock right after a
change of ``scan_en`` (launch on shift) is therefore not possible, and no
mode times one.

``make closure-paths`` gives the worst paths from ``scan_en`` in the shift
mode:

===============================  =======  ======  ========  ========  ========  =======  =======  =======
Pins (slack in ps)               Build    Count   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
===============================  =======  ======  ========  ========  ========  =======  =======  =======
SE pins of the scan flops        LANES 6  11,704  4,624.0   5,053.4   5,297.1   85.6     51.8     32.3
test enables of the clock gates  LANES 6  107     4,611.7   5,051.8   5,300.6   173.2    115.6    86.3
SE pins of the scan flops        LANES 8  12,108  4,948.4   5,275.5   5,463.1   99.6     71.2     50.5
test enables of the clock gates  LANES 8  107     4,843.4   5,209.1   5,415.1   239.9    159.1    115.1
===============================  =======  ======  ========  ========  ========  =======  =======  =======

The worst hold at FF is at the SE pin of ``u_egress.g_res_entry[9].word[23]``
at LANES 6 and of ``u_loop_filter.freq_steps[16]`` at LANES 8. The worst
setup at SS is at a clock gate's test enable in both builds
(``u_scheduler.u_longest_job_clock_gate`` and
``u_egress.g_upd_entry[4].u_clock_gate``), because a gate's clock pin sees
the edge before the flops do. The flow repairs hold on ``scan_en`` against
an input 10 ps early, as on ``scan_in``.
