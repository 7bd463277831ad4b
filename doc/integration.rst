TFE integration notes
=====================

The TFE is one flat hard block, 218.592 by 149.04 um, with one clock
(``clk_core``, 813.8 ps), one synchronous reset, one supply pair and 16 scan
chains. Its seven SRAMs stand in a band along the north edge and all signal
pins are on the west, east and south edges. The cluster places 16 copies of
it on the clock spine. These notes give what the cluster needs to place,
route, time and power the block in release 2.1, the 1,228.8 MHz grade, at
six lanes and at eight. The ports and their protocols are specified in the
TFE interface document.

Changes from release 2.0
------------------------

Release 2.1 runs ``clk_core`` at 813.8 ps (1,228.8 MHz, 80 times the
15.36 MHz sample rate), where release 2.0 ran it at 904.2 ps
(1,105.92 MHz). Every other target stays as it was. The RTL changes in
three places: the NCO's phase accumulate uses a prefix adder, each
lane's accumulate is split at the product's width, and the two egress FIFOs
keep their empty flags in registers (``upd_nonempty`` and ``res_nonempty``)
(TFE specification, section Release 2.1, the 1,228.8 MHz grade). Both adders
give exactly the sums and saturation of release 2.0, and no latency in
cycles changes.

The changes that matter to the cluster are these:

* The func clock is 813.8 ps, and the shift mode keeps its 10 ns. The
  cluster's clock spine must deliver 813.8 ps to every copy, and a top that
  times the block through a model must read the release 2.1 models.
* The outline, the signal pins and the supply pins are those of release
  2.0: the floorplan, pin file and power grid scripts are release 2.0's
  unchanged, so a release 2.1 block drops into release 2.0's instance slot, and the cluster's
  floorplan and its grid over the block stay as they are. The flow reads
  release 2.0's pin file and scan columns (TFE specification, section Hold
  and utilization), and ``make abstract-check`` passed on the abstracts of
  both builds (see `Six lanes and eight`_).
* Every other view is new: the GDS, both netlists, the SPEF, the timing
  models and the SDC (see `Views`_).
* A read of target 8 returns ``64'h0000_0000_1000_2106`` at LANES 6 and
  ``64'h0000_0000_1000_2108`` at LANES 8, that is base-layer revision
  8'h21, metal revision 0 and word format 1 (TFE interface, section Build
  identification). The controller reads it as before and takes the lane
  count from bits [7:0].
* No port changes its behaviour. ``upd_ready`` and ``m_axis_tready`` still
  load the port registers in the same cycle, with no register between the
  pin and the load enable, and the valid/ready rule of the TFE interface
  holds as in release 2.0. Inside the block each ready now meets one
  registered flag on its way to the read pointer, the valid flop and the
  port register (TFE specification, section Changes by class).
* The two empty flags add one flop each to the scan chains (11,670 flops at
  LANES 6, 12,074 at LANES 8), and at LANES 8 the spare cells stand in 33
  groups where release 2.0 had 32 (see `Scan`_ and `Spare cells`_).
* The port budgets inside the block are 90.4 ps shorter, because the
  delays outside it stay in ps (table below).
* The block's own power rises with the clock (table below).

The outside delays are those of the SDC, and the inside budgets those of the
TFE specification, section Timing budgets, in ps:

=====================================  =======  ===========  ===========
Path                                   Outside  Inside, 2.0  Inside, 2.1
=====================================  =======  ===========  ===========
ingress pins to the port register      360      517          427
``s_axis_tready`` to the pin           360      517          427
``upd_data``, ``upd_valid`` to pins    450      427          337
``m_axis_*`` to pins                   405      472          382
``upd_ready`` to load enables          450      427          337
``m_axis_tready`` to load enables      405      472          382
``upd_ready`` to the update port gate  450      about 300    about 165
``s_axis_tvalid`` to the beat gate     360      about 390    about 260
=====================================  =======  ===========  ===========

The gate enables also lose the gate's earlier clock and the ICG's setup of
86 to 90 ps at SS, which is why they are shorter than the load enables.

The power by group comes from the workload at SS, with each SRAM counted at
the specification's 3 mW (see `Power`_), in mW:

================================  =============  =============
Group, LANES 6 / LANES 8          Release 2.0    Release 2.1
================================  =============  =============
clock tree                        2.51 / 2.69    2.73 / 2.97
registers                         3.49 / 3.73    3.92 / 4.21
logic                             1.73 / 1.94    1.90 / 2.17
own power, the three above        7.74 / 8.35    8.55 / 9.35
SRAMs (7)                         21.00 / 21.00  21.00 / 21.00
budget total                      28.74 / 29.35  29.55 / 30.35
of which cell leakage             0.58 / 0.56    0.60 / 0.64
================================  =============  =============

The own power rises by 10% at LANES 6 and 12% at LANES 8, close to the 11%
of the clock. Synthesis and the layout's repair use more SLVT cells at the
new clock (8.9% and 8.6% of the cells, against 8.3% and 6.9%), and these
cells leak most of the cells' power. ``make power-groups`` divides the cell
leakage of release 2.1 by threshold flavour:

=======  ==============  ============  ==============  ============
Flavour  LANES 6 cells   Leakage       LANES 8 cells   Leakage
=======  ==============  ============  ==============  ============
SLVT     4,403           0.449 mW      4,443           0.480 mW
LVT      10,171          0.089 mW      10,369          0.093 mW
RVT      34,694          0.063 mW      37,110          0.066 mW
=======  ==============  ============  ==============  ============

SLVT thus takes 74.7% of the cell leakage at LANES 6 and 75.0% at LANES 8.
Release 2.0's leakage was not divided by flavour.

========================================  ================  ================
Figure, LANES 6 / LANES 8                 Release 2.0       Release 2.1
========================================  ================  ================
clock period                              904.2 ps          813.8 ps
setup at SS, worst endpoint               39.9 / 32.6 ps    23.4 / 26.1 ps
hold at FF, worst endpoint                7.6 / 10.0 ps     10.2 / 10.5 ps
clock insertion inside the block, SS      261.3 / 256.6 ps  249.2 / 251.9 ps
skew inside the block, SS                 56.5 / 55.2 ps    47.2 / 52.1 ps
power, workload at SS                     50.48 / 51.09 mW  53.60 / 54.40 mW
SLVT share of the cells                   8.3 / 6.9%        8.9 / 8.6%
scan flops                                11,668 / 12,072   11,670 / 12,074
cells in the routed block                 47,556 / 50,240   49,268 / 51,922
die area, both lane counts                32,579 um2        32,579 um2
spare cell groups                         32 / 32           32 / 33
spare cells                               544 / 544         544 / 561
spare cells in use                        0 / 0             0 / 0
clock gates                               86 / 86           86 / 86
========================================  ================  ================

Release 2.1's figures come from its sign-off runs tfe-lanes6 and
tfe-lanes8 (``make signoff SIGNOFF_ARGS=--record`` and ``make signoff
LANES=8 SIGNOFF_ARGS=--record``, routed DEF sha256 feba8b1e and 076f3bd9),
both SIGNOFF PASS, and from the project's own checks that each make run
ran on the same routed block. Release 2.0's figures are those of its
sign-off runs (routed DEF sha256 f23e9cdd and fc8792a0). Every figure in the
sections below is from the release 2.1 runs unless it names another
release.

The worst setup path at SS is a lane multiplier at both lane counts. The
one-cycle loops keep more: 45.6 and 46.6 ps on the NCO phase and 57.8 and
74.2 ps on the worst lane accumulate (``make closure-paths``). Hold still
keeps 6 ps beyond the constraints' 8 ps of uncertainty at every endpoint,
for a top that times the block flat (TFE specification, section Timing
budgets). The worst hold at FF is 10.2 ps at LANES 6, from
``g_lane[3].u_lane.sample_valid`` into the scan input of
``u_capture.g_buffer[1].header_cp_long``, and 10.5 ps at LANES 8, from
``u_replica.write_addr[0]`` into the scan input of
``u_sample_reader.cap_rd_addr[5]``. The nearest SRAM pins are write data
pins, at 10.7 ps (``u_rep2``, LANES 6) and 11.5 ps (``u_cap1``, LANES 8),
and these rest on the SRAMs' typical-only views.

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
arcs, and ``upd_data`` holds its last word while ``upd_valid`` is low. Target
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
derivative has eight (``LANES`` 8). In release 2.1, as before, either build
fits the same instance slot. The two share the outline, every signal pin,
the supply pins, the clock pin, the SRAM band, the ports and their
protocols, the list of views and the constraints. ``make abstract-check``
compares the two abstracts shape for shape, and on the views of the two
runs below it printed::

    pass abstracts: outline, 210 pins (20 supply shapes) and obstructions equal

The controller must know which build it talks to, and it reads the lane
count from read target 8. The TFE interface document lists the results that
depend on it. Inside the block the two builds differ in their cells and in
the clock tree that reaches them, and so in the port timing, the power, the
scan chains, the spare cells and the IR drop. These notes give each such
figure for both builds.

The outline was sized from release 2.0's frozen netlists of both lane
counts (TFE specification, section Floorplan). Release 2.1 keeps it, and the
flow reads the signal pins from release 2.0's pin file, which was generated
from the placements of both builds (TFE specification, section Hold and
utilization). The flow builds the tree through the 86 clock gates, gives each SRAM clock pin a buffer of its own on
a free-running tree net and aims the tree at 50 ps of slew (TFE
specification, sections Clocking and reset and Register-bank clock gates).
Each run is ``make signoff``, which runs the sign-off and then the project's
own checks on the same routed block. The sign-off gave::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the runs' figures rather than comparing them, so it
counts as not applicable. Every own check passed at both lane counts:
clock check, scan shift, four-state reset from unknown and random starts,
SLVT share, the layout checks, closure paths,
area by unit, supply current, power by group and the hand-off views with
their read-back, and at LANES 8 the comparison of the abstracts.

=======  ==========  ==============================================  =================
Build    Run         Command                                         Routed DEF sha256
=======  ==========  ==============================================  =================
LANES 6  tfe-lanes6  ``make signoff SIGNOFF_ARGS=--record``          feba8b1e
LANES 8  tfe-lanes8  ``make signoff LANES=8 SIGNOFF_ARGS=--record``  076f3bd9
=======  ==========  ==============================================  =================

===============================================  =============  =============
Figure (sign-off report)                         LANES 6        LANES 8
===============================================  =============  =============
cells after synthesis                            44,984         47,298
cells in the routed block, taps and fill aside   49,268         51,922
cell area                                        7,963.3 um2    8,371.0 um2
core filled by cells, taps and SRAMs             56.8%          58.1%
===============================================  =============  =============

The routed cells include the spare cells, 544 at LANES 6 and 561 at
LANES 8. The layout check reads 52.89% of the core at the floorplan at
LANES 6 and 53.97% at LANES 8, both within its band of 53% +/- 1, and it
has no open item at either lane count.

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
``scan_en`` at 0 and the shift models hold it at 1, and each carries its
mode's output loads. The libraries are named after the file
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
``u_loop_filter.work_slot[103]$_DFF_P_/CLK`` at LANES 6 and
``g_interpolator[0].u_interpolator.window_q[2][2]$_DFF_P_/CLK`` at LANES 8,
in both the func and the shift SDC, and this is the only difference between
the SDC files of the two builds.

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
centres, the same in both builds):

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

The earliest and the latest sink bound what the spine sees. They and the skew
come from ``make clock-check`` on the routed block, which counts 11,741 clock
sinks at LANES 6 and 12,147 at LANES 8. These are the 11,670 and 12,074 scan
flops, the 7 SRAM clock pins and the 64 and 66 spare flops (see
`Spare cells`_). The last row is the mean clock arrival at the 209 port
registers that the sign-off's clock check reads, from which the port delays
of the SDC count.

=========================  ======  ======  ======  ======  ======  ======
Lane count                 LANES 6                 LANES 8
-------------------------  ----------------------  ----------------------
Figure (ps)                SS      TT      FF      SS      TT      FF
=========================  ======  ======  ======  ======  ======  ======
insertion delay, earliest  202.0   158.6   135.3   199.8   154.9   130.8
insertion delay, latest    249.2   194.8   166.2   251.9   196.0   166.3
skew inside the block      47.2    36.2    30.8    52.1    41.1    35.6
port registers, mean       226.5   177.9   152.9   228.8   179.3   153.8
=========================  ======  ======  ======  ======  ======  ======

The figures are from runs tfe-lanes6 and tfe-lanes8. Both stay inside the
specification's 350 ps of insertion and 80 ps of skew. At every corner the
earliest sink is an SRAM clock pin (``u_cap1`` at LANES 6, ``u_state`` at
LANES 8). The flow hangs each SRAM's clock buffer on the free-running tree
net that clocks the SRAM about 25 ps before the earliest register that
writes it (TFE specification, section Register-bank clock gates), and the
skew above includes that advance. The port registers sit within 6.6 ps of
their mean at LANES 6 and 8.1 ps at LANES 8 (SS), against the sign-off's
limit of 40.7 ps (5% of the period). The worst clock slew that the sign-off
reads at TT is 36.3 ps at LANES 6 and 37.5 ps at LANES 8, against its limit
of 60 ps. ``make clock-slews`` was not run on these layouts. The timing
models hold a clock insertion at zero load of 240.8, 187.1 and 159.4 ps at
SS, TT and FF at LANES 6 and 243.9, 190.1 and 162.9 ps at LANES 8 (func
models, as ``make handoff-check`` prints them), and the shift models agree
with these within 0.2 ps.

Every scan flop sits 7 to 9 cells below the clock pin, as ``make
closure-paths`` counts them in its clock levels. The tree builder's leaves
are all ``BUFx12f``, and the registers of each one-cycle loop (the NCO's ``freq``
and ``phase``, the product and sum registers of each rail of each lane) hang
on a ``BUFx12f`` of their own:

=====================================  =======  =======
Clock path                             LANES 6  LANES 8
=====================================  =======  =======
flops 7 cells below the pin            1,892    67
flops 8 cells below the pin            8,942    11,197
flops 9 cells below the pin            836      810
``BUFx12f`` leaves                     414      479
clock gates that drive flops directly  15       16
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
``make closure-paths`` gives the update port gate's enable 52.7 ps of setup
at SS at LANES 6 and 36.2 ps at LANES 8, where it is the worst enable setup
of all 86 gates, and the beat gate's enable 154.6 and 165.8 ps. At FF the
beat gate's enable keeps 54.5 ps of hold at LANES 6, the worst enable hold
of all 86 gates there, and 79.9 ps at LANES 8, where the update port gate's
67.1 ps is the worst.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path has 5,645.9 ps of setup slack at SS at
LANES 6 and 5,640.9 ps at LANES 8, and in both runs hold in the shift mode
equals the func mode's.

``rst_core_n`` is synchronous and active low. It must be held low for at
least 4 cycles of ``clk_core`` (TFE interface, section Reset), and it is
timed like any other input, with 360 ps outside the block. From the third
clock edge after it is sampled low, every valid, ``s_axis_tready``,
``m_axis_tlast`` and ``m_axis_tuser`` are 0, also after power-on, and a beat
that was waiting on an egress port is withdrawn. ``s_axis_tready`` rises at
most three cycles after the reset ends, and a beat offered in that cycle is
taken. The data outputs are not reset. ``upd_data`` holds its last word
while ``upd_valid`` is low, so after power-on it stays unknown until the
first update, as ``m_axis_tdata`` does until the first beat. ``make
reset-sim`` ran the routed netlists from an unknown start and from three
random starts at both lane counts. No control output was unknown or away
from its reset value in any cycle, and ``s_axis_tready`` rose 3 cycles
after the reset ended. From the unknown start ``upd_data``, ``m_axis_tdata``
and ``scan_out`` stayed unknown through the run, which the check counts but
does not judge. The TFE interface lists the value of every output in and
after reset.

The block holds 86 clock gates, each an instance of the clock gate wrapper
around the kit's ICG cell: 84 on register banks and the two unit gates of
the stream and post domains. Every gate sits inside the block, on the tree
below ``clk_core``, and its enable comes from the block's own logic or, for
the update port and ingress beat gates, from an input port through the
block's logic. The wrapper ORs the reset into the latch enable, which opens
every gate in every reset cycle, and the test enable is ``scan_en``, which
opens every gate in the shift mode. The reset and scan protocols above
therefore hold, and the cluster sees ``clk_core`` alone. The gates change
the block's internal clock tree, and with it the insertion delay and skew
above, but not its pins or its constraints.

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
kit's own views OpenSTA passes no clock through a gate whose test enable is
held at 1, and in the shift mode 12 of the 16 chains of release 1.0 then had
no timed path at either end. The constraints are read before the clock is
propagated, so every port delay counts from the edge at the ``clk_core`` pin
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
within 0.5 ps on every port in both modes at every corner, in both runs.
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
block of run tfe-lanes6 (routed DEF with sha256 feba8b1e), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       29.7      29.7    +0.1     108.8     108.9    -0.1
``s_axis_tuser``       26.8      26.7    +0.1     103.9     104.0    -0.1
``s_axis_tlast``       17.1      17.0    +0.1      85.3      85.4    -0.2
``s_axis_tvalid``      34.6      34.5    +0.1     108.9     109.1    -0.2
``rst_core_n``          3.8       3.6    +0.1      81.7      81.9    -0.2
``upd_ready``          62.8      62.8    +0.0     119.2     119.3    -0.1
``m_axis_tready``      87.2      87.1    +0.1      85.1      85.2    -0.1
``scan_en``              --        --                --        --
``scan_in``            17.4      17.3    +0.1     108.9     108.9    +0.0
``s_axis_tready``     469.0     469.1    -0.0     384.7     384.9    -0.2
``upd_data``          457.6     457.4    +0.2     343.3     343.4    -0.1
``upd_valid``         448.6     448.3    +0.2     367.9     368.1    -0.2
``m_axis_tdata``      478.1     477.9    +0.2     363.9     364.0    -0.1
``m_axis_tuser``      461.0     460.9    +0.1     383.6     383.7    -0.1
``m_axis_tlast``      477.7     477.5    +0.2     392.8     392.9    -0.1
``m_axis_tvalid``     477.3     477.0    +0.3     392.2     392.3    -0.2
``scan_out``          451.1     451.0    +0.2     330.0     330.1    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -2.1      -2.2    +0.0     100.8     100.9    -0.1
``s_axis_tuser``       -5.0      -5.0    +0.0      95.1      95.2    -0.1
``s_axis_tlast``      -17.7     -17.9    +0.2      83.5      83.5    -0.1
``s_axis_tvalid``       3.2       3.2    +0.0      94.2      94.2    -0.0
``rst_core_n``        -26.0     -26.1    +0.1      82.0      82.1    -0.1
``upd_ready``          18.7      18.7    -0.0     101.0     101.0    +0.0
``m_axis_tready``      37.8      37.8    +0.0      85.2      85.2    -0.0
``scan_en``              --        --                --        --
``scan_in``           -15.9     -15.9    +0.0      98.7      98.8    -0.1
``s_axis_tready``     336.0     335.8    +0.2     282.7     282.8    -0.1
``upd_data``          327.2     326.9    +0.3     255.4     255.4    -0.0
``upd_valid``         325.2     324.8    +0.4     273.6     273.6    -0.0
``m_axis_tdata``      343.2     342.9    +0.3     272.7     272.7    +0.0
``m_axis_tuser``      334.8     334.5    +0.4     284.7     284.7    -0.0
``m_axis_tlast``      343.5     343.2    +0.3     290.6     290.6    -0.0
``m_axis_tvalid``     345.0     344.6    +0.4     289.6     289.7    -0.0
``scan_out``          324.2     324.0    +0.1     243.8     244.0    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -18.0     -18.0    -0.0      98.1      98.2    -0.1
``s_axis_tuser``      -20.5     -20.6    +0.1      93.7      93.8    -0.1
``s_axis_tlast``      -37.0     -37.0    +0.1      87.2      87.3    -0.1
``s_axis_tvalid``     -17.0     -17.1    +0.0      90.3      90.3    -0.1
``rst_core_n``        -39.9     -40.0    +0.0      85.4      85.4    -0.0
``upd_ready``           0.4       0.4    +0.0      93.4      93.4    +0.0
``m_axis_tready``      14.7      14.6    +0.0      88.5      88.6    -0.1
``scan_en``              --        --                --        --
``scan_in``           -32.4     -32.4    +0.0      97.4      97.5    -0.1
``s_axis_tready``     263.2     263.1    +0.1     224.9     225.0    -0.1
``upd_data``          255.6     255.3    +0.3     205.2     205.3    -0.0
``upd_valid``         257.6     257.3    +0.3     220.4     220.5    -0.1
``m_axis_tdata``      269.6     269.4    +0.2     221.2     221.2    -0.0
``m_axis_tuser``      265.2     264.9    +0.3     229.2     229.3    -0.1
``m_axis_tlast``      270.2     270.0    +0.2     232.8     232.8    -0.1
``m_axis_tvalid``     272.2     271.9    +0.3     232.3     232.4    -0.1
``scan_out``          255.2     255.1    +0.1     197.0     197.1    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       29.7      29.7    +0.1     108.8     108.9    -0.1
``s_axis_tuser``       26.8      26.7    +0.1     103.9     104.0    -0.1
``s_axis_tlast``       17.1      17.0    +0.1      85.3      85.4    -0.2
``s_axis_tvalid``      34.6      34.5    +0.1     108.9     109.1    -0.2
``rst_core_n``          3.8       3.6    +0.1      81.7      81.9    -0.2
``upd_ready``          62.8      62.8    +0.0     119.2     119.3    -0.1
``m_axis_tready``      87.2      87.1    +0.1      85.1      85.2    -0.1
``scan_en``              --        --                --        --
``scan_in``            17.4      17.3    +0.1     108.9     108.9    +0.0
``s_axis_tready``     469.0     469.1    -0.0     384.7     384.9    -0.2
``upd_data``          417.4     417.3    +0.1     315.4     315.7    -0.3
``upd_valid``         414.6     414.3    +0.2     343.8     344.2    -0.4
``m_axis_tdata``      437.8     437.8    +0.1     339.8     340.1    -0.3
``m_axis_tuser``      427.0     427.0    -0.0     359.8     359.9    -0.1
``m_axis_tlast``      437.5     437.4    +0.1     365.1     365.3    -0.1
``m_axis_tvalid``     443.3     443.0    +0.2     368.1     368.5    -0.4
``scan_out``          451.1     451.0    +0.2     330.0     330.1    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -2.1      -2.2    +0.0     100.8     100.9    -0.1
``s_axis_tuser``       -5.0      -5.0    +0.0      95.1      95.2    -0.1
``s_axis_tlast``      -17.7     -17.9    +0.2      83.5      83.5    -0.1
``s_axis_tvalid``       3.2       3.2    +0.0      94.2      94.2    -0.0
``rst_core_n``        -26.0     -26.1    +0.1      82.0      82.1    -0.1
``upd_ready``          18.7      18.7    -0.0     101.0     101.0    +0.0
``m_axis_tready``      37.8      37.8    +0.0      85.2      85.2    -0.0
``scan_en``              --        --                --        --
``scan_in``           -15.9     -15.9    +0.0      98.7      98.8    -0.1
``s_axis_tready``     336.0     335.8    +0.2     282.7     282.8    -0.1
``upd_data``          301.0     300.8    +0.2     235.6     235.7    -0.1
``upd_valid``         302.2     301.9    +0.4     255.9     256.0    -0.1
``m_axis_tdata``      317.1     316.9    +0.2     255.0     255.1    -0.1
``m_axis_tuser``      311.9     311.6    +0.3     267.0     267.2    -0.1
``m_axis_tlast``      317.4     317.2    +0.2     270.8     271.0    -0.2
``m_axis_tvalid``     322.1     321.8    +0.3     272.0     272.1    -0.1
``scan_out``          324.2     324.0    +0.1     243.8     244.0    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group            Model      Flat    Diff     Model      Flat    Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -18.0     -18.0    -0.0      98.1      98.2    -0.1
``s_axis_tuser``      -20.5     -20.6    +0.1      93.7      93.8    -0.1
``s_axis_tlast``      -37.0     -37.0    +0.1      87.2      87.3    -0.1
``s_axis_tvalid``     -17.0     -17.1    +0.0      90.3      90.3    -0.1
``rst_core_n``        -39.9     -40.0    +0.0      85.4      85.4    -0.0
``upd_ready``           0.4       0.4    +0.0      93.4      93.4    +0.0
``m_axis_tready``      14.7      14.6    +0.0      88.5      88.6    -0.1
``scan_en``              --        --                --        --
``scan_in``           -32.4     -32.4    +0.0      97.4      97.5    -0.1
``s_axis_tready``     263.2     263.1    +0.1     224.9     225.0    -0.1
``upd_data``          237.3     237.1    +0.2     190.4     190.6    -0.1
``upd_valid``         241.1     240.7    +0.4     206.8     206.9    -0.2
``m_axis_tdata``      251.3     251.2    +0.2     207.0     207.2    -0.1
``m_axis_tuser``      248.8     248.4    +0.4     215.6     215.8    -0.2
``m_axis_tlast``      252.0     251.8    +0.2     218.0     218.2    -0.2
``m_axis_tvalid``     255.7     255.4    +0.3     218.7     218.8    -0.2
``scan_out``          255.2     255.1    +0.1     197.0     197.1    -0.1
=================  ========  ========  ======  ========  ========  ======

``scan_en`` has no arc in either view, since the func mode holds it at 0 and
the shift mode at 1. ``upd_data[63:56]`` are wired to zero and have no arc
in the models either. The ``upd_data`` rows cover bits 55 to 0.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. Each SRAM clock pin loads a clock buffer of its
own with its typical capacitance at every corner, and we have not separated
that from the clock delays in the tables.

At LANES 6 every group agrees within 0.4 ps and every single port within
0.5 ps (``upd_data`` in the shift mode at TT), in both modes at every corner.
In the shift mode the outputs that have 10 fF in the func mode come out 13.5
to 40.3 ps earlier at their 5 fF, and every input group keeps exactly its
func figures.

For LANES 8 the check prints the same six tables (``make handoff-check
LANES=8`` on the routed block of run tfe-lanes8, routed DEF with sha256
076f3bd9). We give only the largest difference, model less flat, of each mode
and corner, in ps, with +/- where both signs reach it:

=====  ======  ===========  ============  ========
Mode   Corner  Input group  Output group  Any port
=====  ======  ===========  ============  ========
func   SS      +/-0.1       +0.3          +0.4
func   TT      +/-0.1       +0.4          +0.5
func   FF      +/-0.1       +0.4          +0.4
shift  SS      +/-0.1       -0.4          +/-0.4
shift  TT      +/-0.1       +0.5          +0.5
shift  FF      +/-0.1       +0.4          +0.4
=====  ======  ===========  ============  ========

At LANES 8 every group and every port therefore agrees within 0.5 ps. The
outputs that have 10 fF in the func mode again come out 13.5 to 40.3 ps
earlier in the shift mode, and every input group keeps exactly its func
figures.

Both ready inputs fan out to the load enables of a whole port register, and
from release 2.0 ``upd_ready`` and ``s_axis_tvalid`` also reach a clock
gate's enable. Release 1.0's first models of the ready inputs came out up to
11.7 ps pessimistic (``upd_ready`` hold at SS), because the router's timer,
which writes the model, timed the inputs of a gate that carry one signal as
switching together, where OpenSTA times them one by one. The models are now
written with the inputs timed one by one, and the groups of ``upd_ready``,
``m_axis_tready`` and ``s_axis_tvalid`` agree within 0.2 ps
at LANES 6 and 0.1 ps at LANES 8.

Supply
------

``VDD`` and ``VSS`` each have 10 straps on M9, 1.6 um wide and running the
height of the block at a pitch of 21.6 um. The top connects its grid to them
by M9 or by vias from a layer above.

The static IR drop inside the block comes from the sign-off's IR-drop check
at the SS corner with the workload's activity, which holds every M9 pin at
the supply. The worst drop on each rail is:

====  ===============  ===================  ===============  ===================
Rail  LANES 6          Where                LANES 8          Where
====  ===============  ===================  ===============  ===================
VDD   8.06 mV, 1.28%   ``u_state`` SRAM     8.39 mV, 1.33%   clock leaf buffer
                       at (200.9, 124.5)                     at (69.9, 120.2)
VSS   8.02 mV, 1.27%   ``u_state`` SRAM     8.04 mV, 1.28%   ``u_state`` SRAM
                       at (200.9, 124.9)                     at (200.9, 124.9)
====  ===============  ===================  ===============  ===================

The LANES 6 figures are from run tfe-lanes6 and the LANES 8 figures from run
tfe-lanes8, and the places are given in um. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.4 mW, so the drop was found with about 6.4 mW per SRAM and is pessimistic
against the specification's 3 mW.

The specification's 2% per rail is the block's own limit, and both builds
keep within it. In a hierarchy the drops of the levels add, so the SoC's
IR-drop limit is shared out between them. The block takes at most 1.28% of
the supply at LANES 6 and 1.33% at LANES 8, counted from its own M9 pins.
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
check on the routed blocks of runs tfe-lanes6 and tfe-lanes8, which give the
same shapes.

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
carry 85.08 mA per net at LANES 6 and 86.35 mA at LANES 8. No limit is
applied, because the kit publishes no electromigration rules. The cluster
should compare these figures with its own rules, and note that the current
along each M9 strap depends on how it is connected. Fed from one end, the
busiest strap would carry 12.09 mA (7.6 mA/um) at LANES 6 and 12.21 mA
(7.6 mA/um) at LANES 8, both the third ``VSS`` strap from the west.

=====  ============  ============  =================================
Layer  LANES 6       LANES 8       Where
=====  ============  ============  =================================
M1     0.843 mA/um   0.869 mA/um   rail
M2     1.138 mA/um   1.229 mA/um   rail
M4     2.875 mA/um   2.899 mA/um   ``u_rep0`` VSS pin (both)
M5     3.138 mA/um   3.163 mA/um   strap (both)
M6     0.711 mA/um   0.707 mA/um   strap (both)
M7     3.008 mA/um   3.016 mA/um   stack pad over ``u_state`` (both)
M8     1.240 mA/um   1.244 mA/um   strap (both)
M9     not resolved  not resolved  pin over the strap
V1     0.00364 mA    0.00375 mA    rail
V2     0.01187 mA    0.01315 mA    rail stack
V3     0.01781 mA    0.01973 mA    rail stack
V4     0.17575 mA    0.17620 mA    ``u_state`` VSS pin (both)
V5     0.14408 mA    0.14447 mA    M5 to M8 stack (both)
V6     0.14408 mA    0.14447 mA    M5 to M8 stack (both)
V7     0.14408 mA    0.14445 mA    M5 to M8 stack (both)
V8     0.02312 mA    0.02319 mA    M8 to M9 array (both)
=====  ============  ============  =================================

The via figures are per cut. From M4 to M8 and from V4 to V8 the peaks lie
at the same places in both builds, over ``u_state`` and ``u_rep0``. The
rails and their stacks peak at different places.

==========  ======  ======  ======  ======
Lane count  LANES 6         LANES 8
----------  --------------  --------------
Strap (mA)  VDD     VSS     VDD     VSS
==========  ======  ======  ======  ======
1           11.802  10.978  11.945  11.088
2           10.766  9.634   10.853  9.758
3           11.703  12.085  11.854  12.210
4           8.987   9.253   9.240   9.491
5           11.108  11.187  11.310  11.404
6           8.017   8.106   8.148   8.253
7           7.775   7.986   7.945   8.153
8           3.954   4.274   4.056   4.384
9           4.826   4.483   4.848   4.511
10          6.141   7.093   6.153   7.098
Sum         85.079  85.079  86.352  86.350
==========  ======  ======  ======  ======

Straps are numbered from the west edge. VDD strap n spans x = 12.88 + 21.6
(n - 1) to 14.48 + 21.6 (n - 1) um and VSS strap n lies 3.2 um west of it.

Lifetime falls steeply with current density (Black's equation, with an
exponent of 1 to 2, in *Electromigration: What It Is and Why It Kills
Chips*, section "How Does Black's Equation Relate to Electromigration?"), and
vias are where damage starts, because current crowds at the edges of a cut
(same document, question "Why do vias and narrow metal lines experience more
electromigration?"). The M5 to M8 via stacks, at about 0.144 mA a cut in
both builds, and the ``u_state`` pin vias, at 0.176 mA a cut, are
therefore the places to check first. The kit gives no metal thickness, so
no current per cross-section is given. The run record *Current density in the
supply grid* describes how the currents are matched to the shapes, on
release 1.0's layout.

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
its cells, and the SRAM group that of the SRAMs' Liberty views, so leakage is
already in the total and must not be added to it. The sign-off's internal,
switching and leakage power add up to the total less the 21 mW that the
configuration adds to the SRAMs (28.47, 2.63 and 1.50 mW, or 32.60 mW, at
LANES 6, and 28.97, 2.89 and 1.54 mW, or 33.40 mW, at LANES 8). The budget
keeps what the cells leak and replaces the SRAMs' 0.90 mW with their 3 mW
each.

The figures are from runs tfe-lanes6 (routed DEF with sha256 feba8b1e) and
tfe-lanes8 (routed DEF with sha256 076f3bd9), in mW.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  2.73              2.73            2.97              2.97
registers                   3.92              3.92            4.21              4.21
logic                       1.90              1.90            2.17              2.17
SRAMs (7)                  21.00             45.05           21.00             45.05
total                      29.55             53.60           30.35             54.40
of which leakage            0.60              1.50            0.64              1.54
================  ==============  ================  ==============  ================

The comparison with release 2.0 and the cell leakage by threshold flavour
are given in `Changes from release 2.0`_. The SRAMs' budget is unchanged, so
the budget rises with the block's own power alone.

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

The groups stand on a square grid over the rows, about 1% of the placed cells
in all. The SRAM band fills most of the north third of the die, so the few
groups there stand in the channel in front of ``u_state``, two at LANES 6
and four at LANES 8. ``make spare-cells`` lists every group by region, the
die being cut in thirds each way:

==========  =======  =======
Region      LANES 6  LANES 8
==========  =======  =======
south-west  6        6
south       6        6
south-east  6        6
west        3        3
centre      3        2
east        6        6
north       0        0
north-east  2        4
groups      32       33
cells       544      561
==========  =======  =======

The groups lie about 24.0 um apart at LANES 6 and 23.6 um at LANES 8, by
the positions that ``make spare-cells`` lists, and the spare cells are 1.12%
and 1.09% of the other cells of the routed blocks of runs tfe-lanes6 and
tfe-lanes8 (48,724 and 51,361 cells). No spare cell is in use in release
2.1, and every group is whole.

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
release 2.1 every pin A is on its tie-low cell, so the metal revision reads
0. ``make spare-cells`` lists them as follows (positions and the distance of
each tie from its gate in um):

===  ==============  ============  ==============  ============
Bit  LANES 6 gate    Tie A, tie B  LANES 8 gate    Tie A, tie B
===  ==============  ============  ==============  ============
0    (172.9, 123.1)  0.3, 0.5      (164.5, 124.5)  0.3, 0.5
1    (173.4, 121.5)  0.3, 0.5      (164.3, 123.1)  0.3, 0.5
2    (173.1, 126.6)  0.3, 0.5      (165.2, 123.9)  0.3, 0.5
3    (174.5, 128.8)  0.3, 0.5      (164.3, 122.3)  0.3, 0.5
===  ==============  ============  ==============  ============

All gates are named ``u_state_port.u_metal_revision.g_bit[n].u_gate`` and
their ties ``metal_revision_tie_<n>_a`` and ``metal_revision_tie_<n>_b``.
A metal-only change sets bit n to 1 by disconnecting pin A of gate n from
its tie-low cell and wiring it onto the net of the tie-high cell that
drives pin B, a wire of a few um on M1 and M2 beside the gate. The tie-low
cell is left unconnected and no cell moves. A block with metal revision 1
therefore has pin A of gate 0 on ``metal_revision_tie_0_b``'s net, and its
word reads ``64'h0000_0000_1001_2106`` at LANES 6. A change on new base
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

=============================  ======================  ================================
Figure                         LANES 6                 LANES 8
=============================  ======================  ================================
flops                          11,670                  12,074
spare flops, on no chain       64                      66
flops in a chain               729 or 730              754 or 755
chains of the longer           2, 5, 7, 10, 13, 15     1, 3, 4, 6, 7, 9, 11, 12, 14, 15
chains that invert             the other ten           1, 3, 4, 6, 7, 9, 11, 12, 14, 15
shift cycles of one load       730 (7.30 us)           755 (7.55 us)
cycles of ``make scan-sim``    1,596                   1,646
=============================  ======================  ================================

The figures are from ``make scan-sim`` in runs tfe-lanes6 and tfe-lanes8,
whose trace printed::

    trace: 11670 of 11670 scan flops on 16 chains, 64 spare flops off them
    trace: 12074 of 12074 scan flops on 16 chains, 66 spare flops off them

Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge,
under the column of flops that it stitches. ``scan_en`` at 1 selects the
shift mode (10 ns clock) and opens every clock gate, the bank gates
included, and it must be held at 0 in functional operation.
