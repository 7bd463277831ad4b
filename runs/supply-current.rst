Current density in the supply grid
==================================

The supply comes into the block on 11 M9 straps per net, 1.6 um wide and
21.6 um apart, which are also the block's pins. It goes down through arrays of
9 by 14 V8 cuts into the 1 um M8 straps, then down the stacks from M8 to M5,
which land on M7 and M6 pads midway between the M6 straps, into the mesh of
120 nm M5 and 288 nm M6 straps on a 4.32 um pitch. From M5 it reaches the
18 nm follow-pin rails on M2 and M1 through stacks of V4, V3 and V2, and the
SRAMs' M4 supply pins through pairs of V4 cuts. The M1 and M2 rails are joined
by a V1 cut every 36 nm along their whole length.

We took the current of every branch of this grid from the sign-off's static
IR-drop run (check group ir, SS corner, the activity of the workload test) and
divided it by the width of metal or the number of cuts that carries it.
``make supply-current`` runs ``scripts/supply_current.py`` on the run's folder
and on the routed DEF that the run read, which by default are the last
sign-off's ``ir`` folder and its export of the layout beside it. We ran it on
three sign-offs, each from a copy of its folders::

    make supply-current IR_DIR=build/supply/ir-signoff-l6-4 \
        SUPPLY_DEF=build/supply/layout-signoff-l6-4/final.def
    make supply-current IR_DIR=build/supply/ir-signoff-rebuild \
        SUPPLY_DEF=build/supply/layout-signoff-rebuild/final.def
    make supply-current IR_DIR=build/supply/ir-signoff-rebuild-2 \
        SUPPLY_DEF=build/supply/layout-signoff-rebuild-2/final.def

The first reads sign-off run signoff-l6-4 and its layout (commit 74d8c3d). The
second reads sign-off run signoff-l6-5, of the block rebuilt with the egress
change of commit 6638824, which passed its ir group and failed its electrical group on
the slew of 11 scan enable pins. The third reads sign-off run signoff-l6-6, of the
same block rerouted with the scan enable repair of commit 1c15bb5 (routed DEF sha256
c0947d99), which passed every group. The third is the run given below
wherever one run is named. The second gave the same figures to three digits.

Matching the currents to the layout
-----------------------------------

The solver writes one line per resistor of its network, with the layer and
position of both nodes and the current. It merges the shapes of a net on each
layer, slices them into rectangles, and puts nodes where rectangles and vias
meet, merging nodes that lie closer than about ten routing pitches of their
layer. A line with both nodes on one layer is a piece of metal. Its width is
the narrowest width, measured across the piece, of the net's merged shapes on
that layer along the piece. The shapes are the special wires and fill of the
DEF, the metal of its vias and the SRAMs' supply pins from their LEF. On the
wide M8 and M9 straps the solver also puts nodes side by side across the
strap. Such a piece would get the strap's length as its width, so the report
lists these apart with their current over their length.

A line between two layers is a via. It goes to the nearest via array of its
cut layer within the solver's node spacing, and the current per cut is the
current of a window of that array over the cuts in the window. A window is at
least twice the node spacing long, so the V1 arrays along the rails fall into
windows of 25 or 26 cuts and every other array is a single window. Cuts are
counted as the kit's cut classes count them (a 24 by 288 nm V5 bar is 8 cuts),
and the cut area comes from the DEF's via definitions.

The script stops when a file is missing, when a line has the wrong number of
fields or an unreadable number, when the number of lines differs from the
resistor count in the log, and when any line matches no shape. All 762,182
lines of ``VDD.current.csv`` and 763,398 of ``VSS.current.csv`` were matched
(762,820 and 763,242 in signoff-l6-4), with these widths.

=====  ==========  ====================================
Layer  Width (um)  Segments, both nets
=====  ==========  ====================================
M1     0.018       383,518
M2     0.018       377,887
M4     0.096       6,171
M5     0.120       25,560
M6     0.288       3,588
M7     0.032       728
M8     1.000       1,421, and 1,071 across the strap
M9     1.600       4,378, and 616 across the strap
=====  ==========  ====================================

M3 carries the supply only as landing pads inside the V2 to V4 stacks, and the
solver gives it no segment. The M4 segments are the SRAMs' supply pins.

The current through a pin is the sum over the lines that lead from a node on
the pin's shape to a node off every pin shape. For each net the pin currents
must add up to the run's power over the supply voltage within 1%::

    net    power (log)  supply       P/V   pin sum    diff   power list  result
    VDD       57.70 mW 0.630 V  91.59 mA  91.59 mA  +0.01%    57.703 mW  pass
    VSS       57.70 mW 0.630 V  91.59 mA  91.59 mA  +0.00%    57.703 mW  pass

In signoff-l6-4 the pins gave 91.64 mA, 0.06% over the log's three-digit
power, and equal to the run's own power list of 57.735 mW. The largest branch
currents, 1.038 mA on VDD and 1.519 mA on VSS, match the log's maximum
currents of 1.04e-03 and 1.52e-03 A in every run.

Peak current density
--------------------

=====  ==========  ============  =========  ========================  ===
Layer  Peak mA/um  Current (mA)  Width um   Place (x, y um)           Net
=====  ==========  ============  =========  ========================  ===
M1     1.690       0.0304        0.018      (23.409, 66.420)          VSS
M2     2.349       0.0423        0.018      (23.409, 66.420)          VSS
M4     3.615       0.347         0.096      (209.619, 110.904)        VSS
M5     3.570       0.428         0.120      (8.560, 113.456)          VDD
M6     0.697       0.201         0.288      (207.280, 110.080)        VSS
M7     2.731       0.0874        0.032      (8.560, 134.920)          VDD
M8     1.519       1.519         1.000      (200.453, 132.891)        VSS
M9     0.000       0.0000        1.600      (201.939, 113.092)        VDD
=====  ==========  ============  =========  ========================  ===

Across the M8 straps the largest current is 0.639 mA over a piece 0.456 um
long (1.400 mA per um of strap) at (200.107, 132.988), on VSS.

=====  ==============  =========  ===========  =======  ====  ===================  ===
Layer  Via             mA/cut     mA/um2 cut   mA       Cuts  Place (x, y um)      Net
=====  ==============  =========  ===========  =======  ====  ===================  ===
V1     rail, 1 x 1104  0.00530    16.4         0.138    26    (187.991, 110.160)   VSS
V2     1 x 3           0.0211     65.0         0.0632   3     (23.680, 66.420)     VSS
V3     1 x 2           0.0316     73.1         0.0632   2     (23.680, 66.420)     VSS
V4     1 x 2           0.112      194.6        0.224    2     (209.440, 110.904)   VSS
V5     6 x 1           0.131      170.3        0.785    6     (8.560, 134.920)     VDD
V6     6 x 1           0.131      127.7        0.785    6     (8.560, 134.920)     VDD
V7     6 x 1           0.131      127.7        0.785    6     (8.560, 134.920)     VDD
V8     9 x 14          0.0205     12.8         2.582    126   (48.280, 89.560)     VSS
=====  ==============  =========  ===========  =======  ====  ===================  ===

The report lists the five worst segments or via windows of every layer. They
fall in four places.

- The M5 to M8 stacks carry the most current per cut. The busiest take up to
  0.79 mA through six cuts on each of V5, V6 and V7. The worst are the four
  VDD stacks under the westmost VDD strap of M9 (x 8.56 um, over ``u_cap0``),
  followed by a VSS stack at x 92.80 um. The M5 strap beside the stack and
  the M7 pad inside it are the densest pieces of their layers.
- ``u_state`` takes its current from the M5 straps that cross its M4 supply
  pins. The V4 pair at (209.440, 110.904) um, on a VSS pin under the VSS strap
  at x 209.44 um, carries 0.224 mA, and the pin beside it 3.6 mA/um, the
  highest density of any metal layer.
- The rails and the V2 to V4 stacks peak where strong cells sit close
  together. The worst is the VSS rail at (23.409, 66.420) um, at the south end
  of the channel between ``u_cap0`` and ``u_cap1``, beside the
  BUFx16f clock leaf buffer ``clkbuf_leaf_0_clk_trunk_2`` (46 uW at the
  workload). The next rail peaks are at x 188 um, y 110.16 um and at x 112 um,
  y 61.83 um.
- The M8 straps peak on VSS at x 200.45 um, beside the VSS strap of M9 at
  x 198.68 to 200.28 um, from which the current runs along M8 to the stacks.

The rebuilt block has the same grid, and only the peaks of the rails and of
the stacks down to them moved. Every other peak is within 1% of signoff-l6-4.

=====  ===================  ===================  ===============================
Layer  signoff-l6-4         1c15bb5              Where the peak is now
=====  ===================  ===================  ===============================
M1     1.135 mA/um          1.690 mA/um          rail by a clock leaf buffer
M2     1.616 mA/um          2.349 mA/um          rail by a clock leaf buffer
M4     3.615 mA/um          3.615 mA/um          ``u_state`` VSS pin
M5     3.579 mA/um          3.570 mA/um          strap beside a stack
M6     0.697 mA/um          0.697 mA/um          strap
M7     2.739 mA/um          2.731 mA/um          stack pad
M8     1.519 mA/um          1.519 mA/um          strap
V1     0.00479 mA/cut       0.00530 mA/cut       rail
V2     0.0140 mA/cut        0.0211 mA/cut        stack by a clock leaf buffer
V3     0.0210 mA/cut        0.0316 mA/cut        stack by a clock leaf buffer
V4     0.112 mA/cut         0.112 mA/cut         ``u_state`` VSS pin
V5     0.131 mA/cut         0.131 mA/cut         M5 to M8 stack
V6     0.131 mA/cut         0.131 mA/cut         M5 to M8 stack
V7     0.131 mA/cut         0.131 mA/cut         M5 to M8 stack
V8     0.0206 mA/cut        0.0205 mA/cut        M8 to M9 array
=====  ===================  ===================  ===============================

Current through the pins
------------------------

=====  ==================  ========  ==================  ========
Strap  VDD x (um)          VDD (mA)  VSS x (um)          VSS (mA)
=====  ==================  ========  ==================  ========
1      7.480 to 9.080      8.598     4.280 to 5.880      7.516
2      29.080 to 30.680    8.652     25.880 to 27.480    7.996
3      50.680 to 52.280    11.275    47.480 to 49.080    11.068
4      72.280 to 73.880    9.347     69.080 to 70.680    9.939
5      93.880 to 95.480    11.514    90.680 to 92.280    11.330
6      115.480 to 117.080  9.525     112.280 to 113.880  10.058
7      137.080 to 138.680  8.605     133.880 to 135.480  8.206
8      158.680 to 160.280  5.963     155.480 to 157.080  6.547
9      180.280 to 181.880  5.343     177.080 to 178.680  5.307
10     201.880 to 203.480  7.694     198.680 to 200.280  7.516
11     223.480 to 225.080  5.076     220.280 to 221.880  6.107
Sum                        91.592                        91.590
=====  ==================  ========  ==================  ========

Every strap runs from y 1.071 to 150.129 um. The straps over the west and
middle SRAM pairs carry the most, because the SRAMs take 42.7 mW of the
57.7 mW. No strap moved by more than 0.13 mA from signoff-l6-4.

Thickness and its sources
-------------------------

The density per cross-section (MA/cm2) needs the metal thickness, and the kit
gives none that we found. We read these files of the ASAP7 platform and PDK.

==============================  ============================================
Kit file                        What it gives
==============================  ============================================
Platform's technology LEF       Widths, pitches and cut classes, with no
                                THICKNESS statement on any layer
Platform's extraction rules     Resistance and capacitance tables by width
                                and spacing, with no thickness
PDK's design rule manual        Layers, widths and spacings, with no
                                thickness table
==============================  ============================================

The script reads THICKNESS from the technology LEF and prints, for each metal
layer, the value with its file and line or that there is none. It finds none
for M1 to M9, so the report gives mA per um of width and leaves the
cross-section column empty. Via cut sizes are known, so the via table gives mA
per um2 of cut as well as mA per cut.

Why the peaks matter
--------------------

The kit publishes no electromigration limits, so these figures are measured
and not judged against any limit. They are the figures an electromigration
check would compare with the foundry's limits, and the peaks are where it
would look first. Lifetime falls steeply with current density. Black's
equation gives the median time to failure as A J^-n exp(Ea/kT), with n between
1 and 2 (*Electromigration: What It Is and Why It Kills Chips*, sections "What
Drives Electromigration?" and "How Does Black's Equation Relate to
Electromigration?"), so doubling the density at n = 2 cuts the life by four.
The limit is customarily given as a current per unit of wire width
(*Electromigration reliability*, section 6.4.8, "WHY it matters"), which is
why the tables use mA per um.

Vias are where damage starts. Current crowds at the entry and exit edges of a
cut, to several times the line's average, and the via's interfaces give both
a fast diffusion path and a place for voids to form (*Electromigration: What
It Is and Why It Kills Chips*, question "Why do vias and narrow metal lines
experience more electromigration?"). The number of cuts in an array
multiplies the current the junction can carry (same document, section "Layout
rules"), and power grids are expected to have redundant via arrays (the
knowledge-base article *Black's equation*, paragraph on electromigration design
rules). Here the M5 to M8 stacks are the narrowest path of the grid. Six cuts
per layer carry all of a stack's current, and V5 to V7 have the highest
current per cut of any via layer.

What was not computed
---------------------

- Current per cross-section of metal, for lack of a thickness in the kit.
- Any pass or fail against an electromigration limit, since the kit has none
  and we invented none. Temperature, Joule heating, RMS and peak currents are
  outside a static run of average power, and so is any lifetime.
- Current within a via array or strap at a finer scale than the solver's node
  spacing (0.36 to 0.8 um), so crowding at cut edges is not seen. The current
  per cut is a window's average.
- The current along the M9 straps. The sign-off feeds each net over the whole
  of every pin shape, and the pins cover the straps end to end, so M9 carries
  no current in these runs (at most 2.9e-10 A). What each strap carries
  depends on where the top connects it. A strap fed from one end only would
  carry its whole pin current, 11.51 mA on 1.6 um or 7.2 mA/um.
- Cell pins below the rails, the SRAMs' own grids (black boxes) and the
  length of each segment against a Blech criterion.

The power lists of all three runs give each SRAM 6.105 to 6.109 mW, 42.742 mW
for the seven. The sign-off's power table gives each SRAM 3.10 to 3.11 mW from its
Liberty model, so the IR-drop run counted every SRAM at its model's power
plus the 3 mW of the limits, about twice the 3 mW that the specification
assumes. The currents here, and the IR drop of the same runs, are therefore on
the high side for the SRAMs.

``make supply-current-fails`` runs the script on broken copies of the IR-drop
folder, and it fails on each for the reason expected. On the third run's
folder it gave::

    fails line_cut: VDD.current.csv:5000: 3 fields, expected 7
    fails column_removed: VSS.current.csv:1: header is [... 6 names], expected [... 'Current']
    fails line_dropped: VDD.current.csv: 762181 rows, and the log counts 762182 resistors
    fails segment_moved: M1 segment (5.427, 37.125) to (5.643, 37.125)
    fails missing_file: current file .../VSS.current.csv does not exist
    fails power_doubled: VDD 115.00 mW 0.630 V 182.54 mA 91.59 mA -49.82% ... FAIL, over 1.0%

It failed in the same way on the folders of the first two runs.

For the integration notes
-------------------------

The block's own grid was checked for current density from the sign-off's
static IR-drop run at the SS corner with the workload's activity (the
sign-off of the block rerouted at commit 1c15bb5, routed DEF sha256 c0947d99,
``make supply-current``), with the top taken to hold every M9 strap at the
supply over its whole length. No limit is applied, because the kit publishes
no electromigration rules. The top should compare these figures with its own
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
