TFE integration notes
=====================

The TFE is one flat hard block, 227.502 by 151.2 um, with one clock
(``clk_core``), one synchronous reset, one supply pair and 16 scan chains. Its
seven SRAMs stand in a band along the north edge and all signal pins are on
the west, east and south edges. The cluster places 16 copies of it on the
clock spine. These notes give what the cluster needs to place, route, time
and power the block. The ports and their protocols are specified in the TFE
interface document.

Views
-----

``make handoff`` writes every view into ``build/handoff/lanes6/`` from the
routed database of ``make final``, and ``make handoff-check`` reads them back.
The LANES 8 derivative has the same views in ``build/handoff/lanes8/``
(``make handoff LANES=8``).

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
arrival (``-reference_pin``), as described in `Clock and reset`_.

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

The figures below are from ``make clock-check`` and ``make handoff-check``
on the routed block of run signoff-l6-6. The earliest and the latest sink
bound what the spine sees, and the clock tree in the model is the arrival
that the timing model gives at its registers.

=========================  ==========  ==========  ==========
Figure                     SS          TT          FF
=========================  ==========  ==========  ==========
insertion delay, earliest  218.0 ps    168.8 ps    141.9 ps
insertion delay, latest    233.7 ps    184.4 ps    158.5 ps
skew inside the block      15.7 ps     15.7 ps     16.6 ps
clock tree in the model    221.6 ps    175.6 ps    151.1 ps
=========================  ==========  ==========  ==========

The port budgets are given in the TFE specification, section Timing budgets.
They count from the mean clock arrival at the block's registers, so the cluster
sees them shifted by the insertion delay. Every output comes straight from a
register next to its pin. ``upd_ready`` and ``m_axis_tready`` are the
exceptions on the input side, since they drive a load enable in the same
cycle and have 427 ps and 472 ps inside the block.

In the shift mode (10 ns) every input and output has 4,000 ps outside the
block and a minimum delay of 0, with the same uncertainty and derates as the
func mode. The worst shift path has 5,627 ps of setup slack at SS, and hold
in the shift mode equals the func mode's (run signoff-l6-6).

The clock to output of a few ports, as the models give it at zero load, is
listed below (``make handoff-check`` on the layout of run signoff-l6-6).

=================  ========  ========  ========
Port               SS        TT        FF
=================  ========  ========  ========
``m_axis_tvalid``  355.7 ps  258.5 ps  203.9 ps
``upd_valid``      353.1 ps  257.4 ps  203.8 ps
``s_axis_tready``  439.8 ps  313.1 ps  242.4 ps
``scan_out[0]``    406.2 ps  294.7 ps  232.5 ps
=================  ========  ========  ========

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

Both views read the constraints that the model was written from, which are
the mode's constraints without ``set_driving_cell``. The inputs therefore
switch with a zero transition in both views, the outputs carry the mode's
loads (in the func mode 5 fF on ``s_axis_tready`` and ``scan_out`` and 10 fF
on the others, in the shift mode 5 fF on every output), and both see the
same derates and clock uncertainty. The flat view reads the sequential cells
with the clock gates' clock to output made unconditional, as the sign-off
does. With the kit's own views OpenSTA passes no clock through a gate whose
test enable is held at 1, and in the shift mode 12 of the 16 chains then had
no timed path at either end. The constraints are read before the clock
is propagated, so every port delay counts from the edge at the ``clk_core``
pin rather than from the register that the sign-off takes as reference. We
compare the figures that the model itself holds:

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
within 0.5 ps on every port in both modes at every corner.
3 ps is six times that, and still small against the margins that the cluster
adds at the ports (27 ps of setup and 8 ps of hold uncertainty), so a model
within it cannot use up the cluster's margin.

The model's setup and hold already include the block's derates (0.95 early,
1.05 late). Its clock to output arcs do not, and the timer derates them as it
would a cell. The cluster must therefore time the TFE instance with the same
cell derates as the func constraints give, or the late clock to output comes
out 5% short (about 12 ps at FF). With the derates taken out of both views
at FF, the model's setup at ``s_axis_tvalid`` stayed at 3.5 ps while the flat
one fell to -7.6 ps, and the late clock to output of ``upd_valid`` fell from
248.1 to 236.3 ps in the model and to 235.9 ps flat.

The figures below are from ``make handoff-check`` at LANES 6 on the routed
block of run signoff-l6-6 (routed DEF with sha256 c0947d99), in ps.
For an input group the first three columns give the setup time and the last
three the hold time. For an output group they give the late and the early
clock to output. Diff is the model less the flat figure.

Func mode, SS (0.63 V, 100 C):

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       75.5      75.3    +0.2     118.5     118.5    +0.0
``s_axis_tuser``       62.8      62.6    +0.1     126.6     126.7    -0.1
``s_axis_tlast``      -50.1     -50.3    +0.2     139.3     139.6    -0.2
``s_axis_tvalid``      71.2      71.1    +0.1      69.9      70.0    -0.1
``rst_core_n``          1.2       1.0    +0.2      79.1      79.2    -0.1
``upd_ready``         103.0     102.8    +0.1     105.3     105.4    -0.1
``m_axis_tready``     121.4     121.3    +0.1     121.9     121.9    -0.1
``scan_en``              --        --                --        --
``scan_in``            14.0      13.8    +0.2     142.7     142.8    -0.1
``s_axis_tready``     516.1     516.1    +0.1     428.6     428.9    -0.2
``upd_data``          439.1     438.8    +0.3     350.9     351.2    -0.2
``upd_valid``         440.4     440.1    +0.2     362.0     362.2    -0.2
``m_axis_tdata``      497.4     497.1    +0.3     349.5     349.7    -0.2
``m_axis_tuser``      440.5     440.2    +0.3     362.9     363.1    -0.2
``m_axis_tlast``      435.9     435.6    +0.3     358.7     358.9    -0.2
``m_axis_tvalid``     443.7     443.4    +0.3     364.9     365.1    -0.2
``scan_out``          457.9     457.6    +0.3     320.5     320.8    -0.3
=================  ========  ========  ======  ========  ========  ======

Func mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       27.9      27.9    -0.0      99.6      99.6    +0.0
``s_axis_tuser``       26.0      26.0    -0.0     101.1     101.2    -0.1
``s_axis_tlast``      -48.7     -48.7    -0.0     109.1     109.2    -0.1
``s_axis_tvalid``      26.6      26.6    +0.0      60.9      60.9    +0.0
``rst_core_n``        -14.3     -14.3    -0.0      72.6      72.7    -0.0
``upd_ready``          57.3      57.3    -0.0      92.4      92.4    +0.0
``m_axis_tready``      68.0      68.0    +0.0     102.3     102.3    -0.0
``scan_en``              --        --                --        --
``scan_in``            -8.3      -8.3    -0.1     117.4     117.4    -0.0
``s_axis_tready``     365.8     365.5    +0.2     309.0     309.0    -0.1
``upd_data``          316.8     316.4    +0.4     258.4     258.5    -0.0
``upd_valid``         317.4     317.1    +0.3     265.0     265.0    +0.0
``m_axis_tdata``      353.7     353.3    +0.4     257.0     257.1    -0.0
``m_axis_tuser``      316.1     315.6    +0.4     265.3     265.3    +0.0
``m_axis_tlast``      313.1     312.8    +0.3     262.6     262.6    +0.0
``m_axis_tvalid``     318.9     318.5    +0.4     266.6     266.6    +0.0
``scan_out``          330.9     330.6    +0.3     236.9     237.0    -0.1
=================  ========  ========  ======  ========  ========  ======

Func mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -1.1      -1.1    -0.0      92.4      92.4    +0.0
``s_axis_tuser``        1.9       1.9    -0.0      89.9      90.0    -0.0
``s_axis_tlast``      -48.0     -48.0    -0.0      94.8      94.8    +0.0
``s_axis_tvalid``       3.5       3.4    +0.0      60.0      60.0    -0.0
``rst_core_n``        -23.4     -23.4    +0.1      70.9      70.9    +0.0
``upd_ready``          34.0      34.1    -0.0      87.0      87.0    +0.0
``m_axis_tready``      40.5      40.5    -0.0      93.3      93.3    +0.0
``scan_en``              --        --                --        --
``scan_in``           -23.7     -23.7    +0.0     107.7     107.7    +0.0
``s_axis_tready``     281.4     281.2    +0.2     241.5     241.6    -0.1
``upd_data``          248.1     247.7    +0.3     206.0     206.0    +0.0
``upd_valid``         248.1     247.7    +0.4     209.9     209.9    -0.0
``m_axis_tdata``      272.8     272.5    +0.3     204.5     204.5    -0.0
``m_axis_tuser``      246.5     246.1    +0.4     210.4     210.4    -0.0
``m_axis_tlast``      244.5     244.2    +0.4     208.5     208.5    -0.0
``m_axis_tvalid``     248.4     248.0    +0.3     211.0     211.0    -0.1
``scan_out``          260.5     260.3    +0.2     190.9     191.0    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, SS:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       75.5      75.3    +0.2     118.5     118.5    +0.0
``s_axis_tuser``       62.8      62.6    +0.1     126.6     126.7    -0.1
``s_axis_tlast``      -50.1     -50.3    +0.2     139.3     139.6    -0.2
``s_axis_tvalid``      71.2      71.1    +0.1      69.9      70.0    -0.1
``rst_core_n``          1.2       1.0    +0.2      79.1      79.2    -0.1
``upd_ready``         103.0     102.8    +0.1     105.3     105.4    -0.1
``m_axis_tready``     121.4     121.3    +0.1     121.9     121.9    -0.1
``scan_en``              --        --                --        --
``scan_in``            14.0      13.8    +0.2     142.7     142.8    -0.1
``s_axis_tready``     516.1     516.1    +0.1     428.6     428.9    -0.2
``upd_data``          405.1     404.8    +0.3     326.9     327.3    -0.4
``upd_valid``         406.4     406.1    +0.2     337.9     338.3    -0.4
``m_axis_tdata``      463.4     463.1    +0.3     325.5     325.8    -0.3
``m_axis_tuser``      406.6     406.3    +0.3     338.9     339.3    -0.4
``m_axis_tlast``      401.9     401.6    +0.3     334.7     335.1    -0.4
``m_axis_tvalid``     409.7     409.4    +0.2     340.9     341.2    -0.4
``scan_out``          457.9     457.6    +0.3     320.5     320.8    -0.3
=================  ========  ========  ======  ========  ========  ======

Shift mode, TT:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       27.9      27.9    -0.0      99.6      99.6    +0.0
``s_axis_tuser``       26.0      26.0    -0.0     101.1     101.2    -0.1
``s_axis_tlast``      -48.7     -48.6    -0.1     109.1     109.2    -0.1
``s_axis_tvalid``      26.6      26.6    +0.0      60.9      60.9    +0.0
``rst_core_n``        -14.3     -14.3    -0.0      72.6      72.7    -0.0
``upd_ready``          57.3      57.3    -0.0      92.4      92.4    +0.0
``m_axis_tready``      68.0      68.0    +0.0     102.3     102.3    -0.0
``scan_en``              --        --                --        --
``scan_in``            -8.3      -8.3    -0.1     117.4     117.4    -0.0
``s_axis_tready``     365.8     365.5    +0.2     309.0     309.0    -0.1
``upd_data``          293.8     293.4    +0.4     240.7     240.8    -0.2
``upd_valid``         294.4     294.2    +0.2     247.2     247.4    -0.2
``m_axis_tdata``      330.7     330.3    +0.4     239.3     239.5    -0.2
``m_axis_tuser``      293.1     292.7    +0.4     247.6     247.7    -0.1
``m_axis_tlast``      290.1     289.8    +0.3     244.9     245.0    -0.1
``m_axis_tvalid``     296.0     295.5    +0.4     248.8     249.0    -0.1
``scan_out``          330.9     330.6    +0.3     236.9     237.0    -0.1
=================  ========  ========  ======  ========  ========  ======

Shift mode, FF:

=================  ========  ========  ======  ========  ========  ======
Port group         Model     Flat      Diff    Model     Flat      Diff
=================  ========  ========  ======  ========  ========  ======
``s_axis_tdata``       -1.1      -1.1    -0.0      92.4      92.4    +0.0
``s_axis_tuser``        1.9       1.9    -0.0      89.9      90.0    -0.0
``s_axis_tlast``      -48.0     -48.0    -0.0      94.8      94.8    +0.0
``s_axis_tvalid``       3.5       3.4    +0.0      60.0      60.0    -0.0
``rst_core_n``        -23.4     -23.4    +0.1      70.9      70.9    +0.0
``upd_ready``          34.0      34.1    -0.0      87.0      87.0    +0.0
``m_axis_tready``      40.5      40.5    -0.0      93.3      93.3    +0.0
``scan_en``              --        --                --        --
``scan_in``           -23.7     -23.7    +0.0     107.7     107.7    +0.0
``s_axis_tready``     281.4     281.2    +0.2     241.5     241.6    -0.1
``upd_data``          231.5     231.1    +0.3     192.4     192.5    -0.1
``upd_valid``         231.5     231.1    +0.4     196.3     196.4    -0.1
``m_axis_tdata``      256.3     255.9    +0.3     190.9     191.0    -0.1
``m_axis_tuser``      230.0     229.6    +0.4     196.8     196.9    -0.1
``m_axis_tlast``      228.0     227.6    +0.4     194.9     195.0    -0.1
``m_axis_tvalid``     231.8     231.5    +0.3     197.3     197.4    -0.1
``scan_out``          260.5     260.3    +0.2     190.9     191.0    -0.1
=================  ========  ========  ======  ========  ========  ======

``scan_en`` has no arc in either view, since the func mode holds it at 0 and
the shift mode at 1.
No path of any port group enters or leaves an SRAM, so no figure here rests
on the typical SRAM views. The SRAM clock pins do load a few leaves of the
clock tree with their typical capacitance at every corner, and we have not
separated that from the clock delays in the table.

Every group agrees within 0.4 ps and every port within 0.5 ps, in both
modes at every corner. In the shift mode the outputs that have 10 fF in the
func mode come out 13.5 to 34.1 ps earlier at their 5 fF, and the inputs
keep their func figures within 0.1 ps for a group and 2.6 ps for a single
port. Both ready inputs fan out to the load enables of a whole port
register, and their first models came out up to 11.7 ps pessimistic
(``upd_ready`` hold at SS), because the router's timer, which writes the
model, timed the inputs of a gate that carry one signal as switching
together, where OpenSTA times them one by one. The models are now written
with the inputs timed one by one, and these two groups agree within 0.1 ps.

Supply
------

``VDD`` and ``VSS`` each have 11 straps on M9, 1.6 um wide and running the
height of the block at a pitch of 21.6 um. The top connects its grid to them
by M9 or by vias from a layer above. The static IR drop inside the block is
1.36% of the supply (8.5 mV on ``VSS``, 8.2 mV on ``VDD``, both at the
``u_state`` SRAM, run signoff-l6-6), against the block's share of 2% per rail.
The drop of the top's own grid adds to this. The sign-off adds the 3 mW that
the specification takes for each SRAM to the SRAM's own Liberty power of about
3.1 mW, so the drop was found with about 6.1 mW per SRAM and is pessimistic
against the specification's 3 mW.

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
check on the same routed block (routed DEF with sha256 c0947d99).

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

The current in the block's own grid comes from the sign-off's static IR-drop
run at the SS corner with the workload's activity (run signoff-l6-6, routed
DEF sha256 c0947d99, ``make supply-current``), with the top taken to hold
every M9 strap at the supply over its whole length. No limit is applied, because the kit publishes
no electromigration rules. The cluster should compare these figures with its own
rules, and note that the current along each M9 strap depends on how it is
connected. Fed from one end, the busiest strap would carry 11.51 mA, or
7.2 mA/um.

=====  =================  ===================
Layer  Peak current       Where
=====  =================  ===================
M1     1.69 mA/um         rail
M2     2.35 mA/um         rail
M4     3.61 mA/um         ``u_state`` VSS pin
M5     3.57 mA/um         strap at a stack
M6     0.70 mA/um         strap
M7     2.73 mA/um         stack pad
M8     1.52 mA/um         strap
M9     not resolved       pin over the strap
V1     0.0053 mA/cut      rail
V2     0.021 mA/cut       rail stack
V3     0.032 mA/cut       rail stack
V4     0.112 mA/cut       ``u_state`` VSS pin
V5     0.131 mA/cut       M5 to M8 stack
V6     0.131 mA/cut       M5 to M8 stack
V7     0.131 mA/cut       M5 to M8 stack
V8     0.021 mA/cut       M8 to M9 array
=====  =================  ===================

=====  ========  ========
Strap  VDD (mA)  VSS (mA)
=====  ========  ========
1      8.598     7.516
2      8.652     7.996
3      11.275    11.068
4      9.347     9.939
5      11.514    11.330
6      9.525     10.058
7      8.605     8.206
8      5.963     6.547
9      5.343     5.307
10     7.694     7.516
11     5.076     6.107
Sum    91.592    91.590
=====  ========  ========

Straps are numbered from the west edge. VDD strap n spans x = 7.48 + 21.6 (n - 1)
to 9.08 + 21.6 (n - 1) um and VSS strap n lies 3.2 um west of it.

Lifetime falls steeply with current density (Black's equation, with an
exponent of 1 to 2, in *Electromigration: What It Is and Why It Kills
Chips*, section "How Does Black's Equation Relate to Electromigration?"), and
vias are where damage starts, because current crowds at the edges of a cut
(same document, question "Why do vias and narrow metal lines experience more
electromigration?"). The M5 to M8 via stacks, at 0.131 mA a cut, and the
``u_state`` pin vias are therefore the places to check first. The kit gives
no metal thickness, so no current per cross-section is given. The run record
``runs/supply-current.rst`` has the worst places by layer and how the shapes
were matched.

Power
-----

The sign-off's power check runs the workload test (``test=workload``) on the
routed block in the func mode at SS, with the activity of that run, and
``make power-groups`` divides its total by group. The SRAMs have no power
model beyond their Liberty views, so the sign-off counts each SRAM at its
Liberty power (3.10 to 3.11 mW) plus the 3 mW that its configuration adds,
6.11 mW on average. For the cluster's budget each SRAM counts at the
specification's 3 mW instead, and the other groups at the sign-off's
figures.

Leakage is not a group of its own. Each group's figure holds the leakage of
its cells, and the SRAM group that of the SRAMs' Liberty views, so leakage is
already in the total and must not be added to it. The sign-off's internal,
switching and leakage power (31.80, 3.66 and 1.24 mW) add up to 36.70 mW,
which is the total less the 21 mW that the configuration adds to the SRAMs.
The budget keeps the 0.34 mW that the cells leak and replaces the SRAMs'
0.90 mW with their 3 mW each.

The LANES 6 figures are from run signoff-l6-6 (routed DEF with sha256
c0947d99), in mW. The LANES 8 column will be filled from the sign-off run of
the LANES 8 layout (``make power-groups LANES=8``), which has not been built
yet.

================  ==============  ================  ==============  ================
Group             LANES 6 budget  LANES 6 sign-off  LANES 8 budget  LANES 8 sign-off
================  ==============  ================  ==============  ================
clock tree                  3.74              3.74  not run         not run
registers                   9.48              9.48  not run         not run
logic                       1.74              1.74  not run         not run
SRAMs (7)                  21.00             42.74  not run         not run
total                      35.96             57.70  not run         not run
of which leakage            0.34              1.24  not run         not run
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
balanced to within 10% of each other. The 12,069 flops give chains of 754
flops, and chains 3, 6, 9, 12 and 15 hold 755, so one load or unload takes
755 shift cycles (7.55 us at 10 ns). The scan flops have an inverted output
only, so every flop inverts the data it passes on, and the five chains of 755
flops give their data inverted at ``scan_out`` while the others do not
(``make scan-sim`` traces each chain and says which). Each chain has its own ``scan_in`` and
``scan_out`` pin on the south edge, under the column of flops that it
stitches. ``scan_en`` at 1 selects the shift mode (10 ns clock) and opens
every clock gate, and it must be held at 0 in functional operation.
``make scan-sim`` shifts a pattern through every chain of the routed
netlist.
