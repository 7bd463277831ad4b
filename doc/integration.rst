TFE integration notes
=====================

The TFE is one flat hard block, 227.502 by 151.2 um, with one clock
(``clk_core``), one synchronous reset, one supply pair and 16 scan chains. Its
seven SRAMs stand in a band along the north edge and all signal pins are on
the west, east and south edges. The cluster places 16 copies of it on the
clock spine. These notes give what the cluster needs to place, route, time
and power the block in release 1.3. The ports and their protocols are
specified in the TFE interface document.

Changes from release 1.2
------------------------

Release 1.3 is a metal-only change of release 1.2. A read of target 8 now
returns a build identification word with status 0 (TFE interface, section
Build identification): ``64'h0000_0000_1001_1206`` at LANES 6 and
``64'h0000_0000_1001_1208`` at LANES 8, that is the lane count, base-layer
revision 1.2, metal revision 1 and word format 1. The controller should
read target 8 once after reset and take the lane count from bits [7:0]
before it sends PRACH requests, because the request check, the hypotheses
of a pass and the peak lane depend on it. A block that answers target 8
with status 2 is release 1.0, 1.1 or 1.2, whose lane count the controller
must take from the SoC's own build description.

Every cell of release 1.2, its place and orientation, and the fill stay, and
so do the ports, pins, outline, supply pins, SRAMs, constraints, port
budgets, the clock tree and the abstract. Spare cells carry the new logic
(20 at LANES 6, 22 at LANES 8, see `Spare cells`_), and the wires of the
nets whose pins changed were routed again on Metal2 and Metal3. The change
touches 12 masks at LANES 6 (V1 to M7) and 10 at LANES 8 (V1 to M6). The
cluster must read the new netlist, GDS, SPEF and timing models; the
abstract is unchanged.

==========================================  ================  ================
Figure, LANES 6 / LANES 8                   Release 1.2       Release 1.3
==========================================  ================  ================
setup at SS, worst endpoint                 30.7 / 23.8 ps    30.7 / 23.8 ps
hold at FF, worst endpoint                  9.0 / 8.7 ps      9.2 / 8.7 ps
clock insertion inside the block, SS        275.4 / 270.0 ps  275.3 / 270.1 ps
skew inside the block, SS                   46.9 / 57.2 ps    46.9 / 57.3 ps
power, workload at SS                       50.61 / 51.15 mW  50.61 / 51.15 mW
own power (clock tree, registers, logic)    7.86 / 8.41 mW    7.86 / 8.41 mW
cells in the routed block                   50,312 / 52,832   50,312 / 52,832
spare cells in use                          0 / 0             20 / 22
read target 8                               status 2, zero    status 0, the word
==========================================  ================  ================

Release 1.3's figures come from its sign-off runs tfe-lanes6 and tfe-lanes8
at commit 6a76eee (routed DEF sha256 ec2defc2 and a968c6da), both SIGNOFF
PASS with every own check passing; the metal-only change record compares
every main figure with release 1.2's. The sections further down give
release 1.2's figures from its runs (tfe-lanes6 and tfe-lanes8 at 17548bb)
unless they name release 1.3; release 1.3 differs from that layout only in
the patch's spares and nets, and its runs gave the figures of the table
above. The timing models of release 1.3 agree with flat timing of
its routed block within 0.5 ps at both lane counts.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 gates the clocks of 81 register banks inside the block (7,069 of
the 12,069 flops at LANES 6) to save power. Its ports, pins, outline, supply
pins, SRAMs, constraints and port budgets are those of release 1.1, and so is
the abstract, so nothing changes where the cluster connects to the block. The
cluster must still read the new views, because the cells, the clock tree
inside the block and the timing models are new. The clock tree in the model is
31.5 ps longer at SS at LANES 6 and 40.0 ps at LANES 8, and the spine has to
allow for that when it balances the copies (see `Clock and reset`_).

==========================================  ================  ================
Figure, LANES 6 / LANES 8                   Release 1.1       Release 1.2
==========================================  ================  ================
own power (clock tree, registers, logic)    15.14 / 15.91 mW  7.86 / 8.41 mW
cells in the routed block                   59,762 / 62,542   50,312 / 52,832
clock tree in the model, SS                 241.0 / 224.6 ps  272.5 / 264.6 ps
skew inside the block, SS                   15.6 / 16.0 ps    46.9 / 57.2 ps
hold at FF, worst endpoint                  7.9 / 8.0 ps      9.0 / 8.7 ps
utilization at the floorplan                53.0% / 54.1%     50.45% / 51.54%
spare cells                                 none              28 / 34 groups
==========================================  ================  ================

The release 1.1 figures are those of its sign-off runs release-1.1-lanes6 and
release-1.1-lanes8 (routed DEF sha256 d953f6b9 and 87846704), the release 1.2
figures those of runs tfe-lanes6 and tfe-lanes8 below. The layout flow now
hangs each SRAM's clock buffer on the tree net that clocks it about 25 ps
before its earliest writer, repairs setup and hold with margins set from
each stage's estimate error (run record *Repair margins and the cells that
the flow adds*), and places groups of spare cells for metal-only changes.

Hold keeps 6 ps more than that error needs. A top that times the block flat,
with its netlist and extraction, reads hold inside the block 4 to 6 ps worse
than the block's own sign-off does, so every endpoint of the block keeps at
least 6 ps of hold at FF beyond the constraints' 8 ps of uncertainty. The
worst is 9.0 ps at LANES 6 (``s_axis_tdata[17]`` into the ingress beat
register) and 8.7 ps at LANES 8 (a scan hop into ``u_derotator.x0[29]``).
An earlier build of release 1.2, which repaired hold to 5 ps, left 3.7 and
2.6 ps, at scan hops and scan inputs, and that margin would not have covered
flat timing at the top.

Six lanes and eight
-------------------

Release 1.0 of the block has six correlator lanes (``LANES`` 6) and the
derivative has eight (``LANES`` 8), and either build fits the same instance
slot. The two share the outline, every signal pin, the supply pins, the clock
pin, the SRAM band, the ports and their protocols, the list of views and the
constraints. ``make abstract-check`` compares the two abstracts shape for
shape, and on the views of the two runs below it printed::

    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

The controller must know which build it talks to, and from release 1.3 it
reads the lane count from read target 8. The TFE interface document lists
the results that depend on it. Inside the block the two builds differ in their cells and in
the clock tree that reaches them, and so in the port timing, the power, the
scan chains, the spare cells and the IR drop. These notes give each such
figure for both builds.

The figures in these notes come from two sign-off runs of release 1.2,
except where a figure is named as the specification's or as an earlier
release's. The flow reads the signal pins from a pin file at release 1.0's
positions, builds the tree through the 83 clock gates, gives each SRAM clock
pin a buffer of its own on a free-running tree net and aims the tree at 50 ps
of slew (TFE specification, sections Clocking and reset and Register-bank
clock gates). Each run is ``make signoff``, which runs the sign-off and then
the project's own checks on the same routed block. The sign-off gave::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the runs' figures rather than comparing them, so it
counts as not applicable. Every own check passed at both lane counts. The
layout check keeps one open item at each, given below the cell table.

=======  ==========  ==============================================  =================
Build    Run         Command                                         Routed DEF sha256
=======  ==========  ==============================================  =================
LANES 6  tfe-lanes6  ``make signoff SIGNOFF_ARGS=--record``          107ce065
LANES 8  tfe-lanes8  ``make signoff LANES=8 SIGNOFF_ARGS=--record``  70abf7eb
=======  ==========  ==============================================  =================

===============================================  =============  =============
Figure (sign-off report)                         LANES 6        LANES 8
===============================================  =============  =============
cells after synthesis                            45,912         48,406
cells in the routed block, taps and fill aside   50,312         52,832
cell area                                        8,106.0 um2    8,496.2 um2
core filled by cells and SRAMs                   54.2%          55.4%
===============================================  =============  =============

The routed cells include the spare cells (476 at LANES 6, 578 at LANES 8).

The floorplan now starts at 50.45% of the core at LANES 6 and 51.54% at
LANES 8, both below the layout check's band of 53% +/- 1. The bank gates
replace the banks' feedback multiplexers, which takes the synthesized cell
area from 7,800.8 to 6,960.7 um2 at LANES 6 and from 8,191.8 to 7,325.2 um2
at LANES 8, while the outline stays fixed by the SoC's instance slot. No
cells are added to reach the figure. Both are listed as known items of the
layout check, which therefore reports them as open rather than failed.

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
``g_interpolator[0].u_interpolator.product_i[0][6]$_DFF_P_/CLK`` at LANES 6
and ``g_lane[0].u_lane.sum_i[14]$_DFFE_PP_/CLK`` at LANES 8,
and this is the only difference between the SDC files of the two builds.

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
``VDD``, ``VSS``                                          top     M9     11 each
========================================================  ======  =====  =========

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
come from ``make clock-check`` on the routed block, which counts 12,132 clock
sinks at LANES 6 and 12,563 at LANES 8. These are the 12,069 and 12,488 scan
flops, the 7 SRAM clock pins and the 56 and 68 spare flops (see `Spare
cells`_). The clock tree in the model is the arrival that the func timing
model gives at its registers (``make handoff-check``). The shift models give
the same arrival within 0.3 ps.

=========================  ======  ======  ======  ======  ======  ======
Lane count                 LANES 6                 LANES 8
-------------------------  ----------------------  ----------------------
Figure (ps)                SS      TT      FF      SS      TT      FF
=========================  ======  ======  ======  ======  ======  ======
insertion delay, earliest  228.4   176.2   148.6   212.8   167.5   143.4
insertion delay, latest    275.4   211.3   176.2   270.0   209.9   179.9
skew inside the block      46.9    35.1    27.6    57.2    42.3    36.5
clock tree in the model    272.5   205.3   174.4   264.6   205.2   175.0
=========================  ======  ======  ======  ======  ======  ======

The figures are from runs tfe-lanes6 and tfe-lanes8. Both stay inside the
specification's 350 ps of insertion and 80 ps of skew. At every corner the
earliest sink is an SRAM clock pin (``u_state`` at LANES 6, ``u_cap0`` or
``u_rep0`` at LANES 8). The flow hangs each SRAM's clock buffer on the
free-running tree net that clocks the SRAM about 25 ps before the earliest
register that writes it (TFE specification, section Register-bank clock
gates), and the skew above includes that advance. The worst clock slew that
the sign-off reads at TT is 35.2 ps at LANES 6 and 34.7 ps at LANES 8, and
``make clock-slews`` gives the same, against the sign-off's limit of 60 ps.
Release 1.1 read 35.6 and 35.9 ps.

The port budgets are given in the TFE specification, section Timing budgets.
They count from the mean clock arrival at the block's registers, so the cluster
sees them shifted by the insertion delay. Every output comes straight from a
register next to its pin. ``upd_ready`` and ``m_axis_tready`` are the
exceptions on the input side, since they drive a load enable in the same
cycle. The specification gives them 427 ps and 472 ps inside the block.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path has 5,625.4 ps of setup slack at SS at
LANES 6 and 5,606.3 ps at LANES 8, and in both runs hold in the shift mode
equals the func mode's.

The clock to output of a few ports, as the func models give it at zero load,
is listed below (``make handoff-check`` on the layouts of runs tfe-lanes6 and
tfe-lanes8). The last row is from the shift models.

=================  ======  ======  ======  ======  ======  ======
Lane count         LANES 6                 LANES 8
-----------------  ----------------------  ----------------------
Port (ps)          SS      TT      FF      SS      TT      FF
=================  ======  ======  ======  ======  ======  ======
``m_axis_tvalid``  376.7   276.6   222.2   376.0   276.5   222.3
``upd_valid``      388.6   283.4   226.8   370.5   272.9   220.1
``s_axis_tready``  434.4   315.2   249.8   414.2   302.1   241.3
``scan_out[0]``    386.7   284.6   229.2   439.3   321.8   257.1
``scan_out[15]``   391.6   285.0   227.2   370.3   270.7   216.1
=================  ======  ======  ======  ======  ======  ======

``rst_core_n`` is synchronous and active low. It must be held low for at
least 4 cycles of ``clk_core`` (TFE interface, section Reset), and it is
timed like any other input, with 360 ps outside the block. From the third
clock edge after it is sampled low, every valid, ``s_axis_tready``,
``m_axis_tlast`` and ``m_axis_tuser`` are 0, also after power-on, and a beat
that was waiting on an egress port is withdrawn. ``s_axis_tready`` rises at
most three cycles after the reset ends, and a beat offered in that cycle is
taken. The data outputs are not reset. The TFE interface lists the value of
every output in and after reset.

The block holds 83 clock gates, each an instance of the clock gate wrapper
around the kit's ICG cell: 81 on register banks and the two unit gates of the
stream and post domains. Every gate sits inside the block, on the tree below
``clk_core``, and its enable comes from the block's own logic. The wrapper ORs
the reset into the latch enable, which opens every gate in every reset cycle,
and the test enable is ``scan_en``, which opens every gate in the shift mode.
The reset and scan protocols above therefore hold as in release 1.1, and the
cluster sees ``clk_core`` alone. The gates change the block's internal clock
tree, and with it the insertion delay and skew above, but not its pins or its
constraints.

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
block of run tfe-lanes6 (routed DEF with sha256 107ce065), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -44.3     -44.3    +0.0     153.8     153.9    -0.0
``s_axis_tuser``      -39.8     -39.8    +0.0     138.8     138.9    -0.1
``s_axis_tlast``      -47.9     -48.1    +0.2     141.0     141.1    -0.0
``s_axis_tvalid``     -56.4     -56.5    +0.0     166.3     166.4    -0.1
``rst_core_n``        -74.3     -74.3    -0.0     151.4     151.5    -0.1
``upd_ready``          30.7      30.7    +0.0     155.4     155.6    -0.1
``m_axis_tready``      90.8      90.8    +0.0     149.4     149.5    -0.1
``scan_en``              --        --                --        --
``scan_in``           -43.5     -43.4    -0.0     172.2     172.2    -0.0
``s_axis_tready``     502.0     502.0    +0.0     428.0     428.0    -0.0
``upd_data``          472.8     472.5    +0.3     375.3     375.4    -0.1
``upd_valid``         477.8     477.5    +0.3     392.1     392.3    -0.1
``m_axis_tdata``      483.2     482.9    +0.4     376.1     376.2    -0.1
``m_axis_tuser``      489.9     489.5    +0.3     407.5     407.6    -0.1
``m_axis_tlast``      490.7     490.4    +0.3     409.7     409.8    -0.1
``m_axis_tvalid``     465.5     465.2    +0.3     382.8     382.9    -0.1
``scan_out``          543.9     543.9    +0.0     351.0     351.3    -0.3
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -55.6     -55.6    +0.0     130.8     130.8    -0.1
``s_axis_tuser``      -52.3     -52.3    +0.0     119.1     119.2    -0.1
``s_axis_tlast``      -51.7     -51.8    +0.1     112.1     112.2    -0.1
``s_axis_tvalid``     -61.7     -61.7    +0.0     134.6     134.7    -0.1
``rst_core_n``        -69.2     -69.2    +0.0     122.7     122.8    -0.1
``upd_ready``           5.6       5.6    -0.0     127.8     127.8    -0.0
``m_axis_tready``      45.9      45.9    +0.0     125.9     125.9    +0.0
``scan_en``              --        --                --        --
``scan_in``           -48.4     -48.4    +0.0     137.5     137.6    -0.1
``s_axis_tready``     361.4     361.3    +0.1     311.4     311.6    -0.3
``upd_data``          342.1     341.7    +0.4     278.6     278.6    -0.0
``upd_valid``         344.7     344.3    +0.4     289.9     289.9    -0.0
``m_axis_tdata``      348.8     348.4    +0.4     279.1     279.1    -0.0
``m_axis_tuser``      353.7     353.2    +0.4     299.0     299.0    +0.0
``m_axis_tlast``      354.2     353.8    +0.4     300.3     300.3    -0.0
``m_axis_tvalid``     337.7     337.2    +0.4     283.2     283.2    -0.0
``scan_out``          388.5     388.4    +0.1     259.1     259.3    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -59.7     -59.7    +0.0     123.2     123.2    -0.0
``s_axis_tuser``      -57.6     -57.6    +0.0     111.0     111.0    +0.0
``s_axis_tlast``      -51.2     -51.3    +0.0      99.9     100.0    -0.1
``s_axis_tvalid``     -66.9     -66.9    +0.0     121.3     121.4    -0.0
``rst_core_n``        -63.5     -63.5    +0.1     109.2     109.2    -0.0
``upd_ready``          -7.1      -7.1    +0.0     113.3     113.2    +0.0
``m_axis_tready``      22.6      22.6    -0.0     115.7     115.7    -0.0
``scan_en``              --        --                --        --
``scan_in``           -55.8     -55.7    -0.0     122.7     122.7    -0.0
``s_axis_tready``     284.2     284.0    +0.2     246.7     246.9    -0.2
``upd_data``          269.7     269.4    +0.4     223.5     223.5    -0.0
``upd_valid``         271.9     271.5    +0.4     232.7     232.7    -0.0
``m_axis_tdata``      274.6     274.2    +0.4     224.4     224.4    +0.0
``m_axis_tuser``      278.0     277.7    +0.4     237.8     237.8    +0.0
``m_axis_tlast``      278.7     278.4    +0.3     238.7     238.7    -0.0
``m_axis_tvalid``     267.6     267.2    +0.4     227.3     227.3    +0.0
``scan_out``          303.9     303.7    +0.2     208.7     208.7    -0.0
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -44.3     -44.3    +0.0     153.8     153.9    -0.0
``s_axis_tuser``      -39.8     -39.8    +0.0     138.8     138.9    -0.1
``s_axis_tlast``      -47.9     -48.1    +0.2     141.0     141.1    -0.0
``s_axis_tvalid``     -56.4     -56.5    +0.0     166.3     166.4    -0.1
``rst_core_n``        -74.3     -74.3    -0.0     151.4     151.5    -0.1
``upd_ready``          30.7      30.7    +0.0     155.4     155.6    -0.1
``m_axis_tready``      90.8      90.8    +0.0     149.4     149.5    -0.1
``scan_en``              --        --                --        --
``scan_in``           -43.5     -43.4    -0.0     172.2     172.2    -0.0
``s_axis_tready``     502.0     502.0    +0.0     428.0     428.0    -0.0
``upd_data``          438.8     438.5    +0.3     351.2     351.5    -0.3
``upd_valid``         443.8     443.6    +0.3     368.1     368.4    -0.4
``m_axis_tdata``      449.3     448.9    +0.3     352.0     352.3    -0.3
``m_axis_tuser``      455.9     455.6    +0.3     383.4     383.7    -0.3
``m_axis_tlast``      456.6     456.4    +0.3     385.6     385.9    -0.3
``m_axis_tvalid``     431.4     431.2    +0.3     358.7     359.0    -0.3
``scan_out``          543.9     543.9    +0.0     351.0     351.3    -0.3
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -55.6     -55.6    +0.0     130.8     130.8    -0.1
``s_axis_tuser``      -52.3     -52.3    +0.0     119.1     119.2    -0.1
``s_axis_tlast``      -51.7     -51.8    +0.1     112.1     112.2    -0.1
``s_axis_tvalid``     -61.7     -61.7    +0.0     134.6     134.7    -0.1
``rst_core_n``        -69.2     -69.2    +0.0     122.7     122.8    -0.1
``upd_ready``           5.6       5.6    -0.0     127.8     127.8    -0.0
``m_axis_tready``      45.9      45.9    +0.0     125.9     125.9    +0.0
``scan_en``              --        --                --        --
``scan_in``           -48.4     -48.4    +0.0     137.5     137.6    -0.1
``s_axis_tready``     361.4     361.3    +0.1     311.4     311.6    -0.3
``upd_data``          319.1     318.7    +0.4     260.8     261.0    -0.2
``upd_valid``         321.8     321.4    +0.4     272.3     272.4    -0.1
``m_axis_tdata``      325.9     325.4    +0.5     261.3     261.5    -0.1
``m_axis_tuser``      330.7     330.3    +0.5     281.3     281.4    -0.1
``m_axis_tlast``      331.2     330.8    +0.4     282.5     282.6    -0.1
``m_axis_tvalid``     314.7     314.3    +0.4     265.4     265.6    -0.1
``scan_out``          388.5     388.4    +0.1     259.1     259.3    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -59.7     -59.7    +0.0     123.2     123.2    -0.0
``s_axis_tuser``      -57.6     -57.6    +0.0     111.0     111.0    +0.0
``s_axis_tlast``      -51.2     -51.3    +0.0      99.9     100.0    -0.1
``s_axis_tvalid``     -66.9     -66.9    +0.0     121.3     121.4    -0.0
``rst_core_n``        -63.5     -63.5    +0.1     109.2     109.2    -0.0
``upd_ready``          -7.1      -7.1    +0.0     113.3     113.2    +0.0
``m_axis_tready``      22.6      22.6    -0.0     115.7     115.7    -0.0
``scan_en``              --        --                --        --
``scan_in``           -55.8     -55.7    -0.0     122.7     122.7    -0.0
``s_axis_tready``     284.2     284.0    +0.2     246.7     246.9    -0.2
``upd_data``          253.2     252.8    +0.4     209.8     209.9    -0.1
``upd_valid``         255.4     255.0    +0.4     219.0     219.1    -0.1
``m_axis_tdata``      258.1     257.8    +0.4     210.8     210.8    -0.1
``m_axis_tuser``      261.5     261.2    +0.3     224.2     224.3    -0.1
``m_axis_tlast``      262.1     261.8    +0.3     225.0     225.1    -0.1
``m_axis_tvalid``     251.0     250.6    +0.4     213.7     213.7    -0.1
``scan_out``          303.9     303.7    +0.2     208.7     208.7    -0.0
=================  ========  ========  ======  ========  ========  ======

``scan_en`` has no arc in either view, since the func mode holds it at 0 and
the shift mode at 1.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. Each SRAM clock pin loads a clock buffer of its
own with its typical capacitance at every corner, and we have not separated
that from the clock delays in the tables.

At LANES 6 every group and every port agrees within 0.5 ps, in both modes
at every corner. In the shift mode the outputs that have 10 fF in the func
mode come out 13.5 to 34.1 ps earlier at their 5 fF, and the inputs keep
their func figures to the 0.1 ps of the tables for every group and within
3.8 ps for a single port (``scan_in[2]`` setup at SS).

For LANES 8 the check prints the same six tables (``make handoff-check
LANES=8`` on the routed block of run tfe-lanes8, routed DEF with sha256
70abf7eb). We give only the largest difference, model less flat, of each mode
and corner, in ps:

=====  ======  ===========  ============  ========
Mode   Corner  Input group  Output group  Any port
=====  ======  ===========  ============  ========
func   SS      -0.2         -0.4          -0.5
func   TT      -0.1         +0.5          +0.5
func   FF      -0.1         +0.4          +0.5
shift  SS      -0.2         -0.4          -0.5
shift  TT      -0.1         +0.5          +0.5
shift  FF      -0.1         +0.4          +0.5
=====  ======  ===========  ============  ========

At LANES 8 every group and every port therefore agrees within 0.5 ps. The
outputs that have 10 fF in the func mode again come out 13.5 to 34.1 ps
earlier in the shift mode, and every input keeps its func figures within
0.01 ps.

Both ready inputs fan out to the load enables of a whole port register.
Release 1.0's first models of them came out up to 11.7 ps pessimistic
(``upd_ready`` hold at SS), because the router's timer, which writes the
model, timed the inputs of a gate that carry one signal as switching
together, where OpenSTA times them one by one. The models are now written
with the inputs timed one by one, and these two groups agree within 0.1 ps
at LANES 6 and 0.2 ps at LANES 8.

Supply
------

``VDD`` and ``VSS`` each have 11 straps on M9, 1.6 um wide and running the
height of the block at a pitch of 21.6 um. The top connects its grid to them
by M9 or by vias from a layer above.

The static IR drop inside the block comes from the sign-off's IR-drop check
at the SS corner with the workload's activity, which holds every M9 pin at
the supply. The worst drop on each rail is:

====  ===============  ===================  ===============  ===================
Rail  LANES 6          Where                LANES 8          Where
====  ===============  ===================  ===============  ===================
VDD   7.74 mV, 1.23%   ``u_state`` SRAM     8.77 mV, 1.39%   clock buffer at
                                                             (69.9, 82.9)
VSS   8.10 mV, 1.29%   ``u_state`` SRAM     8.29 mV, 1.32%   clock buffer at
                                                             (31.2, 121.5)
====  ===============  ===================  ===============  ===================

The LANES 6 figures are from run tfe-lanes6 and the LANES 8 figures from run
tfe-lanes8, and the places are given in um. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.1 mW, so the drop was found with about 6.1 mW per SRAM and is pessimistic
against the specification's 3 mW.

The specification's 2% per rail is the block's own limit, and both builds
keep within it. In a hierarchy the drops of the levels add, so the SoC's
IR-drop limit is shared out between them. The block takes at most 1.29% of
the supply at LANES 6 and 1.39% at LANES 8, counted from its own M9 pins.
The drop of the cluster's grid, from the SoC's supply down to those pins,
adds on top of it, and the two together must fit the SoC's budget. We have no
figure for the cluster's grid.

Connecting the cluster grid
---------------------------

The block takes its supply on M9 alone. ``VDD`` and ``VSS`` each have 11
vertical straps, 1.6 um wide, that run from 1.071 um to 150.129 um, a little
inside the north and south edges of the die. Both nets repeat every 21.6 um.
The ``VSS`` straps start at x = 4.28 um and the ``VDD`` straps at 7.48 um
(left edges), so every ``VSS`` strap has a ``VDD`` strap 1.6 um east of its
right edge. Below them, 7 horizontal M8 straps per net (1 um wide, also at a
pitch of 21.6 um) carry the current down into the core grid. The M8 straps
are internal and not pins.

These 22 M9 straps are the supply pins, in the DEF and in the abstract alike,
one shape per strap. ``make handoff-check`` compares the abstract's pins with
the routed block's M9 straps shape by shape, and fails on a missing or moved
pin or on an obstruction over one. The figures in this section are from that
check on the routed blocks of runs tfe-lanes6 and tfe-lanes8, which give the
same shapes.

=========  ========================================================
Layer      In the abstract
=========  ========================================================
M1 to M8   blocked over the whole die
M9         blocked except for 22 columns over the supply pins, each
           as wide as its pin (1.6 um) and as high as the die, which
           leave 5,322 um2 (15.5% of the die) open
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
carry 80.33 mA per net at LANES 6 and 81.19 mA at LANES 8. No limit is
applied, because the kit publishes no electromigration rules. The cluster
should compare these figures with its own rules, and note that the current
along each M9 strap depends on how it is connected. Fed from one end, the
busiest strap would carry 11.11 mA (6.9 mA/um) at LANES 6 and 11.18 mA
(7.0 mA/um) at LANES 8.

=====  ============  ============  ===================
Layer  LANES 6       LANES 8       Where (both)
=====  ============  ============  ===================
M1     0.895 mA/um   0.804 mA/um   rail
M2     1.232 mA/um   1.147 mA/um   rail
M4     3.476 mA/um   3.475 mA/um   ``u_state`` VSS pin
M5     3.466 mA/um   3.464 mA/um   strap at a stack
M6     0.690 mA/um   0.689 mA/um   strap
M7     2.648 mA/um   2.647 mA/um   stack pad
M8     1.422 mA/um   1.422 mA/um   strap
M9     not resolved  not resolved  pin over the strap
V1     0.00380 mA    0.00361 mA    rail
V2     0.01381 mA    0.01209 mA    rail stack
V3     0.02071 mA    0.01813 mA    rail stack
V4     0.10735 mA    0.10735 mA    ``u_state`` VSS pin
V5     0.12683 mA    0.12678 mA    M5 to M8 stack
V6     0.12683 mA    0.12678 mA    M5 to M8 stack
V7     0.12684 mA    0.12679 mA    M5 to M8 stack
V8     0.01985 mA    0.01966 mA    M8 to M9 array
=====  ============  ============  ===================

The via figures are per cut. From M4 to M8 and from V4 to V8 the peaks lie
at the same places in both builds. The rails and their stacks peak at
different places.

==========  ======  ======  ======  ======
Lane count  LANES 6         LANES 8
----------  --------------  --------------
Strap (mA)  VDD     VSS     VDD     VSS
==========  ======  ======  ======  ======
1           8.237   7.228   8.372   7.341
2           8.051   7.394   8.431   7.725
3           10.562  10.384  11.040  10.875
4           8.734   9.293   8.731   9.372
5           11.111  10.903  11.178  10.936
6           9.156   9.678   9.153   9.689
7           7.818   7.489   7.782   7.441
8           4.238   4.954   4.287   5.011
9           3.255   3.241   3.173   3.185
10          5.501   5.308   5.414   5.204
11          3.661   4.453   3.630   4.410
Sum         80.324  80.325  81.191  81.189
==========  ======  ======  ======  ======

Straps are numbered from the west edge. VDD strap n spans x = 7.48 + 21.6 (n - 1)
to 9.08 + 21.6 (n - 1) um and VSS strap n lies 3.2 um west of it.

Lifetime falls steeply with current density (Black's equation, with an
exponent of 1 to 2, in *Electromigration: What It Is and Why It Kills
Chips*, section "How Does Black's Equation Relate to Electromigration?"), and
vias are where damage starts, because current crowds at the edges of a cut
(same document, question "Why do vias and narrow metal lines experience more
electromigration?"). The M5 to M8 via stacks, at about 0.127 mA a cut in
both builds, and the ``u_state`` pin vias are therefore the places to check
first. The kit gives no metal thickness, so no current per cross-section is
given. The run record *Current density in the supply grid* describes how the
currents are matched to the shapes, on release 1.0's layout.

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
configuration adds to the SRAMs (25.88, 2.39 and 1.33 mW, or 29.60 mW, at
LANES 6, and 26.20, 2.59 and 1.35 mW, or 30.15 mW, at LANES 8). The budget
keeps what the cells leak and replaces the SRAMs' 0.90 mW with their 3 mW
each.

The figures are from runs tfe-lanes6 (routed DEF with sha256 107ce065) and
tfe-lanes8 (routed DEF with sha256 70abf7eb), in mW.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  2.43              2.43            2.46              2.46
registers                   3.77              3.77            4.04              4.04
logic                       1.67              1.67            1.90              1.90
SRAMs (7)                  21.00             42.74           21.00             42.74
total                      28.86             50.60           29.41             51.15
of which leakage            0.43              1.33            0.45              1.35
================  ==============  ================  ==============  ================

Release 1.2 roughly halves the block's own power. Clock tree, registers and
logic together take 7.86 mW at LANES 6 and 8.41 mW at LANES 8, against 15.14
and 15.91 mW in release 1.1, which is 48% and 47% less. The SRAMs are
unchanged, so the budget falls from 36.14 to 28.86 mW at LANES 6 and from
36.91 to 29.41 mW at LANES 8.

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
in all. The SRAM band fills the north-west and north of the die, and no group
lies there. ``make spare-cells`` lists every group by region, the die being
cut in thirds each way, with the cells that it holds:

==========  =======  =======
Region      LANES 6  LANES 8
==========  =======  =======
south-west  6        6
south       6        6
south-east  6        6
west        0        3
centre      0        3
east        6        6
north-east  4        4
groups      28       34
cells       476      578
==========  =======  =======

The grid pitch is 25.0 um at LANES 6 and 24.2 um at LANES 8, and the spare
cells are 0.96% and 1.11% of the other cells of the routed blocks of runs
tfe-lanes6 and tfe-lanes8.

Release 1.3's build identification uses 20 spares at LANES 6 and 22 at
LANES 8, all in the east and north-east regions, next to the ingress's
configuration registers and the state port's reply registers. No spare flop
is in use. ``make spare-cells`` gives for each group the free and the held
cells of each kind; by region:

==========  ===========  ===========  ===========  ===========
Region      Used, L6     Free, L6     Used, L8     Free, L8
==========  ===========  ===========  ===========  ===========
east        9            93           9            93
north-east  11           57           13           55
others      0            306          0            408
==========  ===========  ===========  ===========  ===========

At LANES 6 groups 18, 24 and 26 (north-east and east) have run out of
NAND2 (18 also of NOR2, 26 of AO22), at LANES 8 groups 25, 32 and 33 (32 of
inverters, NAND2 and AO22, 25 of NAND2, 33 of AO22). Every other group is
whole. The metal-only change record lists each spare that the change took
and the metal revision's tie pins, which a later change moves to set a new
revision.

A metal-only change uses a spare by lifting the inputs that it needs off the
tie and wiring them and the output to their nets by new metal, so no cell
moves. A spare flop keeps its clock, and one that is wired in as a register
stays off the scan chains unless the change also connects its ``SI`` and
``SE``.

Scan
----

Every flop of the design is a scan flop on one of 16 chains, stitched by
location and balanced to within 10% of each other. The scan flops have an
inverted output only, so every flop inverts the data it passes on. In both
builds the chains with an odd number of flops, and only those, give their data
inverted at ``scan_out``. One load or unload takes as many shift cycles as the
longest chain holds flops. ``make scan-sim`` traces each chain of the routed
netlist, says which chains invert and shifts a pattern through all of them.

=============================  ===============  ==============================
Figure                         LANES 6          LANES 8
=============================  ===============  ==============================
flops                          12,069           12,488
spare flops, on no chain       56               68
flops in a chain               754 or 755       780 or 781
chains of the longer           3, 6, 9, 12, 15  1, 3, 5, 7, 9, 11, 13, 15
chains that invert             the same five    the same eight
shift cycles of one load       755 (7.55 us)    781 (7.81 us)
cycles of ``make scan-sim``    1,646            1,698
=============================  ===============  ==============================

The figures are from ``make scan-sim`` in runs tfe-lanes6 and tfe-lanes8,
whose trace printed::

    trace: 12069 of 12069 scan flops on 16 chains, 56 spare flops off them
    trace: 12488 of 12488 scan flops on 16 chains, 68 spare flops off them

Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge,
under the column of flops that it stitches. ``scan_en`` at 1 selects the
shift mode (10 ns clock) and opens every clock gate, the bank gates
included, and it must be held at 0 in functional operation.
