TFE integration notes
=====================

The TFE is one flat hard block, 227.502 by 151.2 um, with one clock
(``clk_core``), one synchronous reset, one supply pair and 16 scan chains. Its
seven SRAMs stand in a band along the north edge and all signal pins are on
the west, east and south edges. The cluster places 16 copies of it on the
clock spine. These notes give what the cluster needs to place, route, time
and power the block. The ports and their protocols are specified in the TFE
interface document.

Six lanes and eight
-------------------

Release 1.0 of the block has six correlator lanes (``LANES`` 6) and the
derivative has eight (``LANES`` 8), and either build fits the same instance
slot. The two share the outline, every signal pin, the supply pins, the clock
pin, the SRAM band, the ports and their protocols, the list of views and the
constraints. ``make abstract-check`` compares the two abstracts shape for
shape, and on the views of the two runs below it printed::

    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

Nothing at the ports reads the lane count back, so the controller must know
which build it talks to. The TFE interface document lists the results that
depend on it. Inside the block the two builds differ in their cells and in
the clock tree that reaches them, and so in the port timing, the power, the
scan chains and the IR drop. These notes give each such figure for both
builds.

The figures in these notes come from two sign-off runs of the current layout
flow, except where a figure is named as the specification's or as release
1.0's. The flow reads the signal pins from a pin file at release 1.0's
positions, gives each SRAM clock pin a buffer of its own beside its clock-tree
leaf and aims the tree at 50 ps of slew (TFE specification, section Clocking
and reset). Each run is ``make signoff``, which runs the sign-off and then the
project's own checks on the same routed block. Both gave SIGNOFF PASS with 28
checks passed, and every own check passed. The layout check keeps one open
item at LANES 8, given below the cell table.

=======  ==========  ==============================================  =================
Build    Run         Command                                         Routed DEF sha256
=======  ==========  ==============================================  =================
LANES 6  tfe-lanes6  ``make signoff SIGNOFF_ARGS=--record``          d953f6b9
LANES 8  tfe-lanes8  ``make signoff LANES=8 SIGNOFF_ARGS=--record``  87846704
=======  ==========  ==============================================  =================

Release 1.0 itself was signed off in run signoff-l6-6 (routed DEF sha256
c0947d99), before these changes to the flow. Its figures do not hold for
either build here, and these notes quote one only where they say so.

===============================================  =============  =============
Figure (sign-off report)                         LANES 6        LANES 8
===============================================  =============  =============
cells after synthesis                            53,588         56,651
cells in the routed block, taps and fill aside   59,762         62,542
cell area                                        8,922.9 um2    9,329.5 um2
core filled by cells and SRAMs                   56.7%          57.9%
===============================================  =============  =============

At LANES 8 the floorplan starts at 54.1% of the core against the
specification's 53%, which stands as an open item of the layout check (TFE
specification, section Eight-lane derivative).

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
``u_replica.bank_word[0][68]$_DFFE_PP_/CLK`` at LANES 6 and
``g_interpolator[0].u_interpolator.product_q[0][11]$_DFF_P_/CLK`` at LANES 8,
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
come from ``make clock-check`` on the routed block, which counts 12,076 clock
sinks at LANES 6 and 12,495 at LANES 8 (flops and SRAM clock pins). The clock
tree in the model is the arrival that the func timing model gives at its
registers (``make handoff-check``). The shift models give the same arrival
within 0.2 ps.

=========================  ======  ======  ======  ======  ======  ======
Lane count                 LANES 6                 LANES 8
-------------------------  ----------------------  ----------------------
Figure (ps)                SS      TT      FF      SS      TT      FF
=========================  ======  ======  ======  ======  ======  ======
insertion delay, earliest  232.8   180.4   151.9   217.9   168.0   140.8
insertion delay, latest    248.5   195.1   168.6   233.9   184.3   159.1
skew inside the block      15.6    14.7    16.6    16.0    16.3    18.2
clock tree in the model    241.0   189.7   164.7   224.6   178.0   154.2
=========================  ======  ======  ======  ======  ======  ======

The figures are from runs tfe-lanes6 and tfe-lanes8. Both stay well inside
the specification's 350 ps of insertion and 80 ps of skew. The worst clock
slew that the sign-off reads at TT is 35.6 ps at LANES 6 and 35.9 ps at
LANES 8, against its limit of 60 ps. Release 1.0, whose SRAM clock pins hung
on the leaves themselves, read 57.9 ps.

The port budgets are given in the TFE specification, section Timing budgets.
They count from the mean clock arrival at the block's registers, so the cluster
sees them shifted by the insertion delay. Every output comes straight from a
register next to its pin. ``upd_ready`` and ``m_axis_tready`` are the
exceptions on the input side, since they drive a load enable in the same
cycle. The specification gives them 427 ps and 472 ps inside the block.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path has 5,623 ps of setup slack at SS at LANES 6
and 5,587 ps at LANES 8, and in both runs hold in the shift mode equals the
func mode's.

The clock to output of a few ports, as the func models give it at zero load,
is listed below (``make handoff-check`` on the layouts of runs tfe-lanes6 and
tfe-lanes8). The last row is from the shift models.

=================  ======  ======  ======  ======  ======  ======
Lane count         LANES 6                 LANES 8
-----------------  ----------------------  ----------------------
Port (ps)          SS      TT      FF      SS      TT      FF
=================  ======  ======  ======  ======  ======  ======
``m_axis_tvalid``  370.3   269.7   213.6   353.5   254.9   200.3
``upd_valid``      358.5   261.7   208.2   352.7   254.6   199.9
``s_axis_tready``  447.0   317.3   245.4   387.3   279.0   219.7
``scan_out[0]``    415.0   302.0   238.8   426.8   308.5   242.8
``scan_out[15]``   355.5   259.5   206.8   343.3   249.0   197.2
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
out 5% short (about 12 ps at FF). On release 1.0's layout, with the derates
taken out of both views at FF, the model's setup at ``s_axis_tvalid`` stayed
at 3.5 ps while the flat one fell to -7.6 ps, and the late clock to output of
``upd_valid`` fell from 248.1 to 236.3 ps in the model and to 235.9 ps flat.

The figures below are from ``make handoff-check`` at LANES 6 on the routed
block of run tfe-lanes6 (routed DEF with sha256 d953f6b9), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -2.9      -2.9    -0.0     156.6     156.6    +0.0
``s_axis_tuser``       74.0      74.0    -0.1     156.6     156.6    +0.0
``s_axis_tlast``      -54.0     -54.1    +0.1     145.4     145.4    -0.1
``s_axis_tvalid``      68.7      68.6    +0.0      68.3      68.3    +0.0
``rst_core_n``        -65.2     -65.2    +0.1     143.7     143.8    -0.1
``upd_ready``          94.6      94.6    -0.0     133.9     133.9    +0.0
``m_axis_tready``     110.8     110.8    +0.0     132.1     132.1    -0.0
``scan_en``              --        --                --        --
``scan_in``           -19.2     -19.2    -0.0     153.4     153.4    +0.0
``s_axis_tready``     519.3     519.4    -0.0     430.5     430.7    -0.2
``upd_data``          450.5     450.1    +0.3     359.8     359.9    -0.1
``upd_valid``         446.0     445.6    +0.4     368.6     368.7    -0.1
``m_axis_tdata``      515.1     514.8    +0.3     363.7     363.8    -0.1
``m_axis_tuser``      451.7     451.3    +0.4     374.7     374.8    -0.1
``m_axis_tlast``      450.8     450.5    +0.3     374.2     374.2    -0.1
``m_axis_tvalid``     459.0     458.6    +0.3     380.5     380.6    -0.1
``scan_out``          467.1     466.8    +0.3     334.8     334.9    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -28.0     -28.1    +0.0     127.0     127.1    -0.0
``s_axis_tuser``       29.5      29.5    -0.0     126.5     126.5    -0.0
``s_axis_tlast``      -56.7     -56.7    +0.0     116.5     116.5    +0.0
``s_axis_tvalid``      22.6      22.7    -0.1      63.9      64.0    -0.1
``rst_core_n``        -64.3     -64.4    +0.1     118.3     118.4    -0.1
``upd_ready``          50.4      50.4    -0.0     111.5     111.5    -0.0
``m_axis_tready``      59.0      59.0    +0.0     110.9     110.9    -0.0
``scan_en``              --        --                --        --
``scan_in``           -38.7     -38.7    +0.0     123.4     123.3    +0.0
``s_axis_tready``     367.2     367.0    +0.2     312.9     313.1    -0.1
``upd_data``          325.1     324.7    +0.4     266.4     266.5    -0.1
``upd_valid``         321.9     321.6    +0.3     271.4     271.5    -0.1
``m_axis_tdata``      366.0     365.5    +0.4     268.4     268.4    -0.0
``m_axis_tuser``      325.0     324.6    +0.4     275.7     275.7    -0.0
``m_axis_tlast``      324.4     324.2    +0.3     275.2     275.2    -0.0
``m_axis_tvalid``     330.7     330.3    +0.4     279.3     279.3    -0.0
``scan_out``          338.6     338.3    +0.4     249.0     249.2    -0.2
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -39.0     -39.0    +0.0     113.2     113.2    +0.0
``s_axis_tuser``        0.3       0.3    +0.0     113.4     113.4    -0.1
``s_axis_tlast``      -56.7     -56.8    +0.1     105.0     104.9    +0.0
``s_axis_tvalid``      -2.6      -2.7    +0.0      65.9      66.1    -0.1
``rst_core_n``        -61.3     -61.4    +0.1     107.0     107.1    -0.1
``upd_ready``          28.1      28.1    +0.0     101.3     101.4    -0.1
``m_axis_tready``      32.1      32.1    +0.1     100.9     100.9    -0.1
``scan_en``              --        --                --        --
``scan_in``           -48.2     -48.2    +0.0     111.2     111.2    +0.0
``s_axis_tready``     282.4     282.3    +0.1     244.9     245.0    -0.2
``upd_data``          255.0     254.7    +0.3     213.1     213.2    -0.1
``upd_valid``         252.7     252.3    +0.3     216.2     216.2    -0.0
``m_axis_tdata``      282.5     282.2    +0.3     214.1     214.2    -0.1
``m_axis_tuser``      254.8     254.4    +0.3     219.7     219.7    -0.1
``m_axis_tlast``      254.4     254.1    +0.3     219.3     219.4    -0.1
``m_axis_tvalid``     258.6     258.3    +0.3     222.0     222.1    -0.1
``scan_out``          267.1     267.0    +0.2     201.3     201.4    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -2.9      -2.9    -0.0     156.6     156.6    +0.0
``s_axis_tuser``       74.0      74.0    -0.1     156.6     156.6    +0.0
``s_axis_tlast``      -54.0     -54.1    +0.1     145.4     145.4    -0.1
``s_axis_tvalid``      68.7      68.6    +0.0      68.3      68.3    +0.0
``rst_core_n``        -65.2     -65.2    +0.1     143.7     143.8    -0.1
``upd_ready``          94.6      94.6    -0.0     133.9     133.9    +0.0
``m_axis_tready``     110.8     110.8    +0.0     132.1     132.1    -0.0
``scan_en``              --        --                --        --
``scan_in``           -19.2     -19.2    -0.0     153.4     153.4    +0.0
``s_axis_tready``     519.3     519.4    -0.0     430.5     430.7    -0.2
``upd_data``          416.5     416.1    +0.3     335.8     336.0    -0.2
``upd_valid``         412.0     411.6    +0.4     344.6     344.8    -0.3
``m_axis_tdata``      481.1     480.8    +0.3     339.7     339.9    -0.3
``m_axis_tuser``      417.7     417.4    +0.3     350.7     350.9    -0.2
``m_axis_tlast``      416.8     416.5    +0.3     350.1     350.4    -0.2
``m_axis_tvalid``     424.9     424.6    +0.3     356.4     356.7    -0.2
``scan_out``          467.1     466.8    +0.3     334.8     334.9    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -28.0     -28.1    +0.0     127.0     127.1    -0.0
``s_axis_tuser``       29.5      29.5    -0.0     126.5     126.5    -0.0
``s_axis_tlast``      -56.7     -56.7    +0.0     116.5     116.5    +0.0
``s_axis_tvalid``      22.6      22.7    -0.1      63.9      64.0    -0.1
``rst_core_n``        -64.3     -64.4    +0.1     118.3     118.4    -0.1
``upd_ready``          50.4      50.4    -0.0     111.5     111.5    -0.0
``m_axis_tready``      59.0      59.0    +0.0     110.9     110.9    -0.0
``scan_en``              --        --                --        --
``scan_in``           -38.7     -38.7    +0.0     123.4     123.3    +0.0
``s_axis_tready``     367.2     367.0    +0.2     312.9     313.1    -0.1
``upd_data``          302.1     301.7    +0.4     248.7     248.9    -0.2
``upd_valid``         298.9     298.7    +0.2     253.7     253.9    -0.2
``m_axis_tdata``      343.0     342.6    +0.4     250.6     250.8    -0.2
``m_axis_tuser``      302.1     301.6    +0.4     258.0     258.1    -0.2
``m_axis_tlast``      301.4     301.2    +0.3     257.4     257.6    -0.1
``m_axis_tvalid``     307.7     307.3    +0.4     261.5     261.7    -0.2
``scan_out``          338.6     338.3    +0.4     249.0     249.2    -0.2
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``      -39.0     -39.0    +0.0     113.2     113.2    +0.0
``s_axis_tuser``        0.3       0.3    +0.0     113.4     113.4    -0.1
``s_axis_tlast``      -56.7     -56.8    +0.1     105.0     104.9    +0.0
``s_axis_tvalid``      -2.6      -2.7    +0.0      65.9      66.1    -0.1
``rst_core_n``        -61.3     -61.4    +0.1     107.0     107.1    -0.1
``upd_ready``          28.1      28.1    +0.0     101.3     101.4    -0.1
``m_axis_tready``      32.1      32.1    +0.1     100.9     100.9    -0.1
``scan_en``              --        --                --        --
``scan_in``           -48.2     -48.2    +0.0     111.2     111.2    +0.0
``s_axis_tready``     282.4     282.3    +0.1     244.9     245.0    -0.2
``upd_data``          238.5     238.2    +0.3     199.5     199.6    -0.1
``upd_valid``         236.1     235.8    +0.3     202.5     202.7    -0.2
``m_axis_tdata``      266.0     265.7    +0.3     200.5     200.6    -0.1
``m_axis_tuser``      238.3     237.9    +0.3     206.0     206.2    -0.2
``m_axis_tlast``      237.9     237.6    +0.3     205.7     205.8    -0.2
``m_axis_tvalid``     242.0     241.7    +0.3     208.3     208.5    -0.1
``scan_out``          267.1     267.0    +0.2     201.3     201.4    -0.1
=================  ========  ========  ======  ========  ========  ======

``scan_en`` has no arc in either view, since the func mode holds it at 0 and
the shift mode at 1.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. Each SRAM clock pin loads a clock buffer of its
own with its typical capacitance at every corner, and we have not separated
that from the clock delays in the tables.

At LANES 6 every group agrees within 0.4 ps and every port within 0.5 ps, in
both modes at every corner. In the shift mode the outputs that have 10 fF in
the func mode come out 13.5 to 34.1 ps earlier at their 5 fF, and the inputs
keep their func figures to the 0.1 ps of the tables for every group and
within 2.6 ps for a single port.

For LANES 8 the check prints the same six tables (``make handoff-check
LANES=8`` on the routed block of run tfe-lanes8, routed DEF with sha256
87846704). We give only the largest difference, model less flat, of each mode
and corner, in ps:

=====  ======  ===========  ============  ========
Mode   Corner  Input group  Output group  Any port
=====  ======  ===========  ============  ========
func   SS      -0.2         +0.4          +0.4
func   TT      +0.1         +0.5          +0.5
func   FF      -0.1         +0.4          +0.4
shift  SS      -0.2         -0.4          -0.5
shift  TT      +0.1         +0.5          +0.5
shift  FF      -0.1         +0.5          +0.5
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
VDD   8.88 mV, 1.41%   clock buffer at      8.16 mV, 1.30%   ``u_state`` SRAM
                       (70.2, 126.6)
VSS   8.57 mV, 1.36%   ``u_state`` SRAM     8.64 mV, 1.37%   clock buffer at
                                                             (31.2, 126.4)
====  ===============  ===================  ===============  ===================

The LANES 6 figures are from run tfe-lanes6 and the LANES 8 figures from run
tfe-lanes8, and the places are given in um. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.1 mW, so the drop was found with about 6.1 mW per SRAM and is pessimistic
against the specification's 3 mW.

The specification's 2% per rail is the block's own limit, and both builds
keep within it. In a hierarchy the drops of the levels add, so the SoC's
IR-drop limit is shared out between them. The block takes at most 1.41% of
the supply at LANES 6 and 1.37% at LANES 8, counted from its own M9 pins.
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
carry 91.87 mA per net at LANES 6 and 93.10 mA at LANES 8. No limit is
applied, because the kit publishes no electromigration rules. The cluster
should compare these figures with its own rules, and note that the current
along each M9 strap depends on how it is connected. Fed from one end, the
busiest strap would carry 11.53 mA (7.2 mA/um) at LANES 6 and 11.81 mA
(7.4 mA/um) at LANES 8.

=====  ============  ============  ===================
Layer  LANES 6       LANES 8       Where (both)
=====  ============  ============  ===================
M1     0.72 mA/um    0.86 mA/um    rail
M2     1.03 mA/um    1.21 mA/um    rail
M4     3.62 mA/um    3.62 mA/um    ``u_state`` VSS pin
M5     3.58 mA/um    3.59 mA/um    strap at a stack
M6     0.70 mA/um    0.70 mA/um    strap
M7     2.74 mA/um    2.75 mA/um    stack pad
M8     1.52 mA/um    1.52 mA/um    strap
M9     not resolved  not resolved  pin over the strap
V1     0.0037 mA     0.0032 mA     rail
V2     0.0107 mA     0.0121 mA     rail stack
V3     0.0160 mA     0.0181 mA     rail stack
V4     0.1124 mA     0.1122 mA     ``u_state`` VSS pin
V5     0.1311 mA     0.1315 mA     M5 to M8 stack
V6     0.1311 mA     0.1315 mA     M5 to M8 stack
V7     0.1311 mA     0.1315 mA     M5 to M8 stack
V8     0.0205 mA     0.0207 mA     M8 to M9 array
=====  ============  ============  ===================

The via figures are per cut. From M4 to M8 and from V4 to V8 the peaks lie
at the same places in both builds. The rails and their stacks peak at
different places.

==========  ======  ======  ======  ======
Lane count  LANES 6         LANES 8
----------  --------------  --------------
Strap (mA)  VDD     VSS     VDD     VSS
==========  ======  ======  ======  ======
1           8.622   7.538   8.769   7.659
2           8.674   8.015   9.050   8.349
3           11.295  11.091  11.810  11.629
4           9.360   9.951   9.570   10.161
5           11.530  11.348  11.628  11.477
6           9.520   10.056  9.513   10.063
7           8.610   8.214   8.682   8.279
8           6.000   6.577   5.883   6.504
9           5.391   5.358   5.317   5.264
10          7.756   7.577   7.744   7.553
11          5.116   6.149   5.132   6.160
Sum         91.874  91.874  93.098  93.098
==========  ======  ======  ======  ======

Straps are numbered from the west edge. VDD strap n spans x = 7.48 + 21.6 (n - 1)
to 9.08 + 21.6 (n - 1) um and VSS strap n lies 3.2 um west of it.

Lifetime falls steeply with current density (Black's equation, with an
exponent of 1 to 2, in *Electromigration: What It Is and Why It Kills
Chips*, section "How Does Black's Equation Relate to Electromigration?"), and
vias are where damage starts, because current crowds at the edges of a cut
(same document, question "Why do vias and narrow metal lines experience more
electromigration?"). The M5 to M8 via stacks, at about 0.131 mA a cut in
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
configuration adds to the SRAMs (31.94, 3.70 and 1.24 mW, or 36.88 mW, at
LANES 6, and 32.40, 3.95 and 1.30 mW, or 37.65 mW, at LANES 8). The budget
keeps what the cells leak and replaces the SRAMs' 0.90 mW with their 3 mW
each.

The figures are from runs tfe-lanes6 (routed DEF with sha256 d953f6b9) and
tfe-lanes8 (routed DEF with sha256 87846704), in mW.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  3.91              3.91            4.08              4.08
registers                   9.51              9.51            9.81              9.81
logic                       1.72              1.72            2.02              2.02
SRAMs (7)                  21.00             42.74           21.00             42.74
total                      36.14             57.88           36.91             58.65
of which leakage            0.34              1.24            0.40              1.30
================  ==============  ================  ==============  ================

GDS and SRAMs
-------------

The GDS holds the standard cells as instances of the kit's layouts and the
seven SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) as black boxes
drawn from their LEF. The cluster's merge must replace them with the real
memory layouts.

Scan
----

Every flop is a scan flop on one of 16 chains, stitched by location and
balanced to within 10% of each other. The scan flops have an inverted output
only, so every flop inverts the data it passes on. In both builds the chains
with an odd number of flops, and only those, give their data inverted at
``scan_out``. One load or unload takes as many shift cycles as the longest
chain holds flops. ``make scan-sim`` traces each chain of the routed netlist,
says which chains invert and shifts a pattern through all of them.

=============================  ===============  ==============================
Figure                         LANES 6          LANES 8
=============================  ===============  ==============================
flops                          12,069           12,488
flops in a chain               754 or 755       780 or 781
chains of the longer           3, 6, 9, 12, 15  1, 3, 5, 7, 9, 11, 13, 15
chains that invert             the same five    the same eight
shift cycles of one load       755 (7.55 us)    781 (7.81 us)
cycles of ``make scan-sim``    1,646            1,698
=============================  ===============  ==============================

The figures are from ``make scan-sim`` in runs tfe-lanes6 and tfe-lanes8.
Each chain has its own ``scan_in`` and ``scan_out`` pin on the south edge,
under the column of flops that it stitches. ``scan_en`` at 1 selects the
shift mode (10 ns clock) and opens every clock gate, and it must be held at
0 in functional operation.
