Eight-lane derivative
=====================

The derivative is the TFE at LANES 8, built for the same instance slot as
release 1.0 (LANES 6). Its RTL is release 1.0's with the lane count taken
from the define ``TFE_LANES`` (default 6). Its testbench is release 1.0's,
locked, with the same twelve runs on cases that the C model writes at
LANES 8 (``tests/cases/lanes8``). Its layout keeps the outline, macro band,
pin positions and supply pins. ``make signoff LANES=8`` built it from RTL to
GDS and ran the whole sign-off and the project's own checks (run tfe-lanes8,
commit 2ee7c55, routed DEF sha256 87846704, 40 minutes on 8 threads)::

    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed, the abstract comparison with LANES 6 among them::

    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

Release 1.0's layout was rebuilt at the same commit for the changes below
and signed off again (run tfe-lanes6, routed DEF sha256 d953f6b9, SIGNOFF
PASS, 28 checks, own checks pass). Both runs are recorded in
``runs/signoff.csv`` beside release 1.0's rows, which keep the name ``tfe``.

What changed for both lane counts
---------------------------------

The top's ``LANES`` parameter now defaults to the define ``TFE_LANES``,
because the sign-off's bench may not override parameters. Synthesis at
LANES 6 gives a netlist byte-equal to release 1.0's (``cmp`` of the two
``synth/tfe.v``).

The pin placer chose positions inside edge ranges from the netlist, so a new
netlist could move the pins. ``flow/pins.tcl``, written by
``scripts/pin_file.py`` from release 1.0's routed DEF, now places all 208
signal pins at both lane counts. The head's LANES 6 abstract equals release
1.0's shape for shape, and ``make abstract-check-fails`` shows the
comparison failing on a pin moved by one track and on a supply strap moved
by 0.1 um.

Release 1.0 read 57.9 ps of clock slew at TT against the sign-off's 60 ps.
``make clock-slews`` on its layout showed one leaf net behind it::

    TT: 12076 clock pins, worst 57.9 ps
      57.9 ps at u_ingress.beat_data[4]$_DFF_P_/CLK: net clknet_leaf_0_clk_trunk_2, driver clkbuf_leaf_0_clk_trunk_2 (BUFx16f_ASAP7_75t_SL), 52 loads, 2 of them SRAMs
      40-45 ps: 81 pins
      50-55 ps: 9 pins
      55-60 ps: 41 pins

The flow hung each SRAM clock pin on the nearest leaf once the tree was
built and upsized that leaf's buffer, and both capture SRAMs came onto the
leaf of 50 ingress flops. Each SRAM now gets a BUFx8 of its own on the parent
net of its nearest leaf, and the tree builder aims its leaves at 50 ps
instead of 60. A trial build at LANES 6 (exp6, ``--only
slack,clocks,electrical``) read 35.6 ps and became the head's layout
unchanged (the same routed DEF as run tfe-lanes6).

The first whole sign-off of the derivative stopped with power and ir in
ERROR: the power workload named the LANES 6 run (``test=workload``), while
the LANES 8 runs carry ``+case=lanes8/...``. The workload now stands in each
lane count's own configuration file.

Figures
-------

================================  ===================  ===================  ===================
Figure                            release 1.0          LANES 6, head        LANES 8
================================  ===================  ===================  ===================
run                               signoff-l6-6         tfe-lanes6           tfe-lanes8
synthesized cells                 53,588               53,588               56,651
of them lanes                     6,251                6,251                8,234
of them interpolators             4,984                4,984                5,003
of them discriminator             10,349               10,349               11,358
registers                         12,069               12,069               12,488
routed cells                      59,523               59,762               62,542
cell area, routed                 8,919.8 um2          8,922.9 um2          9,329.5 um2
clock tree cells                  271                  440                  466
utilization, floorplan            53.0%                53.0%                54.1% (open)
utilization, routed               56.7%                56.7%                57.9%
setup func SS / TT / FF           +43.2 / +196.9 /     +28.6 / +192.8 /     +31.3 / +159.6 /
                                  +247.2 ps            +243.1 ps            +221.4 ps
setup shift SS                    +5,627.3 ps          +5,623.4 ps          +5,586.5 ps
hold SS / TT / FF                 +25.3 / +16.0 /      +25.6 / +15.6 /      +24.5 / +15.9 /
                                  +4.0 ps              +7.9 ps              +8.0 ps
NCO loop, setup SS / hold FF      +75.9 / +44.3 ps     +71.7 / +41.6 ps     +94.6 / +44.6 ps
worst lane, setup SS / hold FF    +81.9 / +26.9 ps     +90.9 / +27.4 ps     +86.2 / +28.4 ps
broadcast and mux, setup / hold   not reported         +275.5 / +20.1 ps    +339.0 / +16.2 ps
insertion SS / TT / FF (latest)   233.7 / 184.4 /      248.5 / 195.1 /      233.9 / 184.3 /
                                  158.5 ps             168.6 ps             159.1 ps
skew SS / TT / FF                 15.7 / 15.7 /        15.6 / 14.7 /        16.0 / 16.3 /
                                  16.6 ps              16.6 ps              18.2 ps
clock slew at TT                  57.9 ps              35.6 ps              35.9 ps
SLVT                              4.8%                 5.1%                 5.9%
power (SRAMs at 3 mW each)        57.7 (36.0) mW       57.9 (36.1) mW       58.7 (36.9) mW
static IR drop                    1.36%                1.41%                1.37%
user / symbol cycles              519 / 33,540         519 / 33,540         519 / 33,582
coverage lines / branches         99.3 / 96.1%         99.3 / 96.1%         99.3 / 96.1%
mutants caught                    29/30, 16/20         29/30, 16/20         28/30, 15/20
================================  ===================  ===================  ===================

The loops and the hops of the sample broadcast and the replica mux come from
``make closure-paths`` on each layout, with every path over one cycle of
``clk_core`` and no exception. At LANES 8 the eight lanes' accumulate with
reload closes at +86.2 ps (lane 3) to +118.8 ps (lane 7) at SS, and the
worst hop of the broadcast and mux is the interpolators to every lane at
+339.0 ps. Hold at FF is now set by the write data into a replica SRAM
(``u_replica.write_data[22]`` into ``u_rep0``, +8.0 ps at LANES 8, +7.9 ps at
LANES 6), an estimate on the SRAMs' typical views, where release 1.0 had
``scan_in[7]`` into its chain's first flop at +4.0 ps.

The tree to the SRAM buffers and the lower slew target cost the head's
LANES 6 14.6 ps of setup at SS and 14.8 ps of insertion, and moved its worst
IR-drop point from ``u_state`` to a clock buffer (``clkbuf_4_2__f_clk_trunk_2``,
8.88 mV on ``VDD``). The derivative's worst setup path at SS runs inside an
interpolator (``g_interpolator[1]`` product to ``z_q[8]``).

What limits it
--------------

The frozen outline: the two extra lanes add 391 um2 of cells at the
floorplan (7,800.8 to 8,191.8 um2), which starts the core at 54.12% against
the specification's 53% (the layout check allows +/- 1). It stands as an open
item (``layout-check/lanes8/utilization`` in ``signoff/pending``). The core
cannot grow, because the SoC's instance slots are fixed. Placement, routing
and timing close in it regardless: no overflow after global routing, zero
router violations, and setup and hold met at every corner.

Not run or not judged: the DRC deck reads 74 of 368 windows; the SRAMs have
typical-only views, so their paths and power are estimates; seven mutants
survive at LANES 8 (``runs/mutants.rst``), and the locked testbench takes no
new run.
