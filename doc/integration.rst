TFE integration notes
=====================

The TFE is one flat hard block, 218.592 by 149.04 um, with one clock
(``clk_core``), one synchronous reset, one supply pair and 16 scan chains. Its
seven SRAMs stand in a band along the north edge and all signal pins are on
the west, east and south edges. The cluster places 16 copies of it on the
clock spine. These notes give what the cluster needs to place, route, time
and power the block in release 2.0, at six lanes and at eight. The ports and
their protocols are specified in the TFE interface document.

Changes from release 1.3
------------------------

Release 2.0 is a full build on new base layers. Its RTL keeps no flop that
loads a constant, three more registers sit behind clock gates of their own,
and the metal revision of the build identification comes from four gates
that a metal-only change can rewire (TFE specification, section Release
2.0). The netlists are smaller, so both lane counts now share a new outline,
sized for the specification's 53% at the start of the layout: a core of
216.432 by 146.880 um (544 rows of 4,008 sites), a margin of 1.08 um on each
side, and a die of 218.592 by 149.040 um (32,579 um2). Release 1.3's die was
227.502 by 151.2 um (34,398 um2), so each copy takes 1,819 um2 less.

The changes that matter to the cluster are these:

* The outline is new. The pins keep the edges, layers and order of release
  1.x, but their positions follow the new outline (see `Pins`_), and each
  supply net has 10 pins on M9 where release 1.3 had 11 (see `Connecting
  the cluster grid`_). A release 2.0 block does not fit a release 1.x
  instance slot, nor the reverse, so the cluster's floorplan needs a slot
  of the new size, and its grid over the block must follow the new supply
  pins.
* Every view is new and none of release 1.3's can be reused: the abstract,
  the GDS, both netlists, the SPEF, the timing models and the SDC (see
  `Views`_).
* A read of target 8 returns ``64'h0000_0000_1000_2006`` at LANES 6 and
  ``64'h0000_0000_1000_2008`` at LANES 8, that is base-layer revision
  8'h20, metal revision 0 and word format 1 (TFE interface, section Build
  identification). The controller reads it as for release 1.3 and takes the
  lane count from bits [7:0].
* ``upd_data[63:56]`` are wired to zero. They are constant outputs, and
  the timing models give them no arcs, so the cluster sees them as untimed.
  ``upd_data`` now holds its last word while ``upd_valid`` is low, where
  release 1.3 reloaded a stale FIFO word in every such cycle.
* Four metal revision gates (kit ``AND2x2``) stand beside the state port's
  reply value registers, each with a tie-low cell on pin A and a tie-high
  cell on pin B. A later metal-only change sets a revision bit by moving
  pin A onto the net of the tie-high cell (see `Spare cells`_).
* The block holds 86 clock gates, three more than release 1.3: the capture
  read register, the update port register and the ingress beat register.
  The last two take their enables from ``upd_ready`` and ``s_axis_tvalid``
  (see `Clock and reset`_). The registers of each one-cycle loop hang on a
  ``BUFx12f`` leaf of their own, and every leaf buffer of the tree is a
  ``BUFx12f``.
* The spare cells stand in 32 groups of 17 at both lane counts, and none is
  in use.

========================================  ================  ================
Figure, LANES 6 / LANES 8                 Release 1.3       Release 2.0
========================================  ================  ================
setup at SS, worst endpoint               30.7 / 23.8 ps    39.9 / 32.6 ps
hold at FF, worst endpoint                9.2 / 8.7 ps      7.6 / 10.0 ps
clock insertion inside the block, SS      275.3 / 270.1 ps  261.3 / 256.6 ps
skew inside the block, SS                 46.9 / 57.3 ps    56.5 / 55.2 ps
power, workload at SS                     50.61 / 51.15 mW  50.48 / 51.09 mW
own power (clock tree, registers, logic)  7.86 / 8.41 mW    7.74 / 8.35 mW
cells in the routed block                 50,312 / 52,832   47,556 / 50,240
die area, both lane counts                34,398 um2        32,579 um2
spare cell groups                         28 / 34           32 / 32
spare cells                               476 / 578         544 / 544
spare cells in use                        20 / 22           0 / 0
clock gates                               83 / 83           86 / 86
========================================  ================  ================

Release 2.0's figures come from its sign-off runs tfe-lanes6 and
tfe-lanes8 (``make signoff SIGNOFF_ARGS=--record`` and ``make signoff
LANES=8 SIGNOFF_ARGS=--record``, routed DEF sha256 f23e9cdd and fc8792a0),
both SIGNOFF PASS, and from the project's own checks that each make run
ran on the same routed block. Release 1.3's figures are those of its
sign-off runs (routed DEF sha256 ec2defc2 and a968c6da). Every figure in the
sections below is from the release 2.0 runs unless it names another
release.

Hold still keeps 6 ps beyond the constraints' 8 ps of uncertainty at every
endpoint, for a top that times the block flat (TFE specification, section
Timing budgets). The worst hold at FF is 7.6 ps at LANES 6, from
``s_axis_tdata[3]`` into the ingress beat register, and 10.0 ps at LANES 8,
from ``u_replica.sram_addr[3][2]`` into the address pin of the ``u_rep3``
SRAM. The second rests on the SRAM's typical-only views and is an estimate.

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
release 2.0 keeps.

Six lanes and eight
-------------------

Release 1.0 of the block has six correlator lanes (``LANES`` 6) and the
derivative has eight (``LANES`` 8). In release 2.0, as before, either build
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

The outline is sized from the frozen netlists of both lane counts (TFE
specification, section Floorplan). The flow reads the signal pins from a pin
file that is generated from the placements of both builds, builds the tree
through the 86 clock gates, gives each SRAM clock pin a buffer of its own on
a free-running tree net and aims the tree at 50 ps of slew (TFE
specification, sections Clocking and reset and Register-bank clock gates).
Each run is ``make signoff``, which runs the sign-off and then the project's
own checks on the same routed block. The sign-off gave::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the runs' figures rather than comparing them, so it
counts as not applicable. Every own check passed at both lane counts:
clock check, scan shift, four-state reset from unknown and random starts,
SLVT share (8.3% and 6.9% of the cells), the layout checks, closure paths,
area by unit, supply current, power by group and the hand-off views with
their read-back, and at LANES 8 the comparison of the abstracts.

=======  ==========  ==============================================  =================
Build    Run         Command                                         Routed DEF sha256
=======  ==========  ==============================================  =================
LANES 6  tfe-lanes6  ``make signoff SIGNOFF_ARGS=--record``          f23e9cdd
LANES 8  tfe-lanes8  ``make signoff LANES=8 SIGNOFF_ARGS=--record``  fc8792a0
=======  ==========  ==============================================  =================

===============================================  =============  =============
Figure (sign-off report)                         LANES 6        LANES 8
===============================================  =============  =============
cells after synthesis                            43,649         45,825
cells in the routed block, taps and fill aside   47,556         50,240
cell area                                        7,851.8 um2    8,219.3 um2
core filled by cells, taps and SRAMs             56.5%          57.6%
===============================================  =============  =============

The routed cells include the 544 spare cells of each build. The layout
check reads 52.49% of the core at the floorplan at LANES 6 and 53.51% at
LANES 8, both within its band of 53% +/- 1, and it has no open item at
either lane count.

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
``u_egress.g_res_entry[7].word[1]$_DFF_P_/CLK`` at LANES 6 and
``u_discriminator.best_power[35]$_DFFE_PP_/CLK`` at LANES 8, in both the
func and the shift SDC, and this is the only difference between the SDC
files of the two builds.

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
come from ``make clock-check`` on the routed block, which counts 11,739 clock
sinks at LANES 6 and 12,143 at LANES 8. These are the 11,668 and 12,072 scan
flops, the 7 SRAM clock pins and the 64 spare flops of each build (see
`Spare cells`_). The last row is the mean clock arrival at the 207 port
registers that the sign-off's clock check reads, from which the port delays
of the SDC count.

=========================  ======  ======  ======  ======  ======  ======
Lane count                 LANES 6                 LANES 8
-------------------------  ----------------------  ----------------------
Figure (ps)                SS      TT      FF      SS      TT      FF
=========================  ======  ======  ======  ======  ======  ======
insertion delay, earliest  204.8   160.0   135.9   201.4   156.1   131.5
insertion delay, latest    261.3   200.5   169.8   256.6   200.0   169.9
skew inside the block      56.5    40.5    33.9    55.2    43.9    38.4
port registers, mean       235.6   184.5   157.9   230.3   181.6   156.4
=========================  ======  ======  ======  ======  ======  ======

The figures are from runs tfe-lanes6 and tfe-lanes8. Both stay inside the
specification's 350 ps of insertion and 80 ps of skew. At every corner the
earliest sink is an SRAM clock pin (``u_cap1`` at LANES 6, ``u_rep2`` at
LANES 8). The flow hangs each SRAM's clock buffer on the free-running tree
net that clocks the SRAM about 25 ps before the earliest register that
writes it (TFE specification, section Register-bank clock gates), and the
skew above includes that advance. The port registers sit within 6.9 ps of
their mean at LANES 6 and 18.3 ps at LANES 8 (SS), against the sign-off's
limit of 45.2 ps. The worst clock slew that the sign-off reads at TT is
34.5 ps at LANES 6 and 38.6 ps at LANES 8, against its limit of 60 ps.
``make clock-slews`` was not run on these layouts. The handoff check does
not print the clock tree that the timing models hold, so that figure of
earlier releases is not given.

Every scan flop sits 7 to 9 cells below the clock pin, as ``make
closure-paths`` counts them in its clock levels. The tree builder's leaves
are all ``BUFx12f``, and the registers of each one-cycle loop (the NCO's ``freq``
and ``phase``, the product and sum registers of each rail of each lane) hang
on a ``BUFx12f`` of their own:

=====================================  =======  =======
Clock path                             LANES 6  LANES 8
=====================================  =======  =======
flops 7 cells below the pin            0        3,636
flops 8 cells below the pin            10,352   8,124
flops 9 cells below the pin            1,316    312
``BUFx12f`` leaves                     454      457
clock gates that drive flops directly  13       16
=====================================  =======  =======

The port budgets are given in the TFE specification, section Timing budgets.
They count from the mean clock arrival at the block's registers, so the
cluster sees them shifted by the insertion delay. Every output comes straight
from a register next to its pin. On the input side ``upd_ready`` and
``m_axis_tready`` drive load enables in the same cycle, and the
specification gives them 427 ps and 472 ps inside the block. From release
2.0 ``upd_ready`` also drives the enable of the update port register's
clock gate and ``s_axis_tvalid`` that of the ingress beat register's gate,
about 300 ps and 390 ps at SS after the gate's earlier clock and its setup.
``make closure-paths`` gives the update port gate's enable 91.1 ps of setup
at SS at LANES 6 and 142.9 ps at LANES 8, and the beat gate's enable 69.9
and 55.8 ps of hold at FF, the worst enable hold of all 86 gates in both
builds.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path has 5,636.9 ps of setup slack at SS at
LANES 6 and 5,604.8 ps at LANES 8, and in both runs hold in the shift mode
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
within 0.6 ps on every port in both modes at every corner, in both runs.
3 ps is five times that, and still small against the margins that the cluster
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
block of run tfe-lanes6 (routed DEF with sha256 f23e9cdd), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -20.2     -20.3    +0.1     170.6     170.7    -0.1
``s_axis_tuser``      -25.6     -25.6    +0.1     146.2     146.3    -0.1
``s_axis_tlast``      -40.4     -40.5    +0.1     134.0     134.2    -0.1
``s_axis_tvalid``      71.2      71.1    +0.1     150.9     151.0    -0.1
``rst_core_n``        -57.0     -57.1    +0.1     139.2     139.3    -0.1
``upd_ready``          82.9      82.7    +0.2     144.5     144.8    -0.2
``m_axis_tready``      77.2      77.0    +0.1     152.6     152.8    -0.2
``scan_en``              --        --                --        --
``scan_in``           -28.9     -29.0    +0.1     148.3     148.6    -0.2
``s_axis_tready``     437.8     437.6    +0.2     368.5     368.9    -0.4
``upd_data``          465.4     465.2    +0.2     351.7     351.9    -0.2
``upd_valid``         457.0     456.8    +0.1     376.0     376.2    -0.2
``m_axis_tdata``      485.0     484.8    +0.2     355.9     356.1    -0.2
``m_axis_tuser``      444.9     444.7    +0.2     364.5     364.7    -0.2
``m_axis_tlast``      450.2     450.1    +0.2     369.1     369.3    -0.2
``m_axis_tvalid``     478.3     478.1    +0.1     396.7     396.9    -0.2
``scan_out``          446.6     446.7    -0.0     323.6     323.9    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -36.7     -36.7    +0.0     131.9     132.0    -0.1
``s_axis_tuser``      -38.4     -38.4    +0.0     120.7     120.7    -0.0
``s_axis_tlast``      -49.1     -49.1    +0.0     111.7     111.7    -0.0
``s_axis_tvalid``      26.4      26.4    +0.0     122.5     122.5    +0.0
``rst_core_n``        -64.0     -64.0    +0.0     116.9     116.9    -0.0
``upd_ready``          41.0      41.0    +0.0     122.8     122.7    +0.0
``m_axis_tready``      42.8      42.8    +0.0     126.3     126.3    -0.0
``scan_en``              --        --                --        --
``scan_in``           -48.0     -48.0    +0.1     124.4     124.4    -0.0
``s_axis_tready``     317.9     317.5    +0.4     271.6     271.8    -0.2
``upd_data``          334.1     333.6    +0.4     260.3     260.4    -0.0
``upd_valid``         332.3     331.8    +0.5     278.9     278.9    -0.1
``m_axis_tdata``      348.7     348.3    +0.4     265.1     265.2    -0.0
``m_axis_tuser``      322.8     322.5    +0.3     270.6     270.6    -0.0
``m_axis_tlast``      326.5     326.0    +0.4     273.7     273.7    -0.0
``m_axis_tvalid``     344.3     343.9    +0.4     290.6     290.6    -0.0
``scan_out``          326.8     326.7    +0.1     238.6     238.8    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -44.9     -44.9    +0.0     115.8     115.8    +0.0
``s_axis_tuser``      -45.4     -45.4    +0.0     106.9     106.9    +0.0
``s_axis_tlast``      -53.2     -53.3    +0.0      99.6      99.6    +0.0
``s_axis_tvalid``      -2.5      -2.5    +0.0     114.1     114.1    +0.0
``rst_core_n``        -67.7     -67.7    +0.0     108.9     108.9    -0.0
``upd_ready``          14.0      14.0    -0.0     111.7     111.7    +0.0
``m_axis_tready``      21.0      21.0    +0.0     113.8     113.8    +0.0
``scan_en``              --        --                --        --
``scan_in``           -57.6     -57.7    +0.0     115.8     115.8    +0.0
``s_axis_tready``     251.7     251.4    +0.3     217.2     217.3    -0.2
``upd_data``          260.9     260.6    +0.4     208.5     208.5    +0.0
``upd_valid``         263.6     263.2    +0.4     224.3     224.3    -0.0
``m_axis_tdata``      273.4     273.1    +0.4     213.7     213.7    +0.0
``m_axis_tuser``      255.9     255.5    +0.4     217.6     217.6    +0.0
``m_axis_tlast``      258.4     258.1    +0.4     220.0     220.0    +0.0
``m_axis_tvalid``     270.1     269.8    +0.3     230.7     230.7    -0.0
``scan_out``          263.0     262.8    +0.2     191.9     192.0    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -20.2     -20.3    +0.1     170.6     170.7    -0.1
``s_axis_tuser``      -25.6     -25.6    +0.1     146.2     146.3    -0.1
``s_axis_tlast``      -40.4     -40.5    +0.1     134.0     134.2    -0.1
``s_axis_tvalid``      71.2      71.1    +0.1     150.9     151.0    -0.1
``rst_core_n``        -57.0     -57.1    +0.1     139.2     139.3    -0.1
``upd_ready``          82.9      82.7    +0.2     144.5     144.8    -0.2
``m_axis_tready``      77.2      77.0    +0.1     152.6     152.8    -0.2
``scan_en``              --        --                --        --
``scan_in``           -28.9     -29.0    +0.1     148.3     148.6    -0.2
``s_axis_tready``     437.8     437.6    +0.2     368.5     368.9    -0.4
``upd_data``          431.3     431.1    +0.2     327.6     328.0    -0.4
``upd_valid``         423.0     422.8    +0.2     352.0     352.4    -0.4
``m_axis_tdata``      451.1     450.9    +0.2     331.8     332.2    -0.4
``m_axis_tuser``      410.9     410.7    +0.2     340.5     340.9    -0.4
``m_axis_tlast``      416.2     416.1    +0.2     345.0     345.4    -0.4
``m_axis_tvalid``     444.2     444.1    +0.1     372.6     373.1    -0.5
``scan_out``          446.6     446.7    -0.0     323.6     323.9    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -36.7     -36.7    +0.0     131.9     132.0    -0.1
``s_axis_tuser``      -38.4     -38.4    +0.0     120.7     120.7    -0.0
``s_axis_tlast``      -49.1     -49.1    +0.0     111.7     111.7    -0.0
``s_axis_tvalid``      26.4      26.4    +0.0     122.5     122.5    +0.0
``rst_core_n``        -64.0     -64.0    +0.0     116.9     116.9    -0.0
``upd_ready``          41.0      41.0    +0.0     122.8     122.7    +0.0
``m_axis_tready``      42.8      42.8    +0.0     126.3     126.3    -0.0
``scan_en``              --        --                --        --
``scan_in``           -48.0     -48.0    +0.1     124.4     124.4    -0.0
``s_axis_tready``     317.9     317.5    +0.4     271.6     271.8    -0.2
``upd_data``          311.0     310.6    +0.5     242.6     242.7    -0.1
``upd_valid``         309.4     308.8    +0.5     261.2     261.3    -0.2
``m_axis_tdata``      325.8     325.4    +0.4     247.4     247.6    -0.2
``m_axis_tuser``      299.8     299.6    +0.3     252.8     253.0    -0.2
``m_axis_tlast``      303.5     303.0    +0.4     256.0     256.1    -0.1
``m_axis_tvalid``     321.3     320.9    +0.4     272.9     273.0    -0.1
``scan_out``          326.8     326.7    +0.1     238.6     238.8    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -44.9     -44.9    +0.0     115.8     115.8    +0.0
``s_axis_tuser``      -45.4     -45.4    +0.0     106.9     106.9    +0.0
``s_axis_tlast``      -53.2     -53.3    +0.0      99.6      99.6    +0.0
``s_axis_tvalid``      -2.5      -2.5    +0.1     114.1     114.1    +0.0
``rst_core_n``        -67.7     -67.7    +0.0     108.9     108.9    -0.0
``upd_ready``          14.0      14.0    -0.0     111.7     111.7    +0.0
``m_axis_tready``      21.0      21.0    +0.0     113.8     113.8    +0.0
``scan_en``              --        --                --        --
``scan_in``           -57.6     -57.7    +0.0     115.8     115.8    +0.0
``s_axis_tready``     251.7     251.4    +0.3     217.2     217.3    -0.2
``upd_data``          244.3     244.0    +0.4     194.9     195.0    -0.1
``upd_valid``         247.1     246.7    +0.4     210.7     210.8    -0.1
``m_axis_tdata``      256.9     256.6    +0.4     200.1     200.1    -0.1
``m_axis_tuser``      239.4     239.0    +0.4     204.0     204.1    -0.1
``m_axis_tlast``      241.9     241.6    +0.4     206.4     206.5    -0.1
``m_axis_tvalid``     253.6     253.3    +0.3     217.0     217.1    -0.1
``scan_out``          263.0     262.8    +0.2     191.9     192.0    -0.1
=================  ========  ========  ======  ========  ========  ======

``scan_en`` has no arc in either view, since the func mode holds it at 0 and
the shift mode at 1. ``upd_data[63:56]`` are wired to zero and have no arc
in the models either. The ``upd_data`` rows cover bits 55 to 0.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. Each SRAM clock pin loads a clock buffer of its
own with its typical capacitance at every corner, and we have not separated
that from the clock delays in the tables.

At LANES 6 every group agrees within 0.5 ps and every single port within
0.6 ps (an output of the shift mode at TT), in both modes at every corner.
In the shift mode the outputs that have 10 fF in the func mode come out 13.6
to 34.1 ps earlier at their 5 fF, and every input group keeps its func
figures to the 0.1 ps of the tables.

For LANES 8 the check prints the same six tables (``make handoff-check
LANES=8`` on the routed block of run tfe-lanes8, routed DEF with sha256
fc8792a0). We give only the largest difference, model less flat, of each mode
and corner, in ps:

=====  ======  ===========  ============  ========
Mode   Corner  Input group  Output group  Any port
=====  ======  ===========  ============  ========
func   SS      +0.1         +0.4          +0.4
func   TT      -0.1         +0.4          +0.4
func   FF      -0.1         +0.4          +0.4
shift  SS      +0.1         +0.3          -0.4
shift  TT      -0.1         +0.4          +0.4
shift  FF      -0.1         +0.4          +0.4
=====  ======  ===========  ============  ========

At LANES 8 every group and every port therefore agrees within 0.4 ps. The
outputs that have 10 fF in the func mode again come out 13.6 to 34.0 ps
earlier in the shift mode, and every input group keeps its func figures to
the 0.1 ps of the tables.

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
VDD   7.66 mV, 1.22%   ``u_state`` SRAM     7.90 mV, 1.25%   clock buffer at
                       at (200.9, 124.5)                     (69.9, 129.3)
VSS   7.62 mV, 1.21%   ``u_state`` SRAM     8.01 mV, 1.27%   clock leaf buffer
                       at (200.9, 124.9)                     at (31.0, 76.7)
====  ===============  ===================  ===============  ===================

The LANES 6 figures are from run tfe-lanes6 and the LANES 8 figures from run
tfe-lanes8, and the places are given in um. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.1 mW, so the drop was found with about 6.1 mW per SRAM and is pessimistic
against the specification's 3 mW.

The specification's 2% per rail is the block's own limit, and both builds
keep within it. In a hierarchy the drops of the levels add, so the SoC's
IR-drop limit is shared out between them. The block takes at most 1.22% of
the supply at LANES 6 and 1.27% at LANES 8, counted from its own M9 pins.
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
carry 80.13 mA per net at LANES 6 and 81.10 mA at LANES 8. No limit is
applied, because the kit publishes no electromigration rules. The cluster
should compare these figures with its own rules, and note that the current
along each M9 strap depends on how it is connected. Fed from one end, the
busiest strap would carry 11.36 mA (7.1 mA/um) at LANES 6 and 11.45 mA
(7.2 mA/um) at LANES 8, both the third ``VSS`` strap from the west.

=====  ============  ============  =================================
Layer  LANES 6       LANES 8       Where
=====  ============  ============  =================================
M1     0.743 mA/um   1.084 mA/um   rail
M2     1.046 mA/um   1.499 mA/um   rail
M4     2.726 mA/um   2.740 mA/um   ``u_rep0`` VSS pin (both)
M5     2.973 mA/um   2.987 mA/um   strap (both)
M6     0.671 mA/um   0.671 mA/um   strap (both)
M7     2.859 mA/um   2.858 mA/um   stack pad over ``u_state`` (both)
M8     1.178 mA/um   1.178 mA/um   strap (both)
M9     not resolved  not resolved  pin over the strap
V1     0.00347 mA    0.00468 mA    rail
V2     0.01026 mA    0.01475 mA    rail stack
V3     0.01539 mA    0.02213 mA    rail stack
V4     0.16700 mA    0.16700 mA    ``u_state`` VSS pin (both)
V5     0.13692 mA    0.13690 mA    M5 to M8 stack (both)
V6     0.13692 mA    0.13690 mA    M5 to M8 stack (both)
V7     0.13691 mA    0.13689 mA    M5 to M8 stack (both)
V8     0.02198 mA    0.02197 mA    M8 to M9 array (both)
=====  ============  ============  =================================

The via figures are per cut. From M4 to M8 and from V4 to V8 the peaks lie
at the same places in both builds, over ``u_state`` and ``u_rep0``. The
rails and their stacks peak at different places.

==========  ======  ======  ======  ======
Lane count  LANES 6         LANES 8
----------  --------------  --------------
Strap (mA)  VDD     VSS     VDD     VSS
==========  ======  ======  ======  ======
1           11.062  10.289  11.171  10.383
2           10.092  9.035   10.157  9.105
3           11.013  11.359  11.105  11.449
4           8.441   8.697   8.632   8.878
5           10.466  10.540  10.653  10.727
6           7.617   7.698   7.683   7.782
7           7.394   7.589   7.458   7.645
8           3.723   4.023   3.806   4.110
9           4.546   4.223   4.602   4.288
10          5.774   6.677   5.833   6.732
Sum         80.128  80.130  81.100  81.099
==========  ======  ======  ======  ======

Straps are numbered from the west edge. VDD strap n spans x = 12.88 + 21.6
(n - 1) to 14.48 + 21.6 (n - 1) um and VSS strap n lies 3.2 um west of it.

Lifetime falls steeply with current density (Black's equation, with an
exponent of 1 to 2, in *Electromigration: What It Is and Why It Kills
Chips*, section "How Does Black's Equation Relate to Electromigration?"), and
vias are where damage starts, because current crowds at the edges of a cut
(same document, question "Why do vias and narrow metal lines experience more
electromigration?"). The M5 to M8 via stacks, at about 0.137 mA a cut in
both builds, and the ``u_state`` pin vias, at 0.167 mA a cut, are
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
Liberty views, so the sign-off counts each SRAM at its Liberty power (3.10 to
3.11 mW) plus the 3 mW that its configuration adds, 6.11 mW on average. For
the cluster's budget each SRAM counts at the specification's 3 mW instead,
and the other groups at the sign-off's figures.

Leakage is not a group of its own. Each group's figure holds the leakage of
its cells, and the SRAM group that of the SRAMs' Liberty views, so leakage is
already in the total and must not be added to it. The sign-off's internal,
switching and leakage power add up to the total less the 21 mW that the
configuration adds to the SRAMs (25.63, 2.37 and 1.48 mW, or 29.48 mW, at
LANES 6, and 26.04, 2.60 and 1.46 mW, or 30.09 mW, at LANES 8). The budget
keeps what the cells leak and replaces the SRAMs' 0.90 mW with their 3 mW
each.

The figures are from runs tfe-lanes6 (routed DEF with sha256 f23e9cdd) and
tfe-lanes8 (routed DEF with sha256 fc8792a0), in mW.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  2.51              2.51            2.69              2.69
registers                   3.49              3.49            3.73              3.73
logic                       1.73              1.73            1.94              1.94
SRAMs (7)                  21.00             42.74           21.00             42.74
total                      28.74             50.48           29.35             51.09
of which leakage            0.58              1.48            0.56              1.46
================  ==============  ================  ==============  ================

Release 2.0 takes the block's own power (clock tree, registers and logic)
from 7.86 to 7.74 mW at LANES 6 and from 8.41 to 8.35 mW at LANES 8 against
release 1.3. The SRAMs are unchanged, so the budget falls from 28.86 to
28.74 mW at LANES 6 and from 29.41 to 29.35 mW at LANES 8.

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
groups there stand in its channels: two in the channel in front of
``u_state`` at both lane counts, and at LANES 6 two more in the channel of
the ``u_rep2`` and ``u_rep3`` pair. ``make spare-cells`` lists every group
by region, the die being cut in thirds each way:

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
the positions that ``make spare-cells`` lists, and the spare cells are 1.16% and 1.09% of the other
cells of the routed blocks of runs tfe-lanes6 and tfe-lanes8 (47,012 and
49,696 cells). No spare cell is in use in release 2.0, and every group is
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
release 2.0 every pin A is on its tie-low cell, so the metal revision reads
0. ``make spare-cells`` lists them as follows (positions and the distance of
each tie from its gate in um):

===  ==============  ============  ==============  ============
Bit  LANES 6 gate    Tie A, tie B  LANES 8 gate    Tie A, tie B
===  ==============  ============  ==============  ============
0    (168.6, 125.5)  0.3, 0.5      (166.3, 122.0)  0.6, 1.0
1    (168.6, 123.7)  1.0, 1.3      (167.6, 123.4)  0.3, 0.5
2    (168.3, 120.4)  0.3, 0.5      (167.6, 124.7)  0.3, 0.5
3    (168.5, 123.1)  0.3, 0.6      (167.8, 124.5)  0.3, 0.5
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

=============================  ======================  ==============================
Figure                         LANES 6                 LANES 8
=============================  ======================  ==============================
flops                          11,668                  12,072
spare flops, on no chain       64                      64
flops in a chain               729 or 730              754 or 755
chains of the longer           3, 7, 11, 15            1, 3, 5, 7, 9, 11, 13, 15
chains that invert             the other twelve        1, 3, 5, 7, 9, 11, 13, 15
shift cycles of one load       730 (7.30 us)           755 (7.55 us)
cycles of ``make scan-sim``    1,596                   1,646
=============================  ======================  ==============================

The figures are from ``make scan-sim`` in runs tfe-lanes6 and tfe-lanes8,
whose trace printed::

    trace: 11668 of 11668 scan flops on 16 chains, 64 spare flops off them
    trace: 12072 of 12072 scan flops on 16 chains, 64 spare flops off them

Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge,
under the column of flops that it stitches. ``scan_en`` at 1 selects the
shift mode (10 ns clock) and opens every clock gate, the bank gates
included, and it must be held at 0 in functional operation.
