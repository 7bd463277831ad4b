Metal-only change: build identification
========================================

The TFE interface says in its opening section that the controller must know
which build it talks to, because the PRACH request check, the hypotheses of
a PRACH pass and the peak lane depend on ``LANES``, and until release 1.2
nothing at the ports told the two lane counts apart. Release 1.3 answers
read target 8 with a build identification word. It is a metal-only change
of release 1.2 at both lane counts: every cell of release 1.2, its place and
orientation and the fill stay, spare cells that release 1.2 placed take the
new logic, and only metal and via layers change. Releases 1.0, 1.1 and 1.2
stay buildable at their commits.

The figures of release 1.3 come from the runs tfe-lanes6 and tfe-lanes8 at
commit 6a76eee (``make signoff SIGNOFF_ARGS=--record`` and ``make signoff
LANES=8 SIGNOFF_ARGS=--record``, routed DEF sha256 ec2defc2 and a968c6da).
Release 1.2's figures are those of its release record (runs tfe-lanes6 and
tfe-lanes8 at commit 17548bb, reproduced from a fresh clone of dadd0c6).

The identification word
-----------------------

=======  ===============================  ===========  ===========
Bits     Field                            LANES 6      LANES 8
=======  ===============================  ===========  ===========
[7:0]    lane count                       8'h06        8'h08
[15:8]   base-layer revision              8'h12        8'h12
[19:16]  metal revision                   4'h1         4'h1
[31:28]  word format                      4'h1         4'h1
other    zero                             0            0
=======  ===============================  ===========  ===========

Release 1.3 answers ``64'h0000_0000_1001_1206`` at LANES 6 and
``64'h0000_0000_1001_1208`` at LANES 8, with status 0. Targets 9 to 15 keep
status 2 and a zero word, and releases 1.0 to 1.2 answer target 8 the same
way, which tells the controller that it talks to one of those. The
interface (section Build identification) says what the controller learns
from each answer, and the specification (section Build identification)
gives the fields and the reason for the change after freeze.

Each of the four metal revision bits has a gate of its own whose second
input is a tie: the group's tie-low net for a 0 and the patch's tie-high
net (a spare inverter on a tie-low cell) for a 1, or the other way round
where the gate takes the inverted select. Release 1.3 sets bit 16 to 1 and
bits 17 to 19 to 0 (section Mapping the difference lists each bit's gate and
tie). A later metal-only change sets a new revision by moving those tie pins
alone. The kit has no tie-high cell among the spares
and no mux cell: constants of 1 come from that inverter, and the select is
built from a NAND2 and a NOR2 of the status and target registers' inverted
outputs, buffered by a spare BUFx2.

The RTL
-------

Three lines change, each behind the define ``TFE_BASE_1_2``, which the
layout's base build sets so that it synthesizes release 1.2's netlist byte
for byte:

- The ingress gives status 2 only to targets 9 to 15
  (``read_bad_target = fields[3] & (fields[2:0] != 3'd0)``).
- The state port reads the state SRAM only for targets 0 to 3
  (``cfg_target[3:2] == 2'd0``), so target 8 leaves the port free.
- Target 8 ORs the word into the zero value, which only target 8 reaches
  with status 0.

The C model and the cases of both lane counts follow: only
``config_traffic`` changes, at its target-8 reply (lines 60 and 61 of each
``res.hex``). The locked bench reads all sixteen targets against the cases,
so the new word is compared at both lane counts. Release 1.2's RTL (the
testbench run once with the define set) fails ``config_traffic`` against the
new cases at exactly that reply, and nowhere else, at both lane counts::

    ERROR cycle 180029: case config_traffic: reply 47 (res.hex line 60: 00000000000080d5) mismatch, seen 00000000000088d5: status[11:10] expected 0 seen 2;
    ERROR cycle 180030: case config_traffic: reply 48 (res.hex line 61: 0000000010011206) mismatch, seen 0000000000000000: data word low[31:0] expected 268505606 seen 0;
    case config_traffic: 2 errors after 526461 cycles
    BENCH FAIL

    ERROR cycle 180030: case lanes8/config_traffic: reply 48 (res.hex line 61: 0000000010011208) mismatch, seen 0000000000000000: data word low[31:0] expected 268505608 seen 0;

The new RTL passes all twelve bench runs at both lane counts, with the
workload's figures unchanged (519 cycles a user, 33,540 and 33,582 a
symbol). The model's own test ``identification`` reads targets 8 to 15 at
both lane counts and fails on the planted fault ``id``, which drops the
metal revision.

Mapping the difference
----------------------

Synthesis builds the new RTL with the base's operator choices
(``make resynth``), and the sign-off's equivalence of release 1.2's routed
layout against that netlist names what differs: the next state of
``u_ingress.cfg_status[1]``, ``u_state_port.reply_from_sram``, six bits of
``u_state_port.reply_value`` at LANES 6 (five at LANES 8) and the SRAM's
``ce_in``. Every other register and macro pin of the 12,069 is proved
equal, although synthesis restructured much of the arithmetic, so the patch
is written against those points. ``flow/patch.tcl`` finds each point by the
register pins that lead to it and builds it from spares:

- Format-error bit: the gate behind ``cfg_status[1]`` takes read-and-bit-3
  through an inverter (LANES 6) or straight (LANES 8). That pin gets
  NOT(read and bit 3 and any of bits 2 to 0): a NOR2 and an inverter give
  "any of bits 2 to 0" from the next-target nets, and an OAI21 with the
  read-and-bit-3 net gives the inverted result (and one more inverter at
  LANES 8).
- SRAM read: the read gate's pin from ``cfg_target[2]`` (inverted output)
  gets NOT bit 2 AND NOT bit 3, a NAND2 and an inverter of the two
  registers' inverted outputs.
- Identification select: a NAND2 of the two status bits' inverted outputs
  and a NOR2 with bit 3's inverted output give target 8 with status 0. A
  spare BUFx2 beside the NOR2 drives the 50 um to the reply registers, and
  a spare INVx2 among them gives the inverted select.
- Each bit of the word that is 1, and each metal revision bit: where an
  inverter drives the old value, a NAND2 (an OAI21 for a metal bit) of that
  inverter's input and the inverted select takes the flop's D pin, so the
  path gains no gate. Elsewhere an AO22 takes the old value twice and the
  select with itself (or with the tie), or a NOR2 or AOI21 and an inverter
  where no AO22 is free within 15 um of the flop.

A gate takes the nearest free slot of its kind, from the centre of the base
pins that it joins, or of the patch gates that it joins. ``make patch-fails``
(in CI) runs the patch on the placed layout, which holds the same spares,
and then with its first spare removed and with it already driving a net::

    patch fails on the missing spare as it should: ... spare spare_18_8 (NOR2xp33) is missing
    patch fails on the used spare as it should: ... spare_18_8 is already used: Y drives broken_spare_18_8

The patch takes 20 spares at LANES 6 and 22 at LANES 8, in five and four
groups next to the ingress's configuration registers (east region) and the
state port's reply registers (north-east region). No spare flop is used, so
the clock tree is release 1.2's, cell for cell and sink for sink.

================  =========================  =========================
Gate              LANES 6                    LANES 8
================  =========================  =========================
bad_target_low    spare_18_8 (NOR2xp33)      spare_24_8 (NOR2xp33)
bad_target_any    spare_18_1 (INVx1)         spare_24_1 (INVx1)
bad_target_n      spare_18_12 (OAI21xp5)     spare_24_12 (OAI21xp5)
bad_target        (pin takes the inverse)    spare_24_2 (INVx1)
read_target_n     spare_18_6 (NAND2xp5)      spare_25_6 (NAND2xp5)
read_target       spare_18_2 (INVx1)         spare_25_1 (INVx1)
identify_status   spare_18_7 (NAND2xp5)      spare_25_7 (NAND2xp5)
identify_near     spare_18_9 (NOR2xp33)      spare_25_8 (NOR2xp33)
identify          spare_18_4 (BUFx2)         spare_25_4 (BUFx2)
identify_n        spare_24_3 (INVx2)         spare_32_3 (INVx2)
high (tie-high)   spare_25_1 (INVx1)         spare_33_2 (INVx1)
value_1           spare_21_6 (NAND2xp5)      (bit is 0)
value_2           spare_24_6 (NAND2xp5)      (bit is 0)
value_3           (bit is 0)                 spare_32_6 (NAND2xp5)
value_9           spare_24_7 (NAND2xp5)      spare_32_7 (NAND2xp5)
value_12          spare_26_6 (NAND2xp5)      spare_32_14 (AO22x1)
value_16          spare_24_12 (OAI21xp5)     spare_32_10 (AOI21xp5), spare_32_1 (INVx1)
value_17          spare_26_12 (OAI21xp5)     spare_33_10 (AOI21xp5), spare_33_1 (INVx1)
value_18          spare_26_14 (AO22x1)       spare_33_14 (AO22x1)
value_19          spare_25_12 (OAI21xp5)     spare_32_12 (OAI21xp5)
value_28          spare_26_8 (NOR2xp33),     spare_32_8 (NOR2xp33),
                  spare_26_1 (INVx1)         spare_32_2 (INVx1)
================  =========================  =========================

The metal revision's ties, as ``flow/patch.tcl`` wires them for revision 1:

====  =============================  =============================
Bit   LANES 6                        LANES 8
====  =============================  =============================
16    OAI21 A2 on tie-low (gives 1)  AOI21 A2 on tie-high (gives 1)
17    OAI21 A2 on tie-high (0)       AOI21 A2 on tie-low (0)
18    AO22 B2 on tie-low (0)         AO22 B2 on tie-low (0)
19    OAI21 A2 on tie-high (0)       OAI21 A2 on tie-high (0)
====  =============================  =============================

The patch cuts 11 pins at LANES 6 and 10 at LANES 8 off their nets: the
format-error gate's input, the SRAM read gate's input and the D pin of each
reply value bit that changes. ``make patch`` writes each spare, its place,
its distance from the logic it joins, its pins and nets, and each cut to
``build/flow/lanesN/patch.rpt``. ``make spare-cells`` lists the spares used
and left by group and region:

==========  ===========  ===========  ===========  ===========
Region      Used, L6     Free, L6     Used, L8     Free, L8
==========  ===========  ===========  ===========  ===========
east        9            93           9            93
north-east  11           57           13           55
other       0            306          0            408
==========  ===========  ===========  ===========  ===========

At LANES 6 groups 18, 24 and 26 have no free NAND2 (18 also no NOR2) and
26 no AO22 left; at LANES 8 groups 25, 32 and 33 have none of some kind
(32: inverter, NAND2 and AO22). Ties are counted free, and every group
keeps its two spare flops.

The routing
-----------

The router moves neighbours and clock trunks even when their wires are
FIXED, so ``flow/reroute.tcl`` reads the patched DEF in a session of its
own and turns every net but the patch's into a special net whose wires are
special wiring, which the router only avoids. The nets whose pins changed (50 at
LANES 6, 45 at LANES 8, the frozen check's ``nets_rerouted``) lose their
wires and are routed again on Metal2 and Metal3, and ``flow/splice.py`` puts the new wires into
the patched DEF. The final database reads that DEF; the router's own check
finds no marker on it at either lane count, and the block's extracted slack
in the flow equals the base's at SS (+24.6 and +15.3 ps).

``make mask-diff`` streams the base's routed DEF and compares each GDS
layer of the two blocks by XOR. The change touches 12 masks at LANES 6 (V1,
M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7) and 10 at LANES 8 (V1 to M6);
Metal1, M8, M9 and every base layer are unchanged (LANES 6, then the last
line at LANES 8)::

       layer name                      base shapes      patched    xor um2
      20/0   M2 drawing                     718864       719698      6.237 changed
      21/0   V1 drawing                    2651171      2651185      0.060 changed
      30/0   M3 drawing                     507051       507760      8.914 changed
      70/0   M7 drawing                       8148         8142      0.401 changed
    masks changed: 12 (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing)
    masks changed: 10 (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing)

The new wires lie on Metal2 and Metal3 alone, with their vias V1 and V2. The
masks above M3 change only because the old wires of the rerouted base nets
go, and those ran up to M7 (the configuration registers' inverted outputs
reach the state port at the far end of the ingress, and the reply value's
old drivers stand up to 40 um from their flops). Fewer could not be reached
with this routing: a pin on Metal1 needs V1, and a wire between rows and
columns needs both Metal2 (horizontal) and Metal3 (vertical) with V2, so
four masks is the least for any metal-only change here. Reaching those four
needs the base nets' wires kept and cut in place, with only new branches
routed. A trial did that (the pieces on a pin that leaves a net taken off,
the stubs behind them pruned, branches routed from the cut ends, with a
block pin on each cut end for the router) and reached a clean route with
four masks at LANES 6 and, in another form, at LANES 8, but no single form
of it routed both lane counts without a router marker (topology markers
where a branch met the old wire, and a line-end spacing at one spare's
pins). It was set aside for this release and stays open.

The comparison was seen to fail once: with only V1, M2, V2 and M3 allowed
it printed ``FAIL masks: a layer outside the allowed list differs`` on an
earlier build of the same patch at LANES 6.

The base
--------

``make signoff`` builds the base from committed files: synthesis of the RTL
with ``TFE_BASE_1_2``, the layout stages of release 1.2, and ``flow/base.tcl``
writes its routed DEF, whose sha256 must equal release 1.2's
(``flow/base.sha256``: 107ce065 at LANES 6, 70abf7eb at LANES 8) before the
patch runs::

    base: build/flow/lanes6/base.def equals release 1.2's routed DEF (107ce065...)
    base: build/flow/lanes8/base.def equals release 1.2's routed DEF (70abf7eb...)

The frozen check
----------------

Each lane count's sign-off configuration keeps release 1.2's routed DEF
(``base.def``) as the start of ``[frozen]``, with the base layers, pins, pin
order, outline and clock tree kept, and the wires, vias and fill of M8, M9,
V7 and V8 (the check counts a via with its lower layer, so the new
Metal1-Metal2 vias on the patched pins fall under M1, which is why M1 is
not listed, although the Metal1 drawing does not change). No ``except`` is
needed. ``files.synth`` is the new RTL's netlist, so equiv proves the patched
layout against it, and rtl against the RTL:

==================  ==========  ==========
Figure              LANES 6     LANES 8
==================  ==========  ==========
frozen              pass, 9     pass, 9
cells_added         0           0
cells_removed       0           0
cells_resized       0           0
cells_moved         0           0
nets_rerouted       50          45
equiv               pass, 6     pass, 6
rtl                 pass, 7     pass, 7
==================  ==========  ==========

A first whole sign-off of the patch (run dry-lanes6 in ``runs/runs.csv``,
from a clone of 566d8d4) failed two checks. Electrical found 367 ps of slew
at SS (limit 320) on the select buffer's input, because the select's NOR2,
a 0.33 drive, carried it 50 um to a buffer among the reply registers; the
buffer now stands beside the NOR2 and drives the way itself, and a spare
inverter among the registers gives the inverted select. Frozen failed
because the kept layers named M4 to M7, which the rerouted nets' old wires
leave. The first record run then failed frozen with M1 among the kept layers
(``fail layer/M1: 48 changes: _002083_ (VIA12 new at 159.435 62.451) ...``),
which is how the via rule above came out.

Release 1.3 against release 1.2
-------------------------------

Both record runs pass, and every own check passed in both make runs::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen now counts (it was not applicable to release 1.2). The record check
wrote the runs' figures instead of comparing them; the rows of release 1.2
stay in ``runs/signoff.csv`` under ``tfe-lanes6-release-1.2`` and
``tfe-lanes8-release-1.2``.

====================================  ============  ============  ============  ============
Figure                                1.2, LANES 6  1.2, LANES 8  1.3, LANES 6  1.3, LANES 8
====================================  ============  ============  ============  ============
setup, func, SS (ps)                  +30.7         +23.8         +30.7         +23.8
setup, func, TT (ps)                  +221.7        +186.3        +221.7        +186.0
setup, func, FF (ps)                  +265.4        +239.1        +265.5        +239.7
setup, shift, SS (ps)                 +5,625.4      +5,606.3      +5,625.9      +5,605.7
hold, FF (ps)                         +9.0          +8.7          +9.2          +8.7
hold, SS (ps)                         +28.8         +25.4         +28.8         +25.1
hold, TT (ps)                         +18.7         +18.0         +18.7         +17.9
NCO loop, setup SS (ps)               +63.6         +60.3         +63.6         +60.3
NCO loop, hold FF (ps)                +39.6         +28.9         +39.6         +28.9
worst lane, setup SS (ps)             +67.5         +58.2         +67.5         +58.2
worst lane, hold FF (ps)              +28.7         +33.6         +28.7         +33.6
broadcast and mux, setup SS (ps)      +304.2        +310.7        +304.2        +310.7
broadcast and mux, hold FF (ps)       +15.3         +11.4         +15.3         +11.4
clock gate enables, setup SS (ps)     +42.2         +50.4         +42.1         +50.4
clock gate enables, hold FF (ps)      +80.5         +87.4         +80.5         +87.4
through the patch, setup SS (ps)      none          none          +83.1         +102.8
through the patch, hold FF (ps)       none          none          +61.3         +60.1
insertion, SS (ps)                    275.4         270.0         275.3         270.1
skew, SS (ps)                         46.9          57.2          46.9          57.3
clock slew at the registers, TT (ps)  35.2          34.7          35.2          34.7
SLVT share                            6.9%          6.9%          6.9%          6.9%   
static IR drop                        1.29%         1.39%         1.29%         1.39%
power, all (mW)                       50.605        51.150        50.605        51.150
own power (mW)                        7.86          8.41          7.86          8.41
cells in the routed block             50,312        52,832        50,312        52,832
cells after synthesis                 45,912        48,406        45,940        48,291
wire length (um)                      303,636       311,823       304,145       312,210
coverage, lines                       99.3%         99.3%         99.3%         99.3%
coverage, branches                    95.8%         95.8%         95.9%         95.9%
mutants caught, all                   27 of 30      27 of 30      27 of 30      27 of 30
mutants caught, control               17 of 20      16 of 20      17 of 20      16 of 20
bench, user cycles                    519           519           519           519
bench, symbol cycles                  33,540        33,582        33,540        33,582
timing models against flat            0.5 ps        0.5 ps        0.5 ps        0.5 ps
====================================  ============  ============  ============  ============

Power stays within 0.01% of release 1.2's at both lane counts (the target
is 1%). The patched nets add 509 um of wire at LANES 6 and 387 um at
LANES 8. Hold at FF at LANES 6 gained 0.2 ps on the same worst endpoint,
``s_axis_tdata[17]`` into the ingress beat register, whose wires run beside
patched nets of the ingress; the extraction reads their coupling anew. The flow-added cells are release 1.2's (3,311 and 2,697), since no
cell was added, removed or resized. The cells after synthesis count the
new RTL's netlist, which the sign-off's size and structure checks read; the
layout's cells are release 1.2's.

Findings of the review of release 1.2
-------------------------------------

**The bank table of the power analysis.** ``make power-analysis`` stopped at
its own duty check on the gated design::

    power_analysis FAIL: bank u_loop_filter.gain_product: a flop toggles in 0.1201 of the cycles, the enable is high in 0.0375

The bank was thought to suffer from two gates in series, but the cause is
the gain multiplier's counter ``gain_count`` in ``tfe_loop_filter``. It has
no reset and feeds its own gate's enable (``gain_start | (gain_count != 0)``).
The analysis's workload run is four-state, so the counter stays X until the
first multiply, 109 us into the 437 us run, and until then the gate's clock
pulses from 0 to X on every edge of the post clock. The counter that the
analysis generates took each such rise as a clock edge: 41,010 edges where
the layout, whose two-state activity starts from zeros, has 6,944. That
divided the bank's 1,536 loads by far too many edges. The counter now takes
an edge only when the clock rises to a known 1, counts rises to X apart
and lists them in the report (34,082 at LANES 6, 34,125 at LANES 8, all on
``gain_clk``), and the duty check itself is unchanged: 0.2217 against
toggles of 0.1201 (0.1178 at LANES 8). ``make power-analysis-fails`` has a
broken input that adds the X edges back, which fails with the original
message word for word, and one that drops a bank's change count. The table
of banks by clock power comes out of the runs h2-base12-lanes6 and
h2-base12-lanes8, power-only sign-off runs of release 1.2's routed layouts
(50.605 and 51.150 mW, equal to the release's runs). Of the power outside
the SRAMs (7.863 and 8.408 mW), the flops' clock pins with their share of
the leaf buffers take 3.881 and 4.157 mW (49%):

=========================================================  ===============  ===============  =============
Banks (LANES 6 / LANES 8)                                  Clocked mW       Share            Bound mW
=========================================================  ===============  ===============  =============
stream clock, no enable (interpolators, lanes, derotator)  1.271 / 1.383    16.2 / 16.4%     0.000 / 0.001
post clock, with an enable (mostly discriminator)          0.869 / 0.941    11.0 / 11.2%     0.520 / 0.535
core clock, with an enable                                 0.724 / 0.720    9.2 / 8.6%       0.324 / 0.342
core clock, no enable                                      0.507 / 0.514    6.4 / 6.1%       0.330 / 0.337
stream clock, with an enable                               0.295 / 0.374    3.7 / 4.5%       0.031 / 0.037
behind their own gate (81 gates)                           0.208 / 0.218    2.6 / 2.6%       0.002 / 0.007
all                                                        3.881 / 4.157    49.4 / 49.4%     1.209 / 1.261
=========================================================  ===============  ===============  =============

The bound is what a gate or a tighter enable could save at most: the
clocked power times the share of edges after which the word stays the same,
less one gate's cost. The stream datapath with no enable takes the most
clock power, and its words change after 99.6% of the edges, so a gate
would save nothing there. Gates at the existing enables could save
0.765 mW (9.7%) at LANES 6 and 0.800 mW (9.5%) at LANES 8, 0.505 and
0.520 mW of it in the discriminator's registers on the post clock. Five
core-clock registers load every cycle but rarely change
(``u_capture.rd_data``, ``u_egress.upd_data``, ``u_ingress.beat_data``,
``u_egress.res_count``, ``u_replica.rep_data``): tighter enables on them are
bounded at 0.414 and 0.423 mW. Neither was tried, since both change the RTL.

**Power by unit from the release runs.** Power by unit of release 1.2, from
the same runs of its routed layouts, is within 0.002 mW of every unit
figure of the power recovery record, which came from the first build
(b5d89a1): 7.863 against 7.857 mW outside the SRAMs at LANES 6 and 8.408
against 8.403 mW at LANES 8. The difference is the release's extra hold
buffers. On release 1.3's run tfe-lanes6, ``make power-analysis`` gives the
same table of units as on release 1.2's layout, to the last printed digit
(state port 0.102 mW, ingress 0.140 mW, 7.863 mW outside the SRAMs),
and at LANES 8 the same to within 0.001 mW (the clock tree 2.465 against 2.464 mW, 8.408 mW outside the SRAMs).

==============  =========  ===================  =====  ==========  =====
Unit (mW)       Registers  of which clock pins  Logic  Clock tree  Total
==============  =========  ===================  =====  ==========  =====
ingress         0.079      0.074                0.008  0.053       0.140
capture         0.239      0.221                0.013  0.127       0.379
scheduler       0.186      0.172                0.021  0.098       0.305
sample reader   0.086      0.052                0.025  0.033       0.144
interpolators   1.030      0.631                0.429  0.217       1.675
lanes           0.663      0.383                0.680  0.137       1.480
derotator       0.321      0.192                0.346  0.087       0.754
replica         0.197      0.163                0.017  0.094       0.307
discriminator   0.642      0.620                0.101  0.249       0.991
loop filter     0.019      0.008                0.012  0.025       0.056
state port      0.056      0.051                0.008  0.038       0.102
egress          0.188      0.181                0.010  0.104       0.303
clock tree      0                               0      1.093       1.093
other           0.062      0.062                0      0.071       0.134
==============  =========  ===================  =====  ==========  =====

The table is LANES 6, release 1.3 (run tfe-lanes6, ``make power-analysis``);
the SRAMs add 42.742 mW.

**Flops that load a constant.** 317 flops load a constant, one more than
the power recovery record gave, because 48 bits of the reply header are
tied, not 47: the layout flow gave 316 of them a tie of its own and
``reply_header[38]`` stays on synthesis's tie. The same 317 are tied at
LANES 8. They take 115.55 um2 of flops and 13.87 um2 of ties, and 96.4 uW of
clock-pin power in the workload at LANES 6 (run h3 power-only sign-off of
release 1.2's layout), nearly all in the interpolators, whose clock runs in
41.6% of the cycles; the gated units' flops cost leakage only. Power at
LANES 8 was not measured.

=======================================  =====  =========  ================
Group                                    Flops  Area um2   Clock pins uW
=======================================  =====  =========  ================
interpolator 0 (taps 0 and 256)          166    60.51      74.90
interpolators 1 and 3 (even taps)        16     5.84       7.05
interpolator 2 (taps of 16)              32     11.66      14.38
state port, reply header [63:16]         48     17.50      0.02
loop filter words and frequency steps    48     17.50      0.04
sample reader, prefix                    7      2.55       0.01
=======================================  =====  =========  ================

Synthesis keeps every register as written (``set_keep_registers``), so
that the sign-off's rtl check can pair registers by name, and a register
whose next state is a constant stays a flop with a tied input. In release
1.1 only the 214 interpolator bits were tied; the other 103 had hold gates
on their inputs, which the bank gates of release 1.2 took out, so their
input became the constant itself. A metal-only change cannot take them
out. They are the next full build's area and power item: writing the
constant fields as constants in the RTL (the nonzero taps' products and
their live bits, 16 bits of the reply header, the live fields of the loop
filter's words, 3 bits of the prefix) would save the 129 um2 and the
96 uW, and the adders that still add zero products.

**Setup at LANES 8 between releases 1.1 and 1.2.** Release 1.1's LANES 8
layout, rebuilt from its commit (routed DEF 87846704, equal to the
release's), and release 1.2's gave the recorded figures again in
``make closure-paths``: NCO loop 94.6 to 60.3 ps, worst lane 86.2 to
58.2 ps, block 31.3 to 23.8 ps at SS. In each group the worst path moved to
another register pair, and the old worst pairs did not get worse (NCO
``freq[0]`` to ``phase[23]`` 97.7 ps in 1.2, lane 3's pair 153.7 ps, the
interpolator endpoint 64.9 ps). Two causes stand out:

- Synthesis split unchanged adders differently. The RTL of the lanes, the
  discriminator and the phase accumulator and the synthesis script are the
  same in both releases, but the rest of the netlist changed (the bank
  gates, 8,245 fewer cells), and synthesis maps the flat design at once.
  Timed on the synthesized netlists alone, the three new worst pairs are
  33, 56 and 32 ps longer than in 1.1, and after layout 49, 97 and 78 ps:
  lane 2's ``sum_i[0]`` to ``sum_i[18]`` carries through five RVT full adders
  in a row (48 to 61 ps each), and the discriminator's ``early[5]`` to
  ``div_remainder[34]`` grew from 17 to 23 cells.
- The clock tree grew two levels and took many BUFx4 leaves. No register on
  these paths sits behind a bank gate, but the tree builder balances the
  gated branches, so every flop under a unit gate now has 9 cells on its
  clock path instead of 7, and BUFx4 leaves went from 253 to 515. On the NCO
  pair the launch flop hangs on a BUFx4 leaf (39.9 ps) and the capture flop
  on a BUFx12f leaf (19.4 ps), which costs 20.5 ps of the clock against
  7.6 ps in 1.1; across the lanes' worst paths the clock cost rose from 9.2
  to 15.1 ps on average.

Repair margins played no part (every path is far above them, and the flow
added no cell to any), nor did the SLVT share (5.9 to 6.9%) or the wires (1
to 3 ps a path). The path excerpts::

    release 1.2, NCO freq[10] to phase[30], 60.3 ps
        21   12.34   39.00   39.85  270.93 ^ clkbuf_leaf_86__013564_/Y (BUFx4_ASAP7_75t_SL)
         6    5.52   82.11  128.51  400.35 v u_derotator.freq[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         ...  OA332 OA332 OA331 OA21 OA331, 8 FAx1 and an inverter
        24   15.39   20.56   19.36 1119.66 ^ clkbuf_leaf_88__013564_/Y (BUFx12f_ASAP7_75t_SL)   (capture)

    release 1.2, lane 2 sum_i[0] to sum_i[18], 58.2 ps
         1    1.44   71.90   49.16  722.68 v _068263_/CON (FAx1_ASAP7_75t_R)
         1    1.46   81.50   60.77  783.49 ^ _068267_/CON (FAx1_ASAP7_75t_R)
         1    1.43   65.58   53.18  836.71 v _068272_/CON (FAx1_ASAP7_75t_R)
         1    1.56   83.94   59.92  896.69 ^ _068276_/CON (FAx1_ASAP7_75t_R)
         1    0.97   64.75   47.88  944.73 v _068281_/CON (FAx1_ASAP7_75t_R)

Why synthesis split the adders differently (its own estimate went from a
52 ps miss to a 2 ps miss) and why the tree builder chose BUFx4 leaves were
not run down. The patch of release 1.3 touches none of these paths: the
NCO loop, every lane and the block's worst path keep release 1.2's slack to
the tenth of a picosecond at both lane counts (table above).


What stays open
---------------

- The change touches 12 masks at LANES 6 and 10 at LANES 8, where four
  (V1, M2, V2, M3) would do with the base nets' wires cut in place and only
  branches routed. The flow for that was tried and set aside (section The
  routing).
- The 317 flops that load a constant remain, as the next full build's area
  and power item (section Findings).
- Starting utilization stays at 50.45% and 51.54% of the core, below the
  specification's 53% +/- 1, listed in ``signoff/pending``; a metal-only
  change cannot move it.
- The 6 ps kept for flat timing at the top rest on the general figure of 4
  to 6 ps, not on a top built with this block.
- The bounds on savings from more gates or tighter enables are bounds: no
  gate or enable was added, so none has been seen in a power run.
- DRC samples 74 of the 368 windows of the die, the SRAMs have typical-only
  views and black boxes in the GDS, and the kit has one set of RC rules.

Not run
-------

- The bank table and power by unit of release 1.3 at LANES 8 were read only
  for the units (equal to release 1.2's within 0.001 mW); the bank table was
  read at LANES 6.
- Power of the 317 constant flops at LANES 8.
- The reasons why synthesis split the LANES 8 adders differently and why
  the tree builder chose BUFx4 leaves in release 1.2.
