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

``make handoff`` writes every view into ``build/handoff/`` from the routed
database of ``make final``, and ``make handoff-check`` reads them back.

======================  ==============================================================
File                    Contents
======================  ==============================================================
``tfe.gds``             layout, equal to the routed block's GDS
``tfe.lef``             abstract: size, pins on their layers, every metal blocked
``tfe.v``               final netlist
``tfe.pg.v``            final netlist with the ``VDD`` and ``VSS`` connections
``tfe_ss.lib``          timing model at SS (0.63 V, 100 C)
``tfe_tt.lib``          timing model at TT
``tfe_ff.lib``          timing model at FF
``tfe_ss.spef``         parasitics to go with the SS model
``tfe_tt.spef``         parasitics to go with the TT model
``tfe_ff.spef``         parasitics to go with the FF model
``tfe_func.sdc``        func mode constraints as the block was signed off
``tfe_shift.sdc``       shift mode constraints as the block was signed off
======================  ==============================================================

Each timing model is written in a session of its own with only its corner's
libraries loaded. With several corners in one session, every model gets the
slowest clock to output, which would hide hold misses at the top. The models
are written from the func constraints with the ``set_driving_cell`` lines
taken out, since the model would otherwise count that driver into every arc
from an input. They hold the func mode only. The shift mode runs at 10 ns
with 5,651 ps of setup slack at SS (run signoff-l6-2), and its constraints
are in ``tfe_shift.sdc``.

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
abstract blocks every layer from M1 to M9 over the whole block, so the top
must not route across it.

Clock and reset
---------------

``clk_core`` must arrive at the pin at the southwest corner, where the
cluster spine ends. The block's own tree then adds the insertion delay below,
which the spine must allow for when it balances the 16 copies.

=========================  ==========  ==========  =======================================
Figure                     SS          FF          Source
=========================  ==========  ==========  =======================================
insertion delay, latest    246.0 ps    156.2 ps    ``make clock-check``, run signoff-l6-2
skew inside the block      21.4 ps     15.4 ps     ``make clock-check``, run signoff-l6-2
clock tree in the model    236.0 ps    158.2 ps    ``make handoff-check`` on that layout
=========================  ==========  ==========  =======================================

The port budgets are given in the TFE specification, section Timing budgets.
They count from the mean clock arrival at the block's registers, so the cluster
sees them shifted by the insertion delay. Every output comes straight from a
register next to its pin. ``upd_ready`` and ``m_axis_tready`` are the
exceptions on the input side, since they drive a load enable in the same
cycle and have 427 ps and 472 ps inside the block.

The clock to output of a few ports, as the models give it at zero load, is
listed below (``make handoff-check`` on the signed-off layout).

=================  ========  ========  ========
Port               SS        TT        FF
=================  ========  ========  ========
``m_axis_tvalid``  355.4 ps  257.6 ps  202.9 ps
``upd_valid``      370.9 ps  268.9 ps  211.4 ps
``s_axis_tready``  419.0 ps  302.8 ps  239.2 ps
``scan_out[0]``    327.6 ps  247.3 ps  203.8 ps
=================  ========  ========  ========

``rst_core_n`` is synchronous and active low. It must be held low for at
least 4 cycles of ``clk_core`` (TFE interface, section Reset), and it is
timed like any other input, with 360 ps outside the block.

Supply
------

``VDD`` and ``VSS`` each have 11 straps on M9, 1.6 um wide and running the
height of the block at a pitch of 21.6 um. The top connects its grid to them
by M9 or by vias from a layer above. The static IR drop inside the block is
1.59% of the supply with the SRAMs at 3 mW (run signoff-l6-2), against the
block's share of 2% per rail. The drop of the top's own grid adds to this.

GDS and SRAMs
-------------

The GDS holds the standard cells as instances of the kit's layouts and the
seven SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) as black boxes
drawn from their LEF. The cluster's merge must replace them with the real
memory layouts.

Scan
----

Every flop is a scan flop on one of 16 chains, stitched by location and
balanced to within 10% of each other. Each chain has its own ``scan_in`` and
``scan_out`` pin on the south edge, under the column of flops that it
stitches. ``scan_en`` at 1 selects the shift mode (10 ns clock) and opens
every clock gate, and it must be held at 0 in functional operation.
``make scan-sim`` shifts a pattern through every chain of the routed
netlist.
