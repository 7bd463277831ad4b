TFE integration notes
=====================

The TFE is one flat hard block, 218.592 by 149.04 um, with one clock
(``clk_core``, 813.8 ps), one synchronous reset, one supply pair and 16 scan
chains. Its seven SRAMs stand in a band along the north edge and all signal
pins are on the west, east and south edges. The cluster places 16 copies of
it on the clock spine. These notes give what the cluster needs to place,
route, time and power the block in release 2.2, the power and leakage
recovery of the 1,228.8 MHz grade, at six lanes and at eight. The ports and
their protocols are specified in the TFE interface document.

Changes from release 2.1
------------------------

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
* The scan chains hold the same 11,670 and 12,074 flops. With fewer cells
  the spare cells stand in 26 groups at LANES 6 and 32 at LANES 8, where
  release 2.1 had 32 and 33 (see `Scan`_ and `Spare cells`_).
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

Release 2.2's figures come from its record runs tfe-lanes6 and
tfe-lanes8 (``make signoff SIGNOFF_ARGS=--record`` and ``make signoff
LANES=8 SIGNOFF_ARGS=--record``) and from the project's own checks that
each make run ran on the same routed block. Both gave SIGNOFF PASS, on the
routed DEFs with sha256 b9e5e778 and b7ec44ae, and every own check passed
at both lane counts. The release build, both lane counts from one fresh
clone of the release commit f31a181, gave the same routed DEFs and SIGNOFF
PASS with the release bars (release record *Release 2.2*). Release 2.1's
figures are those of its record runs (routed DEF sha256 feba8b1e and
076f3bd9). Every figure in the sections
below is from the release 2.2 runs unless it names another release.

At LANES 6 the worst setup path at SS is ``upd_ready`` into the enable of
the update port's clock gate, at 25.5 ps, and the worst register path is an
interpolator product, at 26.7 ps. The one-cycle loops keep more than in
release 2.1: 85.9 ps on the NCO phase and 84.3 ps on the worst lane
accumulate (45.6 and 57.8 ps in release 2.1, ``make closure-paths``),
which clears the leakage recovery's floor of 80 ps on them. Hold still keeps
6 ps beyond the constraints' 8 ps of uncertainty at every endpoint, for a
top that times the block flat (TFE specification, section Timing budgets).
The worst hold at FF is 8.9 ps at LANES 6, from
``u_capture.g_buffer[0].g_packed[2].sample[21]`` into the scan input of
``u_derotator.x1[13]``, and the nearest SRAM pin is a write data pin of
``u_rep0``, at 9.4 ps, which rests on the SRAMs' typical-only views. At
LANES 8 the worst setup path at SS is ``upd_ready`` into
``u_egress.upd_popped``, at 24.1 ps, and the worst hold at FF is 10.0 ps,
from ``u_loop_filter.wb_fields[222]`` into
``u_state_port.pending_wb_word[222]``. The LANES 8 loops keep 84.6 ps on
the NCO phase and 86.2 ps on the worst lane accumulate, and the nearest SRAM
pin is a write data pin of ``u_cap1``, at 10.7 ps.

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
derivative has eight (``LANES`` 8). In release 2.2, as before, either build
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
counts (TFE specification, section Floorplan). Releases 2.1 and 2.2 keep it,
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

=======  ==========  ==============================================  =================
Build    Run         Command                                         Routed DEF sha256
=======  ==========  ==============================================  =================
LANES 6  tfe-lanes6  ``make signoff SIGNOFF_ARGS=--record``          b9e5e778
LANES 8  tfe-lanes8  ``make signoff LANES=8 SIGNOFF_ARGS=--record``  b7ec44ae
=======  ==========  ==============================================  =================

==============================================  ===========  ===========
Figure (sign-off report)                        LANES 6      LANES 8
==============================================  ===========  ===========
cells after synthesis                           42,597       44,916
cells in the routed block, taps and fill aside  46,717       49,900
cell area                                       7,757.2 um2  8,188.0 um2
core filled by cells, taps and SRAMs            56.2%        57.5%
==============================================  ===========  ===========

The routed cells include the spare cells, 442 at LANES 6 and 544 at LANES 8.
The layout check reads 52.09% of the core at the floorplan at LANES 6 and
53.12% at LANES 8, both within its band of 53% +/- 1, and it has no open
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
``u_replica.count[1]$_SDFFE_PP0P_/CLK`` at LANES 6 and
``u_discriminator.lane_i[5][18]$_DFF_P_/CLK`` at LANES 8, in both the func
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
skew come from ``make clock-check`` on the routed block, which counts 11,729
clock sinks at LANES 6 and 12,145 at LANES 8. These are the 11,670 and
12,074 scan flops, the 7 SRAM clock pins and the 52 and 64 spare flops (see
`Spare cells`_). The last row is the mean clock arrival at the 209 port
registers that the sign-off's clock check reads, from which the port delays
of the SDC count.

=========================  =====  =====  =====  =====  =====  =====
Lane count                 LANES 6              LANES 8
-------------------------  -------------------  -------------------
Figure (ps)                SS     TT     FF     SS     TT     FF
=========================  =====  =====  =====  =====  =====  =====
insertion delay, earliest  216.3  165.4  137.7  233.5  178.6  148.3
insertion delay, latest    273.3  207.3  170.9  284.1  218.4  182.0
skew inside the block      57.0   41.9   33.2   50.7   39.8   33.7
port registers, mean       236.3  181.7  152.5  250.0  193.4  163.0
=========================  =====  =====  =====  =====  =====  =====

The figures are from runs tfe-lanes6 and tfe-lanes8. Both stay inside the
specification's 350 ps of insertion and 80 ps of skew. At every corner the
earliest sink is an SRAM clock pin (``u_cap1`` at LANES 6, ``u_rep0`` at
LANES 8). The flow hangs each SRAM's clock buffer on the free-running tree
net that clocks the SRAM about 25 ps before the earliest register that
writes it (TFE specification, section Register-bank clock gates), and the
skew above includes that advance. The port registers sit within 7.0 ps of
their mean at LANES 6 and 7.5 ps at LANES 8 (SS), against the sign-off's
limit of 40.7 ps (5% of the period). The worst clock slew that the sign-off
reads at TT is 38.4 ps at LANES 6 and 38.8 ps at LANES 8, against its limit
of 60 ps. ``make clock-slews`` was not run on these layouts. The timing
models hold a clock insertion at zero load of 265.6, 200.5 and 164.8 ps at
SS, TT and FF at LANES 6 and 277.4, 212.8 and 177.5 ps at LANES 8 (func
models, as ``make handoff-check`` prints them), and the shift models agree
with these within 0.1 ps.

Every scan flop sits 7 to 9 cells below the clock pin at LANES 6 and 7 or 8
at LANES 8, as ``make closure-paths`` counts them in its clock levels. The
tree builder's leaves are all LVT ``BUFx12f``, and the registers of each
one-cycle loop (the NCO's ``freq`` and ``phase``, the product and sum
registers of each rail of each lane) hang on a ``BUFx12f`` of their own:

=====================================  =======  =======
Clock path                             LANES 6  LANES 8
=====================================  =======  =======
flops 7 cells below the pin            4,561    7,327
flops 8 cells below the pin            7,017    4,747
flops 9 cells below the pin            92       0
``BUFx12f`` leaves                     514      545
clock gates that drive flops directly  23       24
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
25.5 ps of setup at SS, which is the worst enable setup of all 107 gates and
the block's worst setup path. The result port gate's enable keeps 29.0 ps
and the beat gate's 148.7 ps. At FF the beat gate's enable keeps 56.4 ps of
hold, the worst enable hold of all 107 gates, and the enables of the update
port and result port gates keep 73.1 and 88.1 ps. At LANES 8 the update
port gate's enable keeps 77.3 ps of setup at SS, the result port gate's
45.8 ps and the beat gate's 170.7 ps. The worst enable setup of all 107
gates is 32.3 ps there, on the gate of result FIFO entry 12
(``u_egress.g_res_entry[12]``), whose enable comes from the FIFO's write
pointer. At FF the beat gate's enable again keeps the worst enable hold, at
42.9 ps, and the enables of the update port and result port gates keep 47.5
and 83.2 ps.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path has 5,620.2 ps of setup slack at SS at
LANES 6 (``m_axis_tready`` into the result port gate's enable) and
5,618.2 ps at LANES 8 (``m_axis_tready`` into the result FIFO's read
pointer), and in both runs hold in the shift mode equals the func mode's.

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
and within 0.4 ps in the LANES 8 run.
3 ps is six times that, and still small against the margins that the cluster
adds at the ports (27 ps of setup and 8 ps of hold uncertainty), so a model
within it cannot use up the cluster's margin.

The model's setup and hold already include the block's derates (0.95 early,
1.05 late). Its clock to output arcs do not, and the timer derates them as it
would a cell. The cluster must therefore time the TFE instance with the same
cell derates as the func constraints give, or the late clock to output comes
out 5% short (about 14 ps at FF). On release 1.0's layout, with the derates
taken out of both views at FF, the model's setup at ``s_axis_tvalid`` stayed
at 3.5 ps while the flat one fell to -7.6 ps, and the late clock to output of
``upd_valid`` fell from 248.1 to 236.3 ps in the model and to 235.9 ps flat.


The figures below are from ``make handoff-check`` at LANES 6 on the routed
block of run tfe-lanes6 (routed DEF with sha256 b9e5e778), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       40.5      40.4    +0.2     120.6     120.6    -0.0
``s_axis_tuser``       10.9      10.8    +0.1     111.7     111.7    -0.1
``s_axis_tlast``      -25.6     -25.6    +0.0     112.7     112.7    -0.0
``s_axis_tvalid``      60.1      60.1    +0.0      80.2      80.2    -0.0
``rst_core_n``        -28.9     -28.9    +0.0     111.9     111.9    -0.0
``upd_ready``          61.2      61.1    +0.1     134.4     134.5    -0.1
``m_axis_tready``     105.0     104.9    +0.1     112.2     112.3    -0.1
``scan_en``              --        --                --        --
``scan_in``            30.5      30.4    +0.1     123.4     123.4    +0.0
``s_axis_tready``     470.3     470.1    +0.1     387.6     387.7    -0.1
``upd_data``          501.4     501.2    +0.2     382.8     382.9    -0.1
``upd_valid``         523.5     523.2    +0.3     420.8     420.9    -0.1
``m_axis_tdata``      536.1     535.9    +0.2     393.5     393.6    -0.1
``m_axis_tuser``      527.2     526.9    +0.3     424.7     424.8    -0.1
``m_axis_tlast``      528.5     528.3    +0.3     424.8     424.9    -0.1
``m_axis_tvalid``     505.0     504.8    +0.2     411.1     411.3    -0.1
``scan_out``          489.0     488.8    +0.2     346.4     346.6    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -2.9      -2.9    -0.0     104.5     104.5    +0.0
``s_axis_tuser``      -19.1     -19.1    -0.0      99.5      99.5    +0.0
``s_axis_tlast``      -39.6     -39.7    +0.0      99.3      99.3    +0.0
``s_axis_tvalid``      15.9      15.9    +0.0      78.2      78.2    +0.0
``rst_core_n``        -43.0     -43.0    +0.0     100.6     100.6    +0.0
``upd_ready``          28.5      28.4    +0.1     112.2     112.2    +0.0
``m_axis_tready``      54.4      54.4    -0.0     100.2     100.2    -0.0
``scan_en``              --        --                --        --
``scan_in``            -4.9      -5.0    +0.0     104.6     104.5    +0.1
``s_axis_tready``     330.8     330.6    +0.2     279.8     279.9    -0.1
``upd_data``          349.8     349.4    +0.3     275.0     275.0    -0.0
``upd_valid``         363.7     363.3    +0.4     301.1     301.1    -0.0
``m_axis_tdata``      373.2     372.9    +0.3     283.4     283.4    -0.0
``m_axis_tuser``      368.1     367.7    +0.3     304.3     304.3    -0.0
``m_axis_tlast``      369.3     369.0    +0.3     305.0     305.0    -0.0
``m_axis_tvalid``     354.8     354.5    +0.3     294.7     294.7    -0.0
``scan_out``          344.2     343.7    +0.5     249.3     249.3    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -21.9     -21.9    -0.0      95.5      95.5    -0.0
``s_axis_tuser``      -32.7     -32.7    +0.0      91.8      91.8    +0.0
``s_axis_tlast``      -47.0     -47.0    +0.0      92.8      92.9    -0.0
``s_axis_tvalid``      -7.7      -7.7    +0.0      80.8      80.8    -0.0
``rst_core_n``        -50.5     -50.5    -0.0      94.3      94.3    +0.0
``upd_ready``           7.4       7.4    +0.0     100.0     100.0    +0.0
``m_axis_tready``      26.3      26.4    -0.0      91.9      92.0    -0.0
``scan_en``              --        --                --        --
``scan_in``           -22.0     -22.1    +0.0      98.7      98.6    +0.0
``s_axis_tready``     253.8     253.6    +0.2     218.4     218.4    -0.0
``upd_data``          266.0     265.7    +0.3     213.6     213.6    -0.0
``upd_valid``         275.5     275.1    +0.4     233.5     233.5    +0.0
``m_axis_tdata``      283.2     282.9    +0.3     220.9     220.9    -0.0
``m_axis_tuser``      280.5     280.2    +0.3     236.6     236.6    -0.0
``m_axis_tlast``      281.5     281.2    +0.3     237.3     237.3    +0.0
``m_axis_tvalid``     271.3     271.1    +0.2     228.7     228.7    -0.0
``scan_out``          264.2     263.8    +0.4     195.6     195.7    -0.0
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       40.5      40.4    +0.2     120.6     120.6    -0.0
``s_axis_tuser``       10.9      10.8    +0.1     111.7     111.7    -0.1
``s_axis_tlast``      -25.6     -25.6    +0.0     112.7     112.7    -0.0
``s_axis_tvalid``      60.1      60.1    +0.0      80.2      80.2    -0.0
``rst_core_n``        -28.9     -28.9    +0.0     111.9     111.9    -0.0
``upd_ready``          61.2      61.1    +0.1     134.4     134.5    -0.1
``m_axis_tready``     105.0     104.9    +0.1     112.2     112.3    -0.1
``scan_en``              --        --                --        --
``scan_in``            30.5      30.4    +0.1     123.4     123.4    +0.0
``s_axis_tready``     470.3     470.1    +0.1     387.6     387.7    -0.1
``upd_data``          450.7     450.7    +0.0     348.1     348.3    -0.2
``upd_valid``         472.7     472.7    +0.0     386.1     386.3    -0.2
``m_axis_tdata``      485.4     485.4    +0.0     358.8     358.9    -0.2
``m_axis_tuser``      476.5     476.4    +0.1     390.0     390.2    -0.2
``m_axis_tlast``      477.8     477.7    +0.1     390.1     390.3    -0.2
``m_axis_tvalid``     454.3     454.3    +0.0     376.4     376.6    -0.2
``scan_out``          489.0     488.8    +0.2     346.4     346.6    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -2.9      -2.9    -0.0     104.5     104.5    +0.0
``s_axis_tuser``      -19.1     -19.1    -0.0      99.5      99.5    +0.0
``s_axis_tlast``      -39.6     -39.7    +0.0      99.3      99.3    +0.0
``s_axis_tvalid``      15.9      15.9    +0.0      78.2      78.2    +0.0
``rst_core_n``        -43.0     -43.0    +0.0     100.6     100.6    +0.0
``upd_ready``          28.5      28.4    +0.1     112.2     112.2    +0.0
``m_axis_tready``      54.4      54.4    -0.0     100.2     100.2    -0.0
``scan_en``              --        --                --        --
``scan_in``            -4.9      -5.0    +0.0     104.6     104.5    +0.1
``s_axis_tready``     330.8     330.6    +0.2     279.8     279.9    -0.1
``upd_data``          318.4     318.2    +0.2     251.7     251.7    -0.0
``upd_valid``         332.3     332.1    +0.2     277.9     277.9    -0.1
``m_axis_tdata``      341.9     341.7    +0.2     260.1     260.2    -0.1
``m_axis_tuser``      336.7     336.5    +0.2     281.1     281.1    -0.1
``m_axis_tlast``      337.9     337.8    +0.2     281.8     281.8    -0.1
``m_axis_tvalid``     323.5     323.3    +0.2     271.4     271.4    -0.0
``scan_out``          344.2     343.7    +0.5     249.3     249.3    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -21.9     -21.9    -0.0      95.5      95.5    -0.0
``s_axis_tuser``      -32.7     -32.7    +0.0      91.8      91.8    +0.0
``s_axis_tlast``      -47.0     -47.0    +0.0      92.8      92.9    -0.0
``s_axis_tvalid``      -7.7      -7.7    +0.0      80.8      80.8    -0.0
``rst_core_n``        -50.5     -50.5    -0.0      94.3      94.3    +0.0
``upd_ready``           7.4       7.4    +0.0     100.0     100.0    +0.0
``m_axis_tready``      26.3      26.4    -0.0      91.9      92.0    -0.0
``scan_en``              --        --                --        --
``scan_in``           -22.0     -22.1    +0.0      98.7      98.6    +0.0
``s_axis_tready``     253.8     253.6    +0.2     218.4     218.4    -0.0
``upd_data``          245.1     244.9    +0.2     196.9     197.0    -0.0
``upd_valid``         254.6     254.3    +0.3     216.8     216.8    -0.0
``m_axis_tdata``      262.3     262.1    +0.2     204.2     204.3    -0.2
``m_axis_tuser``      259.6     259.4    +0.2     219.9     220.0    -0.0
``m_axis_tlast``      260.6     260.3    +0.2     220.7     220.7    -0.0
``m_axis_tvalid``     250.4     250.3    +0.2     212.0     212.1    -0.0
``scan_out``          264.2     263.8    +0.4     195.6     195.7    -0.0
=================  ========  ========  ======  ========  ========  ======

``scan_en`` has no arc in the func views, which hold it at 0. The tables
above come from the release 2.2 record run, whose shift mode still held it at
1, so their shift rows give it none either. With the shift constraints that
leave it free, ``make handoff-check`` on a LANES 6 layout built with them
(routed DEF sha256 c036c714) gives ``scan_en`` in the shift mode:

======  ===========  ==========  ======  ==========  =========  ======
Corner  Setup model  Setup flat  Diff    Hold model  Hold flat  Diff
======  ===========  ==========  ======  ==========  =========  ======
SS      1,210.0      1,210.0     -0.0    42.1        42.2       -0.1
TT      787.2        786.9       +0.4    54.3        54.3       -0.0
FF      552.0        551.6       +0.4    64.0        64.0       +0.0
======  ===========  ==========  ======  ==========  =========  ======

The setup time is large because ``scan_en`` passes a deep buffer tree inside
the block (section Scan). Every other port of that layout agrees within
0.5 ps in both modes at every corner. ``upd_data[63:56]`` are wired to zero
and have no arc in the models either. The ``upd_data`` rows cover bits 55
to 0.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. Each SRAM clock pin loads a clock buffer of its
own with its typical capacitance at every corner, and we have not separated
that from the clock delays in the tables.

At LANES 6 every group and every single port agrees within 0.5 ps, in both
modes at every corner, and the largest difference is that of ``scan_out`` at
TT. In the shift mode the outputs that have 10 fF in the func mode come out
16.6 to 50.8 ps earlier at their 5 fF, and every input group keeps exactly
its func figures.

The figures below are from ``make handoff-check LANES=8`` on the routed
block of run tfe-lanes8 (routed DEF with sha256 b7ec44ae), in ps and in the
same columns.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -1.3      -1.3    -0.0     132.9     132.8    +0.1
``s_axis_tuser``      -16.4     -16.4    -0.0     130.9     130.8    +0.1
``s_axis_tlast``      -45.6     -45.6    +0.0     141.4     141.3    +0.1
``s_axis_tvalid``      13.8      13.8    -0.1     144.2     144.1    +0.1
``rst_core_n``        -59.2     -59.1    -0.0     147.4     147.2    +0.1
``upd_ready``          45.0      44.9    +0.0     162.5     162.6    -0.0
``m_axis_tready``      91.3      91.2    +0.1     153.3     153.3    -0.0
``scan_en``              --        --                --        --
``scan_in``             0.0       0.0    +0.0     133.8     133.9    -0.1
``s_axis_tready``     523.2     522.9    +0.3     446.9     446.9    +0.0
``upd_data``          524.5     524.2    +0.3     398.0     398.1    -0.1
``upd_valid``         473.4     473.4    +0.0     389.7     390.0    -0.3
``m_axis_tdata``      534.6     534.2    +0.4     403.7     403.8    -0.1
``m_axis_tuser``      529.2     528.9    +0.3     422.7     422.8    -0.1
``m_axis_tlast``      535.1     534.7    +0.3     427.7     427.7    -0.1
``m_axis_tvalid``     527.1     526.8    +0.3     424.6     424.6    -0.1
``scan_out``          505.8     505.5    +0.2     323.0     323.1    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -28.4     -28.4    +0.0     113.7     113.7    +0.0
``s_axis_tuser``      -35.7     -35.8    +0.1     112.2     112.2    +0.0
``s_axis_tlast``      -55.0     -55.0    +0.0     118.6     118.5    +0.0
``s_axis_tvalid``     -14.7     -14.8    +0.1     118.9     118.9    -0.0
``rst_core_n``        -62.0     -62.0    -0.0     119.9     119.9    -0.0
``upd_ready``          12.3      12.3    +0.1     133.2     133.2    -0.0
``m_axis_tready``      43.1      43.1    +0.0     126.3     126.4    -0.0
``scan_en``              --        --                --        --
``scan_in``           -26.6     -26.6    +0.1     112.9     112.9    -0.0
``s_axis_tready``     365.0     364.7    +0.2     314.1     314.3    -0.2
``upd_data``          369.6     369.4    +0.2     290.8     290.9    -0.1
``upd_valid``         338.2     338.1    +0.2     283.4     283.5    -0.1
``m_axis_tdata``      374.3     374.1    +0.3     291.7     291.8    -0.1
``m_axis_tuser``      370.6     370.3    +0.3     305.1     305.2    -0.1
``m_axis_tlast``      374.2     373.9    +0.3     308.3     308.3    -0.0
``m_axis_tvalid``     369.8     369.4    +0.3     306.2     306.3    -0.0
``scan_out``          361.2     360.9    +0.3     237.5     237.6    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -38.0     -38.0    +0.0     104.9     105.0    -0.0
``s_axis_tuser``      -42.8     -42.8    +0.0     103.9     103.9    -0.0
``s_axis_tlast``      -57.9     -57.9    +0.0     107.7     107.8    -0.0
``s_axis_tvalid``     -28.8     -28.8    +0.0     103.2     103.2    -0.0
``rst_core_n``        -64.0     -64.0    +0.0     106.5     106.5    -0.0
``upd_ready``          -4.7      -4.7    +0.0     114.0     114.1    -0.0
``m_axis_tready``      18.9      18.8    +0.1     109.6     109.6    -0.0
``scan_en``              --        --                --        --
``scan_in``           -39.7     -39.8    +0.1     106.5     106.5    -0.0
``s_axis_tready``     276.3     276.1    +0.2     239.2     239.4    -0.2
``upd_data``          284.4     284.1    +0.3     230.2     230.2    -0.0
``upd_valid``         262.7     262.4    +0.3     222.7     222.8    -0.1
``m_axis_tdata``      286.7     286.4    +0.3     228.2     228.3    -0.1
``m_axis_tuser``      283.4     283.1    +0.3     238.1     238.1    -0.0
``m_axis_tlast``      285.2     284.8    +0.3     240.2     240.2    +0.0
``m_axis_tvalid``     283.4     283.1    +0.3     239.0     239.0    -0.0
``scan_out``          281.1     280.8    +0.4     190.4     190.5    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -1.3      -1.3    -0.0     132.9     132.8    +0.1
``s_axis_tuser``      -16.4     -16.4    -0.0     130.9     130.8    +0.1
``s_axis_tlast``      -45.6     -45.6    +0.0     141.4     141.3    +0.1
``s_axis_tvalid``      13.8      13.8    -0.1     144.2     144.1    +0.1
``rst_core_n``        -59.2     -59.1    -0.0     147.4     147.2    +0.1
``upd_ready``          45.0      44.9    +0.0     162.5     162.6    -0.0
``m_axis_tready``      91.3      91.2    +0.1     153.3     153.3    -0.0
``scan_en``              --        --                --        --
``scan_in``             0.0       0.0    +0.0     133.8     133.9    -0.1
``s_axis_tready``     523.2     522.9    +0.3     446.9     446.9    +0.0
``upd_data``          473.8     473.6    +0.2     363.3     363.4    -0.1
``upd_valid``         456.2     456.1    +0.1     377.8     377.9    -0.0
``m_axis_tdata``      483.9     483.7    +0.2     369.0     369.2    -0.1
``m_axis_tuser``      478.4     478.4    +0.1     388.1     388.1    -0.1
``m_axis_tlast``      484.3     484.2    +0.1     393.0     393.1    -0.0
``m_axis_tvalid``     476.4     476.3    +0.1     389.9     390.0    -0.1
``scan_out``          505.8     505.5    +0.2     323.0     323.1    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -28.4     -28.4    +0.0     113.7     113.7    +0.0
``s_axis_tuser``      -35.7     -35.8    +0.1     112.2     112.2    +0.0
``s_axis_tlast``      -55.0     -55.0    +0.0     118.6     118.5    +0.0
``s_axis_tvalid``     -14.7     -14.8    +0.1     118.9     118.9    -0.0
``rst_core_n``        -62.0     -62.0    -0.0     119.9     119.9    -0.0
``upd_ready``          12.3      12.3    +0.1     133.2     133.2    -0.0
``m_axis_tready``      43.1      43.1    +0.0     126.3     126.4    -0.0
``scan_en``              --        --                --        --
``scan_in``           -26.6     -26.6    +0.1     112.9     112.9    -0.0
``s_axis_tready``     365.0     364.7    +0.2     314.1     314.3    -0.2
``upd_data``          338.3     338.1    +0.2     267.4     267.6    -0.2
``upd_valid``         327.5     327.3    +0.2     275.0     275.2    -0.2
``m_axis_tdata``      343.0     342.9    +0.1     268.3     268.5    -0.2
``m_axis_tuser``      339.2     339.0    +0.2     281.7     281.9    -0.2
``m_axis_tlast``      342.8     342.6    +0.2     285.0     285.1    -0.1
``m_axis_tvalid``     338.4     338.2    +0.2     282.9     283.0    -0.1
``scan_out``          361.2     360.9    +0.3     237.5     237.6    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -38.0     -38.0    +0.0     104.9     105.0    -0.0
``s_axis_tuser``      -42.8     -42.8    +0.0     103.9     103.9    -0.0
``s_axis_tlast``      -57.9     -57.9    +0.0     107.7     107.8    -0.0
``s_axis_tvalid``     -28.8     -28.8    +0.0     103.2     103.2    -0.0
``rst_core_n``        -64.0     -64.0    +0.0     106.5     106.5    -0.0
``upd_ready``          -4.7      -4.7    +0.0     114.0     114.1    -0.0
``m_axis_tready``      18.9      18.8    +0.1     109.6     109.6    -0.0
``scan_en``              --        --                --        --
``scan_in``           -39.7     -39.8    +0.1     106.5     106.5    -0.0
``s_axis_tready``     276.3     276.1    +0.2     239.2     239.4    -0.2
``upd_data``          263.4     263.3    +0.2     213.4     213.6    -0.2
``upd_valid``         255.3     255.1    +0.2     216.9     216.9    +0.0
``m_axis_tdata``      265.8     265.6    +0.2     211.5     211.7    -0.2
``m_axis_tuser``      262.5     262.3    +0.2     221.3     221.5    -0.2
``m_axis_tlast``      264.2     264.0    +0.2     223.6     223.6    -0.0
``m_axis_tvalid``     262.4     262.2    +0.2     222.2     222.4    -0.2
``scan_out``          281.1     280.8    +0.4     190.4     190.5    -0.1
=================  ========  ========  ======  ========  ========  ======

At LANES 8 every group and every single port agrees within 0.4 ps, in both
modes at every corner, and the largest group differences are the late clock
to output of ``m_axis_tdata`` at SS and of ``scan_out`` at FF. In the shift
mode the outputs that have 10 fF in the func mode come out 5.8 to 50.8 ps
earlier, and the input groups again keep their func figures.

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
VDD   8.06 mV, 1.28%  ``u_state`` SRAM   8.06 mV, 1.28%  ``u_state`` SRAM
                      at (200.9, 124.5)                  at (200.9, 124.5)
VSS   8.01 mV, 1.27%  ``u_state`` SRAM   8.86 mV, 1.41%  clock leaf buffer
                      at (200.9, 124.9)                  at (31.0, 96.1)
====  ==============  =================  ==============  =================

The LANES 6 figures are from run tfe-lanes6 and the LANES 8 figures from run
tfe-lanes8, and the places are given in um. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.4 mW, so the drop was found with about 6.4 mW per SRAM and is pessimistic
against the specification's 3 mW.

The specification's 2% per rail is the block's own limit, and both builds
keep within it. In a hierarchy the drops of the levels add, so the SoC's
IR-drop limit is shared out between them. The block takes at most 1.28% of
the supply at LANES 6 and 1.41% at LANES 8, counted from its own M9 pins.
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
carry 82.68 mA per net at LANES 6 and 83.77 mA at LANES 8. No limit is
applied, because the kit publishes no electromigration rules. The cluster
should compare these figures with its own rules, and note that the current
along each M9 strap depends on how it is connected. Fed from one end, the
busiest strap would carry 11.90 mA (7.4 mA/um) at LANES 6 and 12.12 mA (7.6
mA/um) at LANES 8, in both builds the third ``VSS`` strap from the west.

=====  ============  ============  ==========================
Layer  LANES 6       LANES 8       Where
=====  ============  ============  ==========================
M1     0.953 mA/um   1.058 mA/um   rail
M2     1.344 mA/um   1.409 mA/um   rail
M4     2.869 mA/um   2.879 mA/um   ``u_rep0`` VSS pin
M5     3.122 mA/um   3.149 mA/um   strap
M6     0.713 mA/um   0.713 mA/um   strap
M7     3.007 mA/um   3.008 mA/um   stack pad over ``u_state``
M8     1.239 mA/um   1.240 mA/um   strap
M9     not resolved  not resolved  pin over the strap
V1     0.00324 mA    0.00375 mA    rail
V2     0.01193 mA    0.01327 mA    rail stack
V3     0.01790 mA    0.01990 mA    rail stack
V4     0.17575 mA    0.17580 mA    ``u_state`` VSS pin
V5     0.14403 mA    0.14407 mA    M5 to M8 stack
V6     0.14403 mA    0.14407 mA    M5 to M8 stack
V7     0.14402 mA    0.14408 mA    M5 to M8 stack
V8     0.02311 mA    0.02312 mA    M8 to M9 array
=====  ============  ============  ==========================

The via figures are per cut. At LANES 8 the peaks on M1, M2 and V1 to V3
lie on other rails than at LANES 6, and the rest at the same places.

==========  ======  ======  ======  ======
Lane count  LANES 6         LANES 8
----------  --------------  --------------
Strap (mA)  VDD     VSS     VDD     VSS
==========  ======  ======  ======  ======
1           11.651  10.831  11.803  10.972
2           10.598  9.497   10.762  9.642
3           11.521  11.901  11.746  12.115
4           8.783   9.043   9.013   9.291
5           10.836  10.926  10.969  11.074
6           7.725   7.832   7.744   7.849
7           7.438   7.644   7.483   7.689
8           3.600   3.898   3.724   4.024
9           4.589   4.210   4.633   4.281
10          5.942   6.898   5.896   6.836
Sum         82.683  82.680  83.773  83.773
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
that the configuration adds to the SRAMs (27.45, 2.45 and 1.19 mW, or 31.09
mW, at LANES 6, and 27.84, 2.71 and 1.23 mW, or 31.78 mW, at LANES 8). The
budget keeps what the cells leak and replaces the SRAMs' 0.90 mW with their
3 mW each.

The figures are from runs tfe-lanes6 (routed DEF with sha256 b9e5e778) and
tfe-lanes8 (routed DEF with sha256 b7ec44ae), in mW, as ``make power-groups``
divides them.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  2.16              2.16            2.26              2.26
registers                   3.11              3.11            3.47              3.47
logic                       1.77              1.77            2.01              2.01
SRAMs (7)                  21.00             45.05           21.00             45.05
total                      28.04             52.09           28.73             52.78
of which leakage            0.29              1.19            0.33              1.23
================  ==============  ================  ==============  ================

The comparison with release 2.1 and the cell leakage by threshold flavour
are given in `Changes from release 2.1`_. The SRAMs' budget is unchanged, so
the budget falls with the block's own power alone.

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
cells in all. The SRAMs fill the die north of 63.96 um up to the channel in
front of ``u_state``, so the groups of the north third stand in that
channel. At LANES 6 the grid's third row falls at 63.4 um, inside the 2 um
keep-out below the band, so the middle third holds only the groups east of
the band. At LANES 8 that row lies at 61.2 um and holds a group in every
column. ``make spare-cells`` lists every group by region, the die being cut
in thirds each way:

==========  =======  =======
Region      LANES 6  LANES 8
==========  =======  =======
south-west  6        6
south       6        6
south-east  6        6
west        0        3
centre      0        3
east        6        6
north       0        0
north-east  2        2
groups      26       32
cells       442      544
==========  =======  =======

The groups lie about 24.9 um apart at LANES 6 and 24.0 um at LANES 8, by
the positions that ``make spare-cells`` lists, and the spare cells are 0.96%
and 1.10% of the other cells of the routed blocks of runs tfe-lanes6 and
tfe-lanes8 (46,275 and 49,356 cells). Release 2.2 has fewer cells than
release 2.1, so it has fewer groups on a wider grid (32 and 33 groups in
release 2.1). No spare cell is in use in release 2.2, and every group is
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
release 2.2 every pin A is on its tie-low cell, so the metal revision reads
0. ``make spare-cells`` lists them as follows (positions and the distance of
each tie from its gate in um):

===  ==============  ============  ==============  ============
Bit  LANES 6 gate    Tie A, tie B  LANES 8 gate    Tie A, tie B
===  ==============  ============  ==============  ============
0    (167.0, 119.9)  0.3, 1.2      (166.1, 121.0)  0.3, 0.5
1    (165.1, 122.6)  0.4, 0.6      (166.0, 122.0)  0.6, 0.8
2    (165.0, 126.4)  0.3, 0.5      (166.2, 122.8)  0.3, 0.5
3    (167.1, 122.6)  0.3, 0.5      (167.7, 123.4)  0.3, 0.5
===  ==============  ============  ==============  ============

All gates are named ``u_state_port.u_metal_revision.g_bit[n].u_gate`` and
their ties ``metal_revision_tie_<n>_a`` and ``metal_revision_tie_<n>_b``.
A metal-only change sets bit n to 1 by disconnecting pin A of gate n from
its tie-low cell and wiring it onto the net of the tie-high cell that
drives pin B, a wire of a few um on M1 and M2 beside the gate. The tie-low
cell is left unconnected and no cell moves. A block with metal revision 1
therefore has pin A of gate 0 on ``metal_revision_tie_0_b``'s net, and its
word reads ``64'h0000_0000_1001_2206`` at LANES 6. A change on new base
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

===========================  ===================  ================================
Figure                       LANES 6              LANES 8
===========================  ===================  ================================
flops                        11,670               12,074
spare flops, on no chain     52                   64
flops in a chain             729 or 730           754 or 755
chains of the longer         2, 5, 7, 10, 13, 15  1, 3, 4, 6, 7, 9, 11, 12, 14, 15
chains that invert           the other ten        1, 3, 4, 6, 7, 9, 11, 12, 14, 15
shift cycles of one load     730 (7.30 us)        755 (7.55 us)
cycles of ``make scan-sim``  1,596                1,646
===========================  ===================  ================================

The figures are from ``make scan-sim`` in runs tfe-lanes6 and tfe-lanes8,
whose trace printed::

    trace: 11670 of 11670 scan flops on 16 chains, 52 spare flops off them
    trace: 12074 of 12074 scan flops on 16 chains, 64 spare flops off them

Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge,
under the column of flops that it stitches. ``scan_en`` at 1 selects the
shift mode (10 ns clock) and opens every clock gate, the bank gates
included, and it must be held at 0 in functional operation.

The shift constraints time ``scan_en`` like any other input, with at most
4,000 ps and at least 0 ps outside the block, counted from the mean clock
arrival. Its paths end at the SE pin of every scan flop and at the test
enable of every clock gate, so a change of ``scan_en`` between the last shift
edge and the capture edge is timed when both edges come at the 10 ns shift
clock. At LANES 6 ``scan_en`` reaches its 11,777 pins through its port buffer
and a tree of 826 buffers and inverters, 5 to 15 cells deep, and arrives at
the last of them about 1.3 ns after the pin at SS. A capture at the func
clock right after a change of ``scan_en`` (launch on shift) is therefore not
possible, and no mode times one.

``make closure-paths`` gives the worst paths from ``scan_en`` in the shift
mode. The figures below come from a LANES 6 layout built with these
constraints (routed DEF sha256 c036c714), not from the release 2.2 record
run, and LANES 8 has not been built with them yet:

===============================  ======  ========  ========  ========  =======  =======  =======
Pins (slack in ps)               Count   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
===============================  ======  ========  ========  ========  =======  =======  =======
SE pins of the scan flops        11,670  4,527.2   5,006.5   5,267.2   169.9    105.6    67.5
test enables of the clock gates  107     4,503.9   4,987.5   5,256.4   296.7    198.5    142.9
===============================  ======  ========  ========  ========  =======  =======  =======

The worst hold at FF is at the SE pin of ``u_egress.res_reserved[0]``, and
the worst setup at SS at the test enable of the discriminator's power gate
(``u_discriminator.u_power_clock_gate``), whose clock pin sees the edge
before the flops do. The flow repairs hold on ``scan_en`` against an input
10 ps early, as on ``scan_in``, and the tree needed no hold buffer.
