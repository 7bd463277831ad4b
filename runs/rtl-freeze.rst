RTL freeze
==========

The RTL is frozen at commit 7f5edc8. From here on a change to rtl/ needs a
reason from a report, a review or a failing test, and its commit says which.

The first full pass gave no reason to change the RTL. The whole sign-off on
the routed block of commit 2e8597b (run signoff-l6-2) passed every check, and
so did ``make signoff`` from a clean checkout of commit 128c391 (run
signoff-l6-3), with the project's own scan shift, reset, SLVT and clock
checks. The last RTL change before the freeze was commit 8458ee3, which
rewrote the state port's in-flight hits as a generate loop after synthesis
warned about a function of module signals in a continuous assignment.

=========================================  ===================================
Figure at the freeze                       Value (run signoff-l6-2)
=========================================  ===================================
LANES                                      6
Synthesized cells                          53,831
Placed cells (taps and fill aside)         59,552
Registers                                  12,069
Lines and branches covered                 99.3%, 96.1%
Mutants caught                             29 of 30, 16 of 20 in control
Testbench runs                             12, all passing, also on both netlists
=========================================  ===================================

The outline is fixed from the frozen netlist. Its 7,818.3 um2 of cells and the
macros' 9,983.0 um2 fill 53% of a 33,585 um2 core, which at 1.5:1 is 552 rows
of 0.27 um and 4,173 sites of 0.054 um:

=======  ==========  ==========  ===========
Outline  Width (um)  Height (um)  Area (um2)
=======  ==========  ==========  ===========
Core     225.342     149.040     33,585
Die      227.502     151.200     34,398
=======  ==========  ==========  ===========

``flow/floorplan.tcl`` now places this core instead of deriving it, and
rebuilt the same floorplan DEF byte for byte. The sign-off configuration
holds the core width and height to it with two goals.
