Lane count trial
================

The first placements of the full RTL ran at LANES 6, 7 and 8, each from a clean
synthesis through global placement, repair at SS and legal placement, with
the flow and RTL of commit 9a9dd71 (``make place LANES=N THREADS=4``). The
placed cell count decides the lane count, and it is the count nearest 50,000
that we want.

Each lane costs about 850 placed cells, while the rest of the block holds
about 52,000, so even six lanes land above 50,000. LANES 6 is the count nearest
the plan. All three meet setup at SS in both modes, with ideal clocks and wires
estimated from the placement.

=====  ============  =============  =========  ==============  ===========  =============
LANES  Synthesized   Placed cells   Flops      Func WNS (ps)   SLVT share   Cell area um2
=====  ============  =============  =========  ==============  ===========  =============
6      53,838        57,028         12,069     +19.9           4.3%         8,850.8
7      54,769        57,829         12,286     +11.8           4.2%         9,000.0
8      55,648        58,728         12,488     +28.0           5.2%         9,171.1
=====  ============  =============  =========  ==============  ===========  =============

From ``build/flow/lanes6/place.rpt``::

    ss_func   setup WNS     19.9 ps  TNS        0.0 ps  hold WNS     20.5 ps  TNS        0.0 ps
    ss_shift  setup WNS   5666.0 ps  TNS        0.0 ps  hold WNS     20.5 ps  TNS        0.0 ps
    core 33585.0 um2, cells 8850.8 um2, macros 9983.0 um2, utilization 56.1%
    cells 57028 (taps and fill aside), flops 12069, LVT 9471, RVT 45080, SLVT 2477 (4.3%)

Synthesis alone estimates a miss of 38 to 63 ps (FLOW-040), on the lane
products and the derotator products. Repair at placement closes these with
resizing and rebuilt logic, and it raises the SLVT share from about 2% to
about 5%, far below the cap of 25%. The worst path at LANES 6 runs from
``u_derotator.sine[0]`` to ``u_derotator.product_qs[26]`` (813 ps of logic, 19.9 ps of slack).

The core comes out at 225.3 by 149.0 um for LANES 6, with the cells and macros
at 53.0% of it, and the macro band takes 197.6 um of that width. After scan
flops, port buffers, repair and taps the utilization is 56%. Global placement
ended at 10% overflow in each run.

Not yet checked: hold (there is no clock tree, so the 20 ps above are ideal), the
FF corner, routing and the sign-off timing with extracted wires.
