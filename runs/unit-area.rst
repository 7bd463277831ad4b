Cells and area by unit
======================

The Requirements ask for about 50,000 placed cells, and the Sundance-TFE
architecture sized the block for that, but it came out at 56,630 placed and
59,523 routed at LANES 6. To see where they went we gave
every cell of the synthesized netlist and of the layout a unit of the RTL and
counted cells, cell area and flops per unit with ``make unit-area``
(``scripts/unit_area.py``, rules in ``mk/reports.mk``). It read the LANES 6
layout in ``build/flow/lanes6`` as rebuilt for the egress reset change (RTL
of commit 6638824, routed DEF with sha256 c0947d99). The figures of the older
layout below come from the same target on copies of the signed-off layout of
signoff-l6-2 (``make unit-area AREA=build/area/signoff-l6-2`` with each
``AREA_*`` input set to its copy), checked against the counts of that run's
stage reports. Areas are the LEF sizes of the kit's cells and SRAM abstracts.

How a cell gets its unit
------------------------

Flops, clock gates and SRAM macros keep their RTL instance names, so they go
by the first level of the name:

=======================  ====================================================
Unit                     Instances
=======================  ====================================================
ingress                  ``u_ingress``
capture                  ``u_capture`` (macros ``u_cap0``, ``u_cap1``)
sample reader            ``u_sample_reader``
scheduler                ``u_scheduler``
replica                  ``u_replica`` (macros ``u_rep0`` to ``u_rep3``)
derotator                ``u_derotator``
lanes and interpolators  ``g_lane[0..5]``, ``g_interpolator[0..3]``
discriminator            ``u_discriminator``
loop filter              ``u_loop_filter``
state                    ``u_state_port`` (macro ``u_state``)
egress                   ``u_egress``
clock gates              ``u_stream_clock_gate``, ``u_post_clock_gate``
reset registers          ``rst``, ``rst_port_n`` in the top level
=======================  ====================================================

Synthesis names its gates by number only (``_012345_``), and the netlists that
it leaves between its steps are flat too, so its hierarchy cannot be had
without changing the flow. A synthesis gate therefore goes to the unit with
the most registers and SRAM macros in its fan-out cone. The walk runs through
every combinational cell, buffers included, and stops at any input of a flop,
clock gate or macro other than its clock. A tie between units goes to the
first by name. A gate with no register in its fan-out takes the unit of its
fan-in cone instead, and one with no register on either side that drives an
output counts as a port buffer (the 16 drivers that hold ``scan_out`` low
before the chains are stitched).

The cells that the layout flow adds are counted apart, by the names that its
steps give them or by their connections:

===================  ==============================  ===============================================
Class                Found by                        Added by
===================  ==============================  ===============================================
clock tree           ``clkbuf_*``, ``clk_trunk_*``   the clock tree stage (``flow/cts.tcl``)
scan-enable tree     buffers reached from            design repair in global placement, once every
                     ``scan_en``, whatever the name  flop has become a scan flop, and 4 at routing
port buffers         ``inputN``, ``outputN``         port buffering at placement
tie cells            ``TIEHI``, ``TIELO`` masters    placement, which gives each tied pin its own
repair buffers       ``rebufferN``                   design repair in global placement, then
                                                     setup repair
rebuilt gates        ``remapN``                      setup repair, which rebuilds cones of logic
slew repair buffers  ``load_slewN``                  design repair at placement
hold buffers         ``holdN``                       hold repair at the clock tree and after routing
===================  ==============================  ===============================================

A placed cell is any component of the DEF except the seven SRAMs and the
``TAPCELL``, ``FILLER`` and ``DECAP`` masters, which is how ``flow/report.tcl``
counts for the stage reports. The target checks its totals against
``place.rpt``, ``cts.rpt`` and ``eco.rpt`` (the final stage only saves the
ECO database), and on the older layout the same count gives the recorded
57,028 placed and 59,552 routed. The synthesized netlist holds 53,588 cells
and the seven macros, 53,595 instances in all as the synthesis report counts
them. The script fails on a master that the LEF files do not hold, on a
netlist or DEF cut short, on a cell that no rule places and on a total that
differs from the stage report. ``make unit-area-fails`` shows each of these
on a broken copy::

    unit_area fails unknown_master as it should: unit_area FAIL: build/area/broken/unknown_master.v: unknown masters: INVx1_ASAP7_75t_Q
    unit_area fails cut_short_netlist as it should: unit_area FAIL: build/area/broken/cut_short.v: no endmodule, the file is cut short
    unit_area fails cut_short as it should: unit_area FAIL: build/area/broken/cut_short.def: NETS declares 60208 but holds 32027, the file is cut short
    unit_area fails unnamed as it should: unit_area FAIL: build/area/broken/unnamed.def: unassigned cell split1 (INVxp33_ASAP7_75t_R): no class for its name
    unit_area fails miscount as it should: unit_area FAIL: build/flow/lanes6/place.def: 56630 cells counted, 56631 expected

Results
-------

Synthesized netlist (``build/flow/lanes6/synth/tfe.v``):

=======================  ======  ========  ======  ==============
Unit                      Cells  Area um2   Flops  Share of cells
=======================  ======  ========  ======  ==============
ingress                   1,572     237.0     506            2.9%
capture                   2,348     370.6     811            4.4%
sample reader             1,054     173.4     334            2.0%
scheduler                 2,825     393.7     680            5.3%
replica                   2,390     373.7     753            4.5%
derotator                 4,561     611.5     667            8.5%
lanes and interpolators  11,235   1,655.5   2,263           21.0%
discriminator            10,349   1,367.1   1,445           19.3%
loop filter               5,863     899.0   1,650           10.9%
state                     4,800     731.4   1,211            9.0%
egress                    6,570     985.7   1,747           12.3%
clock gates                   2       0.5       0            0.0%
reset registers               2       0.6       2            0.0%
port buffers                 16       1.2       0            0.0%
tie cells                     1       0.0       0            0.0%
-----------------------  ------  --------  ------  --------------
total                    53,588   7,800.8  12,069          100.0%
=======================  ======  ========  ======  ==============

Placed layout (``build/flow/lanes6/place.def``):

=======================  ======  ========  ======  ==============
Unit                      Cells  Area um2   Flops  Share of cells
=======================  ======  ========  ======  ==============
ingress                   1,531     270.2     506            2.7%
capture                   2,321     423.7     811            4.1%
sample reader             1,054     187.7     334            1.9%
scheduler                 2,696     427.3     680            4.8%
replica                   2,370     425.6     753            4.2%
derotator                 4,482     635.6     667            7.9%
lanes and interpolators  11,108   1,763.5   2,263           19.6%
discriminator            10,175   1,423.4   1,445           18.0%
loop filter               5,765     982.6   1,650           10.2%
state                     4,677     779.8   1,211            8.3%
egress                    6,467   1,080.6   1,747           11.4%
clock gates                   2       0.5       0            0.0%
reset registers               2       0.8       2            0.0%
scan-enable tree            733      53.1       0            1.3%
port buffers                207      12.1       0            0.4%
tie cells                   214       9.4       0            0.4%
repair buffers            2,049     154.7       0            3.6%
rebuilt gates               771      66.9       0            1.4%
slew repair buffers           6       0.4       0            0.0%
-----------------------  ------  --------  ------  --------------
total                    56,630   8,697.7  12,069          100.0%
=======================  ======  ========  ======  ==============

Routed layout (``build/flow/lanes6/final.def``):

=======================  ======  ========  ======  ==============
Unit                      Cells  Area um2   Flops  Share of cells
=======================  ======  ========  ======  ==============
ingress                   1,529     270.0     506            2.6%
capture                   2,321     423.7     811            3.9%
sample reader             1,054     187.7     334            1.8%
scheduler                 2,692     425.9     680            4.5%
replica                   2,370     425.6     753            4.0%
derotator                 4,361     626.4     667            7.3%
lanes and interpolators  10,896   1,743.1   2,263           18.3%
discriminator            10,144   1,420.9   1,445           17.0%
loop filter               5,764     982.4   1,650            9.7%
state                     4,677     779.8   1,211            7.9%
egress                    6,463   1,080.2   1,747           10.9%
clock gates                   2       1.4       0            0.0%
reset registers               2       0.8       2            0.0%
clock tree                  271      61.6       0            0.5%
scan-enable tree            737      53.7       0            1.2%
port buffers                207      12.1       0            0.3%
tie cells                   214       9.4       0            0.4%
repair buffers            2,046     154.5       0            3.4%
rebuilt gates             1,239     105.3       0            2.1%
slew repair buffers           6       0.4       0            0.0%
hold buffers              2,528     155.0       0            4.2%
-----------------------  ------  --------  ------  --------------
total                    59,523   8,919.8  12,069          100.0%
=======================  ======  ========  ======  ==============

The routed layout also holds 4,374 taps and row ends (127.5 um2) and 453,566
fill cells (12,954.2 um2), which are not counted. The SRAMs are listed apart
at the size of their LEF outlines:

============================  ===============  ========  ========
SRAM macro                    Master           Unit      Area um2
============================  ===============  ========  ========
``u_capture.u_cap0.u_macro``  fakeram_256x128  capture    1,404.5
``u_capture.u_cap1.u_macro``  fakeram_256x128  capture    1,404.5
``u_replica.u_rep0.u_macro``  fakeram_256x128  replica    1,404.5
``u_replica.u_rep1.u_macro``  fakeram_256x128  replica    1,404.5
``u_replica.u_rep2.u_macro``  fakeram_256x128  replica    1,404.5
``u_replica.u_rep3.u_macro``  fakeram_256x128  replica    1,404.5
``u_state_port.u_state``      fakeram7_64x256  state      1,556.1
total                                                     9,983.0
============================  ===============  ========  ========

Within the lanes and interpolators, the six lanes hold 6,251 cells in the
synthesized netlist (about 1,040 each, 855 flops) and 6,014 routed, and the
four interpolators 4,984 and 4,882 (1,408 flops). The lane count trial found a
step of about 850 placed cells for each lane added, fewer than the 1,031
placed cells that the cone rule gives each lane here. The trial measures the
change of the whole block, while the rule counts every gate whose fan-out
leads mostly into a lane, so the two need not agree.

From stage to stage
-------------------

The units' own cells shrink a little through the flow, because repair takes
out some synthesis buffers and rebuilds gates under its own names, while the
other classes grow. The netlist of the egress change has 243 cells fewer than
the older one and the placed block 398 fewer, but it takes more hold buffers
(2,528 against 2,229), so the routed blocks differ by 29 cells.

=====================  ========  ==========  ==========  ========  ===================
Stage                  Cells     Units' own  Classes     Area um2  Cells, signoff-l6-2
=====================  ========  ==========  ==========  ========  ===================
synthesized netlist    53,588    53,571      17          7,800.8   53,831
global placement       56,224    53,418      2,806       8,681.2   56,500
placement              56,630    52,650      3,980       8,697.7   57,028
clock tree             58,137    52,650      5,487       8,839.5   58,284
routed                 59,523    52,275      7,248       8,919.8   59,552
=====================  ========  ==========  ==========  ========  ===================

Global placement already holds the 733 buffers of the scan-enable tree and
2,072 repair buffers, so most buffers come from its design repair and not
from setup repair. The hold buffers come in two steps, 1,236 with the clock
tree and 2,528 after routing (973 and 2,229 in the older layout). The swap to
scan flops adds no cell but 886 um2 of flop area (3,520.6 to 4,406.5 um2),
which is as much as the whole cell area gains from synthesis to global
placement.

The script also gives, for each class of flow cells, the units of their cones.
In the routed layout the hold buffers sit mostly on paths into the replica
(530), the loop filter (441) and the capture unit (439). The rebuilt gates sit
mostly in the lanes and interpolators (470). Each of the 214 tie cells holds
the data input of one product flop of the interpolators at zero.

Cells that are not attributed cleanly
-------------------------------------

A cone can reach several units. In the routed layout, 4,225 synthesis gates
go by their fan-out to one unit while their fan-in leads in another, which is
what logic at a unit's inputs looks like. A further 766 gates see two units
level at the top of their fan-out cone, each with one or two registers, and
go to the first by name (the loop filter rather than the state, the ingress
rather than the replica, the discriminator rather than the lanes). Four gates
have no register in their fan-out and go by their fan-in. The flow's classes
are not split by unit in the table.

Not checked
-----------

The cone rule was not compared with a hierarchical synthesis, which would
need a change to the flow. The routed netlist (``final.v``) read through the
netlist reader gives the same table as ``final.def``, which checks the two
readers against each other but not the rule. The SRAM areas are the outlines of their LEF
abstracts (the Liberty views give 1,375.9 um2 for a fakeram_256x128). The
layout of the egress change had not been through sign-off when these tables
were made.

For the specification
---------------------

Cells by unit
~~~~~~~~~~~~~

The routed block at LANES 6 holds 59,523 cells of 8,920 um2 besides the
seven SRAMs (9,983 um2), taps and fill. We count as a placed cell every cell
of the layout except the SRAMs, taps and fill, as the flow's stage reports
do. Each flop, clock gate and SRAM belongs to the unit in its instance name,
and each gate from synthesis to the unit with the most registers in its
fan-out cone. The cells that the layout flow adds are counted apart. The
figures come from ``make unit-area`` on the LANES 6 layout built from the RTL
of commit 6638824.

=======================  ===========  ======  ======  ========  ======  ======
Unit                     Synthesized  Placed  Routed  Routed    Flops   Share
                         cells        cells   cells   um2               routed
=======================  ===========  ======  ======  ========  ======  ======
ingress                  1,572        1,531   1,529   270.0     506     2.6%
capture                  2,348        2,321   2,321   423.7     811     3.9%
sample reader            1,054        1,054   1,054   187.7     334     1.8%
scheduler                2,825        2,696   2,692   425.9     680     4.5%
replica                  2,390        2,370   2,370   425.6     753     4.0%
derotator                4,561        4,482   4,361   626.4     667     7.3%
lanes and interpolators  11,235       11,108  10,896  1,743.1   2,263   18.3%
discriminator            10,349       10,175  10,144  1,420.9   1,445   17.0%
loop filter              5,863        5,765   5,764   982.4     1,650   9.7%
state                    4,800        4,677   4,677   779.8     1,211   7.9%
egress                   6,570        6,467   6,463   1,080.2   1,747   10.9%
clock gates and reset    4            4       4       2.2       2       0.0%
clock tree                                    271     61.6              0.5%
scan-enable tree                      733     737     53.7              1.2%
port buffers             16           207     207     12.1              0.3%
tie cells                1            214     214     9.4               0.4%
repair buffers                        2,055   2,052   154.9             3.4%
rebuilt gates                         771     1,239   105.3             2.1%
hold buffers                                  2,528   155.0             4.2%
-----------------------  -----------  ------  ------  --------  ------  ------
total                    53,588       56,630  59,523  8,919.8   12,069  100.0%
=======================  ===========  ======  ======  ========  ======  ======

The Requirements ask for about 50,000 placed cells, and the block exceeds
that before any layout step. The synthesized netlist holds 53,588 cells, of
which the six lanes take 6,251 (about 1,040 each) and the four interpolators
4,984. The discriminator, at
10,349, is nearly as large as the lanes and interpolators together, and the
egress, loop filter, state and derotator hold 4,561 to 6,570 each. The
12,069 flops are 23% of the synthesized cells but 45% of their area, and about
half once they are scan flops.

After placement the units hold 921 cells fewer than in synthesis, because
repair takes out buffers and rebuilds gates, and the layout flow has added
3,980, for 56,630 in all. They are the scan-enable tree (733 buffers, built
once every flop is a scan flop), 2,055 other repair buffers, 771 gates rebuilt
by setup repair, 214 tie cells and 207 port buffers. The clock tree (271
buffers), hold repair (2,528 buffers) and 4 more buffers on the scan enable
bring the routed block to 59,523. In all, 52,275 routed cells (88%) are the
units' own and 7,248 (12%) were added by the layout flow, of which hold and
repair buffers make up 4,580.
