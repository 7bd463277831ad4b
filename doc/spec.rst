TFE specification
=================

The TFE tracks the uplink timing and frequency offset of up to 64 users in
one satellite beam. It captures each slot's two DMRS symbols from the beam
channelizer, correlates every active user's captured DMRS against the user's
replica at a grid of delay hypotheses, and closes a second-order timing loop
and a second-order frequency loop per user. The results go to the uplink
demodulator as updates and to the L1 controller as records. A PRACH job seeds
a new user's loops from a detected preamble. The block runs on ``clk_core`` at
1,228.8 MHz, 80 cycles per sample at 15.36 Msps (release 2.0 ran at
1105.92 MHz, 72 cycles per sample). What is seen at the ports is
in the TFE interface document. This document describes how the block works
and gives every number and rule that verification needs.

Data flow
---------

The ingress splits the stream into samples and configuration packets. The
capture unit writes marked symbols into one of two capture SRAMs (u_cap0 and
u_cap1, 1,024 samples each, four samples per 128-bit word). When a capture is
full, the scheduler runs one job per active user in ascending user order. A
job streams 518 samples of the user's window out of the capture SRAM at one
per cycle. The derotator removes the user's Doppler with its NCO, the four
interpolators produce the samples at fractional delays of 0, 1/4, 1/2 and 3/4,
and each lane multiplies one interpolator's output by the user's replica and
accumulates 512 products. At the end of the window each lane's sum goes to
the discriminator, which finds the timing and frequency errors, and the loop
filter updates the user's state word in u_state and writes the update and
the record.

Schedule
--------

A sample arrives every 80 cycles and a symbol of 548 samples lasts 43,840
cycles (72 and 39,456 cycles at release 2.0's 1105.92 MHz). A DMRS capture
is full when its 16-sample guard is in, 1,280 cycles into the next symbol. Its jobs then run back to back:

=======================================  =============
Step                                     Cycles
=======================================  =============
stream the window (512 + 6 samples)      518
user switch (prefetch done in advance)   at most 40
one DMRS job                             at most 560
64 jobs                                  at most 35,840
discriminator and loop filter            at most 500, overlapped
=======================================  =============

The next capture buffer becomes full at the earliest 43,840 cycles after this
one, so 64 jobs leave 8,000 cycles of margin (3,616 at 1105.92 MHz), more than one job's
discriminator and write-back. The deadline of a buffer is the first write of
the capture that reuses it.

The user's state word is read two jobs ahead (the prefetch), while the job
two places before it streams, and the start phase multiply and the grid are
computed while the previous user streams. The first job of a capture is
prefetched once the capture is full, or, behind another capture, once that
capture's last job has started.
At the user boundary each lane reloads its accumulator with the first product
of the new user and hands the finished sum to the discriminator in the same
cycle, so the lanes never idle between users of one capture.

A PRACH job sweeps ``NP`` passes of ``LANES`` hypotheses over one PRACH
capture, 518 cycles of streaming a pass plus the switch. The limit of 64
passes keeps one PRACH job under 36,000 cycles, inside one symbol.

Two figures measure throughput. ``user_cycles`` is the longest DMRS job,
from its start to the start of the next job of the same capture (for the last
job, to the end of its switch). ``symbol_cycles`` is the longest time from a
capture becoming full to the write-back of its last job, over DMRS and PRACH
captures. Both are kept in counters that the read command returns (target 6),
and are held to 560 and 39,456. The second is the symbol at 1105.92 MHz, so
the same target holds at both clock grades. A capture that becomes full while
a PRACH job runs waits for that job, up to 36,000 cycles, so 39,456 holds for
a capture with no PRACH job ahead of it.

Captures
--------

A marker of kind 2 to 6 starts a capture in a free buffer; the buffer that
was not used last is taken first. A buffer is free when it holds no capture
that is being written, waiting for its jobs or being read by them. The last
job of a capture frees its buffer once the job's window has been streamed.
Two captures can be written at once, one per buffer, which happens during a
guard (the next symbol's first 16 samples go to both buffers) and when a
marker arrives during a 1,024-sample PRACH capture. A marker that finds no
free buffer is dropped and counted. A dropped first DMRS also clears every
prompt-valid flag.

Sample ``i`` of a capture (counted from its first sample) is stored in word
``i / 4``, bits ``[32(i mod 4)+31 : 32(i mod 4)]``, with I in the low half.
Full captures are queued in the order in which they became full, at most two.
Two that become full on the same sample are queued in either order.
A DMRS capture gets one job per user whose active flag is set at the job's
prefetch. The prefetch reads the flag with the state word in one cycle, in
which no user write can change either, so a write that clears the flag before
it leaves the user without a job, and one after it goes to the user's hold
entry. A PRACH capture gets the pending PRACH request's job, or none. A
capture with no job (a PRACH capture without a request, a DMRS capture with no
active user) is freed when the scheduler takes it from the queue. With the
scheduler idle, a marker 7 cycles or more after its last sample finds the
buffer free (5 for a PRACH capture).

Arithmetic
----------

All arithmetic is on two's complement integers and the C model does the same
operations in the same order. Two functions are used throughout:

- ``rhu(x, s)`` rounds half up at ``s`` fraction bits: ``floor((x + 2^(s-1)) / 2^s)``.
- ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1) - 1]``.

Division is always ``floor`` with a positive divisor. ``>>>`` is an
arithmetic shift right (a floor).

State word
~~~~~~~~~~

Each user has one 256-bit word in u_state at address ``user``.

==========  =====================================================
Bits        Field
==========  =====================================================
[31:0]      NCO phase at sample ``stamp``, 2^-32 cycle
[63:32]     stamp, sample index at which the phase holds
[95:64]     NCO frequency ``F``, 2^-32 cycle per sample, signed
[111:96]    delay ``D``, 1/64 sample, signed, from the DMRS body start
[135:112]   timing integrator ``acc_t``, signed 24 bits
[167:136]   frequency integrator ``acc_f``, signed 32 bits
[197:168]   first prompt I, signed 30 bits
[227:198]   first prompt Q, signed 30 bits
[228]       first prompt's capture had a 44-sample cyclic prefix
[255:229]   zero
==========  =====================================================

The active and prompt-valid flags are not in the word. They are 128 flops
that reset clears.

Grid
~~~~

Let ``c = floor(LANES / 2)`` and ``CP`` the capture's cyclic prefix (36 or
44; 0 for PRACH). For a DMRS job the tracked delay is rounded to the quarter
sample, ``Dq = rhu(D, 4)``, and the grid's first hypothesis is
``h0 = Dq - c`` quarter samples. Lane ``k`` (0 to LANES - 1) tests the delay
``h0 + k`` quarter samples from the body start, so lane ``c`` sits on the
rounded tracked delay. Write ``h0 = 4 n0 + p0`` with ``p0`` in 0 to 3.
Lane ``k`` takes interpolator ``pk = (p0 + k) mod 4`` and the replica delayed
by ``sk = (p0 + k) / 4`` samples (0 to 3 for LANES up to 12).

The window streams the capture's samples ``a0 = CP + n0 - 1`` to ``a0 + 517``.
For a DMRS capture (564 or 572 samples) this needs ``1 - CP <= n0 <= 11``.
If ``n0`` lies outside, it is clamped to the nearer bound, ``h0`` becomes
``4 n0 + p0`` with the clamped ``n0``, and the record's window-clipped bit is
set. An on-time user (``D`` = 0) at LANES = 8 has ``h0 = -4``, ``n0 = -1`` and
reads samples ``CP - 2`` to ``CP + 515``, inside the capture with 12 samples
to spare at the late end.

For pass ``i`` of a PRACH job ``h0 = W0 + LANES * i``, and ``1 <= n0 <= 507``
holds by the request check.

NCO and derotator
~~~~~~~~~~~~~~~~~

The stored phase is the phase at the first sample of the capture named by
``stamp``. For a job on a capture stamped ``nc`` the phase at its first
streamed sample is::

    phi0 = phase + F * (nc - stamp) + F * a0      (mod 2^32)

and streamed sample ``j`` (0 to 517) is derotated with
``phi_j = phi0 + j * F (mod 2^32)``. The addition of ``F * a0`` is never
stored. A PRACH pass uses phase 0, ``stamp = nc`` and the request's frequency.

The sine and cosine come from a quarter-wave table of 256 entries,
``T[i] = round(2047 * sin(2 pi (i + 0.5) / 1024))``. With ``a = phi[31:22]``,
``q = a[9:8]`` and ``i = a[7:0]``:

=====  =============  =============
q      sin            cos
=====  =============  =============
0      T[i]           T[255 - i]
1      T[255 - i]     -T[i]
2      -T[i]          -T[255 - i]
3      -T[255 - i]    T[i]
=====  =============  =============

The derotated sample is::

    yi = sat16(rhu(xi * cos + xq * sin, 11))
    yq = sat16(rhu(xq * cos - xi * sin, 11))

Interpolators
~~~~~~~~~~~~~

Interpolator ``p`` has four fixed taps (cubic Lagrange, scaled by 256):

===  ======================
p    taps h[0..3]
===  ======================
0    0, 256, 0, 0
1    -14, 210, 70, -10
2    -16, 144, 144, -16
3    -10, 70, 210, -14
===  ======================

Its output ``m`` (0 to 514) is
``z_p(m) = sat16(rhu(h[0] y_m + h[1] y_(m+1) + h[2] y_(m+2) + h[3] y_(m+3), 8))``
for I and Q alike, the signal at capture sample ``a0 + m + 1 + p/4``.

Lanes
~~~~~

The replica sample ``r_m`` (``m`` = 0 to 511) decodes to I and Q values in
{+1, +3, -1, -3}. Lane ``k`` accumulates, for ``m`` = 0 to 511 in order::

    Ci = sat30(Ci + zi * ri + zq * rq)
    Cq = sat30(Cq + zq * ri - zi * rq)

with ``z = z_pk(sk + m)``, starting from 0. ``C_k`` is the lane's sum and
``P_k = Ci^2 + Cq^2`` its power (60 bits, unsigned).

Discriminator
~~~~~~~~~~~~~

The peak lane ``k*`` has the largest power (the lowest ``k`` on a tie). The
early-late pair sits half a sample either side of the peak, with the peak
clamped so that both exist: ``kc = min(max(k*, 2), LANES - 3)``. With
``E = P_(kc-2)``, ``L = P_(kc+2)`` and ``S = E + L``::

    delta = floor((128 (L - E) + S) / (2 S))       (0 when S = 0)
    e_t   = sat16(16 (h0 + kc) + delta - D)

``delta`` is 64 times ``(L - E) / S``, rounded half up, and is read as the
offset from lane ``kc`` in 1/64 sample. For example ``E = 0`` and ``L = 100``
give 64, and ``E = 3`` and ``L = 1`` give -32. The ratio is zero where the early
and late powers are equal, but for the band-limited pulse it is not exactly
the offset in samples, so a user between two grid points settles a little
off its true delay. Model test r3 measures at most 2.9/64 sample at LANES 6,
8 and 12. The error is taken from
the lane's real delay and the unrounded tracked delay, so the rounding of the
grid costs nothing. The quality is the bit length of ``P_(k*)``.

The prompt is lane ``c``'s sum. A first-DMRS job stores it in the state word.
A second-DMRS job whose user has a valid first prompt ``B`` and its own
prompt ``A`` computes the frequency error as follows. With ``m`` the largest
magnitude among ``Ai, Aq, Bi, Bq`` and ``s = max(0, bitlength(m) - 15)``, the
prompts are reduced to ``a = rhu(A, s)`` and ``b = rhu(B, s)`` (both parts;
no rounding when ``s`` = 0), and::

    Zi = ai bi + aq bq
    Zq = aq bi - ai bq

The angle of ``Z`` in 2^-16 turn comes from a 16-step CORDIC. If ``Z`` is 0
the angle is 0. Otherwise it starts from ``(x, y, t) = (Zi, Zq, 0)`` when
``Zi >= 0``, ``(Zq, -Zi, 16384)`` when ``Zi < 0`` and ``Zq >= 0``, and
``(-Zq, Zi, -16384)`` otherwise. Each step ``i`` = 0 to 15 then does::

    if y >= 0: x, y, t = x + (y >>> i), y - (x >>> i), t + A[i]
    else:      x, y, t = x - (y >>> i), y + (x >>> i), t - A[i]

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1,
0`` (``round(65536 atan(2^-i) / 2 pi)``). The angle is ``dphi = t``. The time
between the prompts is ``dn = nc + CP - stamp - CP1 (mod 2^32)``, where
``CP1`` is the first capture's prefix from bit 228 and ``stamp`` the stored
one. When ``dn`` is 0 or at least 2^31 the prompt is not valid. Otherwise the
frequency error in Hz is::

    e_f = sat16(floor((3750 dphi + 8 dn) / (16 dn)))

which rounds ``dphi * 15.36e6 / (65536 dn)`` half up.

Loop filter
~~~~~~~~~~~

Both loops are second order: an integrator of the error, and a state that
integrates the proportional term and the integrator. With the capture's gains::

    acc_t' = sat24(acc_t + ki_t * e_t)
    D'     = sat16(D + rhu(kp_t * e_t + acc_t', 8))

    E_F    = 280 * e_f                      (Hz to NCO steps, 0.14% high)
    acc_f' = sat32(acc_f + rhu(ki_f * E_F, 8))
    F'     = sat32(F + rhu(kp_f * E_F, 8) + acc_f')

When the frequency error is not valid, ``acc_f`` and ``F`` are kept.

The factor 280 converts hertz to NCO steps of ``2^32 / 15.36e6`` = 279.62 per
hertz, so it is 0.14% high. The frequency loop's gain is 0.14% above its
nominal value, which the loop absorbs. It is a property of the arithmetic,
and the C model and the RTL use 280 alike.

Known properties
~~~~~~~~~~~~~~~~

The 518-sample window reaches past the end of the DMRS body (an on-time user
at LANES 6 reads samples ``CP - 2`` to ``CP + 515`` of a body that ends at
``CP + 511``, and a later user reads further), so a user who sends data in
the symbol after its DMRS puts that data into the last products of the
window. The prompts then carry a small term
that the NCO does not explain, and the frequency error moves by a few hertz.
The model's leak test (``make -C model test``, r2's four users at six Doppler
values with data in every symbol around the DMRS) reads 172 of 192 records
within 1 Hz, 5 above 4 Hz and at most 7 Hz, all at the shorter DMRS spacing
of 6,028 samples. With the users silent outside their DMRS (test r2) every
record reads 0 Hz. This follows from the specified window and is not a miss.

Write-back
~~~~~~~~~~

Every DMRS job writes the user's word back with ``phase' = phase + F (nc -
stamp) (mod 2^32)`` (with the frequency before the update) and
``stamp' = nc``, so the NCO stays continuous across the symbols that are not
captured.

- A first-DMRS job stores the prompt and bit 228 (``CP`` = 44), leaves the
  loops as they are and sets the prompt-valid flag. It writes no update and
  no record.
- A second-DMRS job writes ``D'``, ``acc_t'``, ``F'`` and ``acc_f'``, clears
  the prompt-valid flag, and writes one update and one DMRS record.
- A PRACH job takes the best hypothesis ``h*`` over all passes (the first
  one found on a tie, passes and lanes in ascending order), and seeds the user
  with ``D = sat16(16 h* + offset)``, the request's frequency, phase 0 at the
  PRACH capture's stamp and both integrators at 0, and every other bit zero.
  It sets the active flag, clears the prompt-valid flag and writes one update
  and one PRACH record.

Floorplan
---------

The block is a rectangle of about 1.5:1 with its long side east-west, sized
so that cells and macros fill 53% of the core. Release 2.0 has one outline
for both lane counts, sized from the frozen netlists of release 2.0 (section
Release 2.0). At the floorplan the netlists hold 6,704.3 um2 of cells at
LANES 6 and 7,029.0 um2 at LANES 8, before the scan flops are swapped in and
without the taps, and the macros take 9,983.0 um2. Their mean, 16,849.7 um2,
fills 53% of 31,792 um2. At 1.5:1 that is 145.6 um high, which rounds up to
544 rows of 0.27 um (146.880 um), and 31,792 um2 over that height gives
4,008 sites of 0.054 um (216.432 um), 1.47:1. The rows are counted in
groups of eight, so that a macro flush with the north edge has its pins on
the routing tracks in either orientation. With a margin of 1.08 um on each
side the die is 218.592 by 149.040 um (32,579 um2).

==========  ==============  ==============  =================
Lane count  Cells and       Share of the    Band of the
            macros (um2)    core            layout check
==========  ==============  ==============  =================
6           16,687.3        52.49%          52% to 54%
8           17,012.0        53.51%          52% to 54%
==========  ==============  ==============  =================

Releases 1.0 to 1.3 have the outline of release 1.0 (core 225.342 by
149.040 um, 552 rows by 4,173 sites, die 34,398 um2), sized from release
1.0's LANES 6 netlist of 7,818 um2 of cells. The register-bank clock gates of
release 1.2 and the constant flops that release 2.0 removes took the
netlists below 53% of that core. A release 2.0 block therefore does not fit
a release 1.x instance slot, nor the reverse.

The seven macros stand in one band along the north edge, flush with it,
because at 84 um they leave no room for a second row. The SRAMs have all
their pins on one vertical edge, so they go in face-to-face pairs that share a
16 um channel between pin faces, with the 2 um halos inside that width, while
the backs of neighbouring pairs abut:

====================  ============================  =============
Part of the band      Width                         Total
====================  ============================  =============
u_cap0, u_cap1        16.72 + 16 + 16.72            49.44 um
u_rep0, u_rep1        16.72 + 16 + 16.72            49.44 um
u_rep2, u_rep3        16.72 + 16 + 16.72            49.44 um
u_state               16 + 33.25                    49.25 um
====================  ============================  =============

The band needs 197.6 um of the 216.4 um core, and the 18.9 um left over
widens the channel in front of u_state in the northeast corner. Each SRAM is mirrored so that its clock pin comes to the south side of
the band (MX where the pins face west, R180 where they face east), next to
the logic and to the clock tree. The channels hold each SRAM's input and
output registers, the shared write bus and the first read mux of a pair, and
soft blockages keep other logic out of the channel mouths.

The logic band below is 62.9 um high and follows the data from west to east:
ingress and the parser under the capture pair, then the sample reader and
derotator, the interpolators, the lanes under the replica pairs, the
discriminator and loop filter under u_state, and the egress at the east edge.
The ingress pins are on the west edge below the band, with ``rst_core_n``
near the southwest corner, both egress ports are on the east edge, and
``scan_en``, ``scan_in`` and ``scan_out`` are on the south edge. ``clk_core``
enters at the southwest corner, where the cluster spine ends. The pins keep
release 1.0's edges and order, and their positions follow the outline: an
ingress or egress pin keeps its depth below the north edge, ``rst_core_n``
its height above the south edge, and a south pin its share of the core
width. The chains are stitched in 16 columns of equal flop count from west
to east, which are narrow where flops are dense, so each chain's
``scan_in`` and ``scan_out`` pair sits at the middle of the span that its
column covers in the global placements of both lane counts, and
``scan_en`` between the columns of chains 7 and 8. The pin file is
generated from those placements, so it is written again whenever the
netlists change.

Signals and clocks use M1 to M7. The power grid has M1 and M2 rails, M5 and
M6 straps over the whole core and the SRAMs (which join their M4 supply pins
by vias), and M8 and M9 straps that bring the supply in from the block pins
on M9. The M9 pairs are centred across the core, so that the east edge is as
near a supply pin as the west.

At 53% the cells fill only about 40% of the rows below and between the
macros. Global placement therefore spreads them at a uniform density over
all the rows. In release 1.3 a fixed target density of 0.60 packed them
towards the middle and left the west quarter of the logic band, under the
capture pair, empty but for spare cells. The only empty places in the
placement are the halos, the channel mouths and the strip behind u_rep3.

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

The plan counted on about 50,000 placed cells, and the block exceeds
that before any layout step. The synthesized netlist holds 53,588 cells, of
which the six lanes take 6,251 (about 1,040 each) and the four interpolators
4,984. The discriminator, at 10,349, is nearly as large as the lanes and interpolators together, and the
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

These are release 1.0's figures. With the SRAM clock buffers and the lower
slew target of the clock tree (section Clocking and reset) the head's LANES 6
layout holds 59,762 routed cells of 8,922.9 um2, 440 of them in the clock
tree, and the LANES 8 layout 62,542 of 9,329.5 um2, 466 in the clock tree,
with 8,234 synthesized cells in the eight lanes (``make unit-area`` on the
layouts of runs tfe-lanes6 and tfe-lanes8).

Release 1.2's bank clock gates (section Register-bank clock gates) take the
banks' feedback multiplexers out of synthesis, which then gives 45,912 cells
at LANES 6 and 48,406 at LANES 8, with the same 12,069 and 12,488 flops.
The routed LANES 6 block holds 50,312 cells of 8,106.0 um2, of which 476 are
spare cells and 3,311 repair, rebuilt and hold cells of the layout flow,
and the LANES 8 block 52,832 of 8,496.2 um2, with 578 spares and 2,697 such
cells (``make unit-area`` on the layouts of the release 1.2 runs tfe-lanes6
and tfe-lanes8).

Release 2.0 takes out the flops that loaded a constant and synthesizes at
high effort, which gives 43,649 cells at LANES 6 and 45,825 at LANES 8. The
routed LANES 6 block holds 47,556 cells of 7,851.8 um2, with 544 spares and
2,662 repair, rebuilt and hold cells of the layout flow, and the LANES 8
block 50,240 of 8,219.3 um2, with 544 spares and 3,012 such cells (``make
unit-area`` on the layouts of the release 2.0 runs tfe-lanes6 and
tfe-lanes8).

Release 2.1's adders and egress flags give 44,984 synthesized cells at
LANES 6 and 47,298 at LANES 8. The routed LANES 6 block holds 49,268 cells
of 7,963.3 um2, with 544 spares and 3,371 repair, rebuilt and hold cells of
the layout flow, and the LANES 8 block 51,922 of 8,371.0 um2, with 561
spares and 3,748 such cells (``make unit-area`` on the layouts of the
release 2.1 runs tfe-lanes6 and tfe-lanes8).

Clocking and reset
------------------

``clk_core`` is the only clock, at 813.8 ps in the func mode and at 10 ns in
the shift mode, which covers the shift with ``scan_en`` at 1 and the changes
of ``scan_en`` to and from the capture. Every flop is a scan flop on one of 16
chains, stitched by location after global placement and balanced to within
10% of each other. The streaming units (sample reader, derotator,
interpolators, lanes) and the post-processing units (discriminator and loop
filter) each sit behind a clock gate whose enable comes from a register in
the scheduler and whose test enable is ``scan_en``. Reset holds both gates
open, as it holds every bank gate (section Register-bank clock gates).

The insertion delay from the clock pin to every flop and SRAM clock pin may
be at most 350 ps, and the skew at most 80 ps, because the cluster spine
balances all 16 instances. The budget is spent as follows, as an estimate
before the tree is built:

==========================================  ===========
Part of the clock path                      Estimate
==========================================  ===========
trunk on M6/M7, corner to sink centroid     about 130 ps (160 um, four buffers)
tree below the trunk, four levels           about 150 ps
margin to the 350 ps limit                  about 70 ps
==========================================  ===========

The SRAM clock pins join the register tree rather than a tree of their own,
so that the SRAMs are clocked with the registers that feed them. The tree is
built with a skew bound of about half the 80 ps limit, because 5% OCV on 300
ps of insertion already costs 30 ps between two sinks. That leaves almost no
useful skew for the one-cycle loops, which must close as written.

Each SRAM clock pin gets a buffer of its own on the parent net of the
nearest free-running leaf, so that the SRAM is clocked at that leaf's time
without loading it. Release 1.0 hung the pins on the leaves themselves, and
the two capture SRAMs on one leaf with 50 ingress flops took those flops to
57.9 ps of clock slew at TT against the sign-off's limit of 60 ps. The tree
builder now aims its leaves at 50 ps, estimated from placement, instead of
60. Routed and extracted, the worst clock pin then reads 36.3 ps at TT at
LANES 6 and 37.5 ps at LANES 8 (release 2.1, runs tfe-lanes6 and tfe-lanes8), which
leaves about 23 ps for what a later change to the placement can add.

The tree builder balances the branches behind the bank gates against the
free-running flops, so every flop sits about nine cells below the clock pin
(the four trunk buffers, a gate or a buffer in its place, and the levels
below it), and the builder evens out the rest with its choice of leaf
buffers. In release 1.2 it took 515 BUFx4 leaves at LANES 8 as delay, and
two flops of one loop on sibling leaves then saw their clocks up to 20 ps
apart: the NCO pair's launch flop hung on a BUFx4 leaf (39.9 ps) and its
capture flop on a BUFx12f leaf (19.4 ps). From release 2.0 the registers of
each one-cycle loop take one BUFx12f of their own, which the builder keeps
and balances as a sink: the NCO's ``freq`` and ``phase`` registers, and the
product and sum registers of each rail of each lane. Launch and capture of a
loop then share their whole clock path, and the loop pays only the OCV of
that buffer. The builder's other leaves are BUFx12f too. A shallower path
for the free-running flops alone was tried and set aside: without the
builder's insertion balancing they sit at six cells, but its skew rises to
224 ps, and building the gates' trees first gives 11 to 15 cells and about
330 ps of insertion (cts stage estimates at LANES 8, release 1.2's
placement).

The reset is synchronous. ``rst_core_n`` is registered at the port and once
more for distribution, and the units see an active-high reset after those
two registers.

The TFE has one clock domain and one reset, so the requirements' tests of
several resets together, and of a reset in each cycle of a transfer between
clocks, have nothing to act on here: no other reset can be asserted with
``rst_core_n`` and no transfer crosses between clocks. The reset is tested
alone, in mid-traffic on every port, with a transfer in the first cycle after
it ends, at its minimum length of 4 cycles and from a random start state.

Register-bank clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds clock gates to register banks after the RTL freeze. The
reason is power. At the workload on the sign-off's corner, release 1.1 spends
15.14 mW of the block's own power at LANES 6 (15.91 mW at LANES 8), and the
clock tree and registers take 89% of it. The ingress, capture, scheduler,
replica, state port and egress, about 5,700 flops, take every clock edge,
although a sample arrives once in 72 cycles (80 at 1,228.8 MHz) and most of those registers load
once per packet, job or record. The run record *Power by unit, register bank
and clock-tree level* gives the figures per unit and per bank, with each
bank's enable duty from the workload's activity and the saving that a gate
would give.

A bank is a group of flops with one load enable. A bank gets a gate when it
holds about 16 flops or more and its enable is rare, which is the case for
configuration, packet and replica staging registers, the state port's
write-back, prefetch and reply words, the scheduler's per-capture and per-job
registers, each entry of the two egress FIFOs, and the large per-job slots
of the sample reader, derotator and loop filter behind the stream and post
gates. At LANES 6 synthesis gives 81 bank gates with 7,069 of the 12,069
flops behind them. Streaming pipelines and counters that load in most cycles
stay on the free clock, as does the discriminator up to release 2.1 (section
Release 2.2, Bank clock gates). Release 1.2 also left the
capture SRAMs' read data, the ingress beat register and the egress port
registers on the free clock. Release 2.0 gates the first three (section
Release 2.0). The update port's gate takes its enable from ``upd_ready`` and
the beat register's from ``s_axis_tvalid``. Such an enable has the port's
budget (section Timing budgets) less the gate's earlier clock and its setup,
about 165 ps for ``upd_ready`` and 260 ps for ``s_axis_tvalid`` at SS at
813.8 ps (300 and 390 ps at release 2.0's clock), and needs about 60 ps for
the port buffer and one or two gates. The result port
register stays on the free clock up to release 2.1.

Every gate is an instance of the clock gate wrapper (the kit's ICG cell), in
the unit that owns the bank. Its enable is exactly the bank's load condition,
and the bank's registers then load on every edge of the gated clock without
a feedback multiplexer. The wrapper ORs ``rst`` into the latch enable, so
every gate, the two unit gates included, is open in every reset cycle. Its
test enable is ``scan_en``, so every gate is open in the shift mode. A gate
inside the stream or post domain takes that domain's gated clock, so it
closes with its unit as well.

Enable timing
^^^^^^^^^^^^^

The gate samples its enable on the rising edge at its own clock pin, which
sees the clock earlier than the registers behind it by the delay of the
gate and its small tree. That is one or two buffer levels for most banks and
up to about 110 ps at SS for the largest (the loop filter's slots). With the
ICG's enable setup of 86 to 90 ps at SS, an enable path has about 587 ps at
SS at 813.8 ps, against 787 ps for a register-to-register path. Enables are
taken from registers of the same unit or from shallow logic on them. The
deepest are the scheduler's job take and accept terms, the 32-bit compares
of the longest job and capture, and the derotator's and loop filter's job
accept, which settles about 520 ps after the clock at SS. Where an enable
depends on a request from another unit (``wb_valid`` from the loop filter,
the FIFO pushes of the egress), that request already arrives from a
register. The sign-off times each gate's enable as a clock-gating setup and
hold check at every corner, and ``make closure-paths`` reports each gate's
enable slack at SS and FF as a group of its own beside the one-cycle loops.

Placement and the clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The placer puts each gate beside its bank, because a gate's only loads are
the bank's clock pins. The tree is built from the clock's source below the
fixed trunk, as in release 1.1, and the tree builder treats each gate as a
node of the tree. It balances the branch behind each gate and the
free-running flops against each other, so the insertion and skew limits
(350 ps and 80 ps to every flop and SRAM clock pin) hold through the gates.
The earlier trial of a separate tree on each gate's output net (run
cts-l6-gated) did not do this. Its gated branches were left unbalanced,
with 268 ps of setup skew and 4,982 hold buffers, whereas a tree built from
the source balances the gated branches, as it has balanced the two unit
gates since release 1.0.

The SRAMs run on every edge, so each SRAM clock pin takes a buffer of its
own on a net of the free-running tree. Most registers that write an SRAM now
sit behind gates (the replica's write data, the state port's write-back word
and the capture's write registers). A write data path is short (clock to
output and one inverter, about 53 ps at FF) against the SRAM's hold time of
50 ps, so the SRAM must not be clocked after its writers. The layout flow
therefore tries each SRAM's buffer on every free-running tree net within
60 um of its clock pin and keeps the net that clocks it nearest to 25 ps
before the earliest of its writers, by the estimate at SS after the tree is
built. Reads lose nothing by an earlier SRAM clock, and the write paths keep
over 50 ps of setup. Hold into the SRAM pins is then repaired on the routed
block with the block's hold margin (section Timing budgets), which also
covers the SRAM views being typical only. ``make
closure-paths`` lists the SRAM pins among its kinds, and the sign-off's hold
at FF covers them.

Reset, scan and the mode change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every gate is open while ``rst`` is high, so a bank with a reset branch
takes its reset value on the next edge, exactly as before, and a bank
without one takes the clock as well. A bank without a reset holds an
unknown value until its first load, as it did, and nothing reads such a
bank before that load. Under the four-state rule the gates' latches hold an
unknown only until ``rst`` is known, which is two edges after the clock
starts (the reset synchroniser). From then on every gate is open for the
rest of the reset, so the reset runs of 4 cycles cover the gated banks as
well. In the shift mode ``scan_en`` opens every gate, so every chain shifts
through the gated banks. Moving between the modes changes only ``scan_en``,
which the gates sample in their latches while the clock is low. The shift
mode times that change at the shift clock (section Timing budgets).

Timing budgets
--------------

The func period is 813.8 ps at SS (0.63 V, 100 C), with 27 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% OCV on cells and nets (10% on
the SRAMs, whose views are typical only). Port delays count from the mean
clock arrival at the registers.

=====================================  ==========  ==========================
Path class                             Budget      Rule
=====================================  ==========  ==========================
register to register                   787 ps      one cycle less uncertainty
ingress pin to port register           427 ps      360 ps outside, register next to the pin
``s_axis_tready`` to pin               427 ps      from a register next to the pin
``upd_data``, ``upd_valid`` to pin     337 ps      450 ps outside, register next to the pin
``m_axis_*`` to pin                    382 ps      405 ps outside, register next to the pin
``upd_ready`` to load enables          337 ps      ready drives the port register and the FIFO pop
``m_axis_tready`` to load enables      382 ps      ready drives the port register and the FIFO pop
SRAM read to channel register          787 ps      240 ps clock to output (218 ps typical, +10%)
sample broadcast, replica mux hops     787 ps      registered at both ends of the hop
bank enable to clock gate              about 587   one cycle less the gate's earlier clock and its setup
``upd_ready`` to the update port gate  about 165   337 ps less the gate's earlier clock and its setup
``s_axis_tvalid`` to the beat gate     about 260   427 ps less the gate's earlier clock and its setup
=====================================  ==========  ==========================

Every endpoint keeps at least 6 ps of hold at FF beyond the 8 ps of
uncertainty, because a top that times the block flat, with its netlist and
extraction, reads hold inside it 4 to 6 ps worse than the block's own
sign-off does. The layout flow therefore repairs hold to 11 ps on global
routes and to 12 ps on the routed block, which adds the 5 to 6 ps by which
each stage's timing differed from the sign-off's (run record *Repair
margins and the cells that the flow adds*).

The shift mode runs at 10 ns with the same uncertainty and derates. Every
input and output has 4,000 ps outside the block and a minimum delay of 0.
The func mode holds ``scan_en`` at 0. The shift mode leaves it free, so its
paths to the SE pin of every scan flop and to the test enable of every clock
gate are timed for setup and hold, and so is the change between shift and
capture when both edges come at the shift clock. The layout flow repairs
hold on ``scan_en``, as on ``scan_in`` and the ingress ports, against an input
that arrives 10 ps early, because it reaches flops behind clock gates.

The two one-cycle loops are the NCO phase accumulate and each lane's
accumulate with its reload at the user boundary. They take no timing
exception. The product and the reload value are registered ahead of the
adder, so each loop holds one 30- or 32-bit add, its saturation and a 2:1
mux. SLVT cells are at most 25% of all cells and are kept for these loops and
the hops that need them.

Units
-----

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
tfe                    ports, unit instances, clock gates, reset registers
tfe_ingress            skid buffer, sample and packet split, packet parser
tfe_capture            sample packing, capture SRAMs, framing, guard writes,
                       sample counter, stamps, drop count
tfe_scheduler          capture queue, job order, prefetch, PRACH passes,
                       throughput counters
tfe_sample_reader      window read and realignment to one sample a cycle
tfe_derotator          start phase multiply, NCO, sine and cosine, complex multiply
tfe_interpolator       one fractional delay, four taps (four instances)
tfe_replica            replica SRAMs, bank mux, replica delay line
tfe_lane               interpolator and replica-delay select, multiply, accumulate
tfe_discriminator      powers, peak, early-late, CORDIC, frequency error
tfe_loop_filter        both loops, write-back word, update and record
tfe_state              u_state port, flags, hold entries for users in flight,
                       build identification
tfe_egress             update and result FIFOs and port registers
tfe_sram_256x128       wrapper of fakeram_256x128
tfe_sram_64x256        wrapper of fakeram7_64x256
tfe_clock_gate         wrapper of the kit's ICG cell, open in reset, test enable from scan_en
=====================  ==========================================================

``LANES`` sets the number of lanes (6 to 12). Each lane adds a quarter sample
of pull-in range, and a DMRS job stays within 560 cycles at any ``LANES``
because the window length does not depend on it.

The two one-cycle loops are the NCO phase accumulate and the lane
accumulate with its reload at the user boundary. Both take a new input every
cycle, so they close in one cycle without a timing exception. The product
and the reload value are registered ahead of the adder.

Eight-lane derivative
---------------------

The derivative is the same RTL built with ``TFE_LANES`` defined to 8, for the
same instance slot as release 1.0. Its ports, configuration packets, records,
updates, memories, clock and modes are those of release 1.0. Only the grid of
delay hypotheses is wider, and it reaches a quarter sample further on each
side of the tracked delay.

Grid and discriminator
~~~~~~~~~~~~~~~~~~~~~~

The rules of the Grid and Discriminator sections hold as written. With
``c = 4`` a DMRS job's first hypothesis is ``h0 = Dq - 4``, so the eight lanes
test the rounded tracked delay from one sample early to three quarters of a
sample late. The figures that depend on ``LANES`` are:

================================  =====================  =====================
Figure                            LANES 6                LANES 8
================================  =====================  =====================
hypotheses around ``Dq``          -3/4 to +1/2 sample    -1 to +3/4 sample
centre and prompt lane ``c``      3                      4
clamped peak lane ``kc``          2 to 3                 2 to 5
early and late lanes              0 and 4, or 1 and 5    0 and 4 up to 3 and 7
replica delay ``sk``              0 to 2                 0 to 2
window                            518 samples            518 samples
one DMRS job                      at most 560 cycles     at most 560 cycles
================================  =====================  =====================

The window does not depend on ``LANES``. An on-time user reads samples
``CP - 2`` to ``CP + 515`` at both lane counts, and at both the lanes take
interpolator outputs up to 513 of the 515. A DMRS job therefore streams 518
samples and switches users in at most 40 cycles, as in the Schedule section.
The discriminator takes the peak among eight powers, and the early-late pair
follows the peak over four positions instead of two. The record's peak lane
reads 0 to 7.

A PRACH pass tests eight hypotheses in the same 518 cycles, so a job of
``NP`` passes covers ``2 NP`` samples. The request check in the TFE interface
document uses ``LANES``, so a request whose last pass would start past
sample 507 with eight lanes is rejected, even where six lanes would accept
it.

Pull-in
~~~~~~~

A user is late when its true delay is later than the tracked one, and the
pull-in range is the largest starting error, on each side, from which a lone
user is still tracked:

=========  ==============  ==============  ============
LANES      late            early           in all
=========  ==============  ==============  ============
6          117/64 sample   130/64 sample   3.86 samples
8          133/64 sample   146/64 sample   4.36 samples
=========  ==============  ==============  ============

The figures come from the test pullin of ``make -C model test``. It runs one
user at a time for 40 slots with the NCO on its Doppler, at eight delays
across one sample, steps the starting error out by 4/64 sample and then by
1/64, and calls a user tracked by the tolerances of test r3 (mean delay over
the last 8 slots within 4/64 sample, frequency within 5 Hz). Each side grows
by one lane, 16/64 sample, from six lanes to eight. The early side reaches
further at both lane counts because ``c = floor(LANES / 2)`` puts one more
lane before the centre than after it. At both lane counts the outermost
lane still sees the edge of the correlation peak from about 1.3 samples away,
so each side reaches that far beyond the grid. For example, a user at
3 + 21/64 samples that starts 128/64 sample late or 140/64 sample early is
pulled in at LANES 8 and lost at LANES 6, as the same test checks.

These ranges are those of a lone user well above the noise. Among many users
at equal power the far edge of the peak is weaker than their interference,
and the reach is shorter. The grid case of the eight-lane bench therefore
starts its four pull-in users (6 and 37 at 128/64 sample late, 9 and 25 at
140/64 early) at four times the others' amplitude. Its case file lists
their delay error slot by slot. At LANES 8 all four end within 6/64 sample
after four slots, and the same stream through the model at LANES 6 leaves
them 157/64 to 182/64 sample off.

Layout
~~~~~~

The derivative has the same outline, macro band, pins, supply pins and
clock trunk as LANES 6, so that either drops into the same instance slot.
The pins come from the same pin file, and ``make abstract-check`` compares
the two abstracts shape for shape. In release 1.1 the two extra lanes added
391 um2 of cells at the floorplan in release 1.0's outline, which then
started at 54.1% against 53%. From release 2.0 one outline is sized for
both lane counts (section Floorplan), and they start at 52.49% and 53.51%.

Nothing is fenced, and the lanes follow their data as at LANES 6. The
register centroids at the ``place`` stage of the layouts of runs
tfe-lanes6 and tfe-lanes8 put the interpolators west of the lanes (x 42 to 78 um), next to the
sample reader and derotator that feed them from the capture pair, and the
discriminator east of them (x 144 to 149 um), where the sum bus is short. The
lanes stand in one column below the replica pairs whose mux feeds them all.
At LANES 6 their centroids lie at x 101 to 106 um and y 9 to 50 um; at
LANES 8 at x 85 to 115 um and y 7 to 52 um, with the two extra lanes at the
south and north ends of the column (lanes 6 and 7 at y 7 and 52 um). The
broadcast from the interpolators and the replica mux therefore reach eight
lanes over about the same height as six, and the column grows sideways.

At the global route both lane counts start with about 1,400 gcell edges
over and end with none (7,720 tracks at first at LANES 6, 8,371 at LANES 8).
The worst placed paths are the same kinds at both lane counts: the replica
code into the lane products and the derotator products.

Throughput
~~~~~~~~~~

The eight-lane bench is release 1.0's testbench with its twelve runs, reading
the cases that the C model writes at LANES 8. The workload run gives:

=================  ==========  ==========  ==========
Figure             Limit       LANES 6     LANES 8
=================  ==========  ==========  ==========
``user_cycles``    560         519         519
``symbol_cycles``  39,456      33,540      33,582
=================  ==========  ==========  ==========

The limit on ``symbol_cycles`` holds for a capture with no PRACH job ahead of
it (section Schedule).

The figures come from ``signoff run signoff/tfe.toml --only
lock,design,bench`` on the RTL, testbench and cases of commit af58992, with
``-D lanes=8`` for the derivative (run tfe-lanes8). All twelve runs pass at
both lane counts. ``symbol_cycles`` grows by 42 cycles because the
discriminator works through two more lane powers after the last job of a
capture, where no following stream hides them. On the same RTL and cases,
``--only coverage,mutants`` with ``-D lanes=8`` reaches 99.3% of the lines
(1,404 of 1,414) and 96.1% of the branches (719 of 748), and the benches
catch 28 of 30 mutants and 15 of 20 in control logic.

Build identification
--------------------

Release 1.3 added a build identification to the read command after the RTL
freeze, as a metal-only change on release 1.2's layout. The two builds answer
the same packets on the same ports, yet the PRACH request check, the
hypotheses of a PRACH pass and the peak lane of a record depend on
``LANES``, so the controller must know which build it talks to (TFE
interface, opening section). A read of target 8 returns status 0 and a word
with the lane count and the build's revision, while targets 9 to 15 keep
status 2 and a zero word. The TFE interface document (section Build
identification) gives the fields with their values at both lane counts, and
what a controller learns from the status 2 that releases 1.0 to 1.2 return.

==========  ====================  ==============================================
Bits        Field                 Made by
==========  ====================  ==============================================
[7:0]       lane count            ``LANES``
[15:8]      base-layer revision   constant, 8'h21 for release 2.1's base layers
[19:16]     metal revision        four kit AND gates (tfe_metal_revision)
[31:28]     word format           constant, 1
others      zero
==========  ====================  ==============================================

In the RTL the ingress gives status 2 to a read of targets 9 to 15 only, and
tfe_state reads the state SRAM for targets 0 to 3 alone. The word
(``build_id`` in tfe_state) is ORed into the zero word that the reply's data
select gives for targets 8 to 15. A reply with a nonzero status has its data
word cleared, so only target 8 keeps the word.

Metal revision
~~~~~~~~~~~~~~

From release 2.0 each bit of the metal revision comes from a kit AND gate
(``AND2x2``) that tfe_metal_revision instantiates, with input B tied high
and input A tied to the bit's value, 0 in release 2.0. Synthesis keeps
instantiated cells, and the layout flow gives each input a tie cell of its
own, places the gate with its tie-low and tie-high cells beside the reply
value register of its bit (``reply_value[16]`` to ``reply_value[19]`` in
tfe_state) and keeps all three as placed. ``make spare-cells`` lists the
gates with their tie cells and positions.

A metal-only change sets a bit to 1 by moving the gate's A pin from its
tie-low cell onto the net of the tie-high cell that drives B, a wire of a
few um on M1 and M2 beside the gate, and leaves the tie-low cell
unconnected. No cell moves. The same change raises ``METAL_REVISION`` in
tfe_state, which the gates take as their parameter, and
``TFE_ID_METAL_REVISION`` in the C model, so that the cases and the
equivalence proof follow the layout. A change on new base layers gives the
base-layer revision of its own release, and a change of the field layout
gets a new word format.

In release 1.3 every gate of the word was a spare cell wired in by new
metal, and its metal revision of 1 came from four spare gates, each on a tie
net (release 1.3's metal-only change record).

Release 2.0
-----------

Release 2.0 changes the RTL after the freeze for area and power, for the
reason given in the run record of release 1.3 (section Findings of the
review of release 1.2). Synthesis keeps every register as written, so that
the sign-off's register pairing holds, and 317 flops at each lane count
loaded a constant from a tie cell: 129 um2 with their ties and 96 uW of
clock-pin power at LANES 6. Release 2.0 writes those fields as constants,
so that no flop loads a constant and no adder adds a zero product, and
changes nothing else in the function. At the ports the build
identification word changes, ``upd_data[63:56]``, which were always zero,
are now wired to zero, and ``upd_data`` holds its last word while
``upd_valid`` is low outside reset (section Tighter enables).

========================================  ==========  ==============================
Field                                     Flops out   Now
========================================  ==========  ==============================
interpolator tap products                 214         a zero tap has no register and
                                                      no adder input, and the zero
                                                      low bits of a tap's factor of
                                                      two are not stored
loop filter's write-back word, top bits   27          wired to zero
update word, top byte                     8           wired to zero
record word, kind byte and zero nibble    10          two kind bits stored
frequency error in steps (times 280)      3           stored as times 35, the
                                                      factor 8 added at the
                                                      multiplier
reply header, bits 63 to 16               48          wired to zero
sample reader's prefix (0, 36 or 44)      8           two bits stored, DMRS job and
                                                      long prefix
update FIFO and port register, top byte   72          not stored, ``upd_data[63:56]``
                                                      wired to zero
state port's pending write-back word      27          not stored
========================================  ==========  ==============================

The last two rows are registers that loaded the new constants from the
registers before them. With the capture's new read register (below) the
LANES 6 netlist holds 11,668 flops against 12,069 in release 1.3, and the
LANES 8 netlist 12,072 against 12,488. Release 1.3's synthesis dropped 15
low bits of the discriminator's ``prompt_bits`` at LANES 6, which no output
reads, and release 2.0's keeps them at both lane counts.

Tighter enables
~~~~~~~~~~~~~~~

Five registers on the free clock loaded in every cycle but rarely changed
(release 1.3's bank table). Three of them take a clock gate of their own in
release 2.0:

==========================  =====  ==============================================
Register                    Flops  Loads
==========================  =====  ==============================================
``u_capture.rd_data``       128    in the cycle after a read (``read_done``), and
                                   holds the word while the sample reader takes
                                   its four samples
``u_egress.upd_fields``     56     when a word leaves the update FIFO
                                   (``upd_pop``)
``u_ingress.beat_data``     37     on a transfer (``s_axis_tvalid`` and
and ``beat_user``,                 ``s_axis_tready``)
``beat_last``
==========================  =====  ==============================================

The replica's delay line ``rep_data`` (16 flops) and the result FIFO's count
(5 flops) stay as they were, since their enables would need more logic than
the flops save. The update port now holds its last word while
``upd_valid`` is low outside reset, where release 1.3 reloaded a stale FIFO word in
every such cycle (TFE interface, section Reset). The block has 86 clock
gates.

RTL freeze
~~~~~~~~~~

The RTL of release 2.0 is frozen at both lane counts. All twelve bench runs
pass at both lane counts against the locked testbench. The outline of
section Floorplan is sized from these netlists.

Release 2.1, the 1,228.8 MHz grade
----------------------------------

Release 2.1 runs ``clk_core`` at 813.8 ps (1,228.8 MHz, 80 times the sample
rate), 11% faster than release 2.0, with every other target as before. The
port budgets, uncertainties and OCV stay in ps, because the channelizer's and
the cluster's wires do not get faster, so each port path loses the whole
90.4 ps. The loops stay in one cycle, and a symbol still fits the 39,456
cycles of the throughput target, now 32.1 us of the 35.7 us symbol (43,840
cycles). Release 2.0 stays buildable at its commit as the 1105.92 MHz grade
(README, section Releases).

Trial at 813.8 ps
~~~~~~~~~~~~~~~~~

We first synthesized and laid out release 2.0's RTL at 813.8 ps at both lane
counts, with the scan flops, clock gates, OCV and uncertainty of the sign-off
(run speed-trial, sign-off timing and ``make closure-paths`` on the routed
blocks). Both lane counts met the clock, but the update port did so with
2.9 ps at LANES 6. That run is the reason for the RTL changes of release 2.1.
The table gives the worst setup slack of each class at SS, in ps, for
release 2.0 at its own clock (record runs) and for its RTL at 813.8 ps.

=================================  ===============  ===============
Class                              2.0 at 904.2     2.0 at 813.8
                                   L6 / L8          L6 / L8
=================================  ===============  ===============
NCO phase loop                     117.9 / 103.7    108.8 / 107.4
lane accumulate, worst lane        78.4 / 53.8      85.5 / 79.7
lane reload, worst lane            333.9 / 294.7    180.4 / 196.3
lane multiply                      49.7 / 32.6      27.0 / 37.1
interpolator products              39.9 / 39.4      24.5 / 31.4
derotator products                 46.9 / 43.8      25.3 / 44.6
discriminator and loop filter      44.8 / 35.4      22.8 / 29.4
sample broadcast, worst hop        394.8 / 377.2    309.7 / 298.0
replica bank mux, worst hop        340.9 / 278.5    267.7 / 261.7
SRAM read                          297.9 / 343.1    248.2 / 251.0
``upd_ready`` to ``upd_valid``     over 104 / 82    2.9 / over 40
``upd_ready`` to the port gate     91.1 / 142.9     31.5 / 40.9
bank gate enables, worst           49.7 / 42.7      49.7 / 49.6
=================================  ===============  ===============

The loops gained from the 90 ps cut rather than lost, because synthesis and
the layout's repair worked them harder at the new clock, with more LVT and
SLVT cells on them. Every register-to-register class kept at least 22 ps.
Only the port paths, whose outside part is fixed, came near zero.

Period budget
~~~~~~~~~~~~~

A register-to-register path at SS has 813.8 ps less the following, read
from the LANES 6 trial's worst lane path:

====================================  ==========  ===================================
Part                                  SS (ps)     Note
====================================  ==========  ===================================
setup uncertainty                     27          the specification's
clock cost (skew and OCV less CRPR)   1 to 15     about 1 on a loop's own leaf buffer
clock to output, SDFHx1 QN            about 135   loaded, 5% derate included
setup, SDFHx1                         16 to 39    39 on ``upd_nonempty``
data, 5% derate included              601 to 634  what is left
====================================  ==========  ===================================

An input port path has the period less its outside delay from the mean clock
arrival, less the uncertainty, the capture flop's setup and its clock's
offset from the mean (up to 30 ps). For ``upd_ready`` that is
813.8 - 450 - 27 - 36 - 30 = 271 ps at worst, of which the port buffer takes
about 22 ps and the hold buffers that the fast corner needs on a short input
path about 105 ps, which leaves about 144 ps, or three to four gates, of
logic. A clock gate's enable has in addition the gate's earlier clock (one
or two buffer levels, 80 ps for the port gates and up to 110 ps for the
largest bank) and the ICG's setup of 86 to 90 ps at SS, so about 165 ps for
``upd_ready``, 260 ps for ``s_axis_tvalid`` and 587 ps for a bank's
enable.

Changes by class
~~~~~~~~~~~~~~~~

=================================  ==============================================
Class                              Change in release 2.1
=================================  ==============================================
NCO phase loop                     the 32-bit add is a Sklansky prefix adder
                                   (tfe_adder), five merge levels in place of the
                                   ripple and carry-select that synthesis chose
lane accumulate                    the add is split at the product's width
                                   (tfe_accumulate): the low 19 bits in a prefix
                                   adder, the high 11 bits taken from the sum, its
                                   increment or its decrement, with the overflow of
                                   each decided from the sum register beside the
                                   low add, so only a 3:1 select waits for the carry
``upd_ready``, ``m_axis_tready``   each FIFO keeps its emptiness in a register
                                   (``upd_nonempty``, ``res_nonempty``), so the
                                   ready meets one flag on its way to the read
                                   pointer, the valid flop and the port register's
                                   load or gate; the pointer compare moves a cycle
                                   ahead, where it only feeds that register
multipliers, discriminator,        none: 22 ps or more at the trial, and synthesis
loop filter, hops, SRAM paths      and repair close them with the threshold mix
bank gate enables                  none: 49 ps or more
=================================  ==============================================

A registered ready at the ports was weighed and is not needed. With the
flag in a register, ``upd_ready`` reaches its endpoints through one or two
gates, well inside the 170 ps above, so the ports keep the valid/ready rule
of the TFE interface with the port registers loading straight from the
ready, and no port changes. The pipeline outside the loops keeps its stages,
so no latency in cycles changes. The C model and the cases change only in
the identification word (section Build identification).

Both adders give exactly the sums and saturation of release 2.0. ``make
adder-proof`` proves ``tfe_accumulate`` equal to the saturating add as
release 2.0 wrote it, and ``tfe_adder`` equal to ``+`` at 19 and 32 bits,
with SAT miters, and ``make adder-proof-fails`` shows the proof failing on a
copy with the upper saturation always taken and on one with a wrong merge.
The sign-off's equivalence check then proves each netlist against this RTL.

Synthesis did not keep the prefix structure. It rebuilt both adders from
their gates, mostly as runs of full adder cells, so the NCO's worst loop
path at LANES 6 holds six ``FAx1`` cells in a row and the lanes' high part
also waits on the carry through full adders. The loops still close with
45 ps or more at SS, but the NCO has less slack than release 2.0's RTL had
in the trial. The lane split helps most lanes (four of six above 97 ps at
LANES 6) and not the worst one:

==============================  ==============  ==============  ==============
Loop at SS, LANES 6 (ps)        2.0 RTL, trial  2.0 adders      release 2.1
==============================  ==============  ==============  ==============
NCO phase                       108.8           56.2            45.6
worst lane                      85.5            67.0            57.8
block, worst path               2.9             22.7            23.4
==============================  ==============  ==============  ==============

The middle column is a layout of release 2.1's RTL with release 2.0's two
adders put back (run adders-operator), so it differs from release 2.1 in
the adders alone. The trial's loop figures came from another placement and
do not repeat. The operator form gains about 10 ps on both loops but not on
the block, whose worst paths are the lane multipliers, so release 2.1 keeps
the RTL as planned and the choice is open for the next full build.

Threshold mix
~~~~~~~~~~~~~

Synthesis maps to all three flavours at SS, with SLVT priced by its leakage
so that it is used only where a path needs it, and the layout's repair
chooses among the three as well. LVT is not restricted. SLVT stays under the
specification's 25% (``make slvt-check``). We planned for about 9%, as in
the trial (8.4% at both lane counts), against 8.3% and 6.9% in release 2.0.
The routed blocks hold 8.9% at LANES 6 and 8.6% at LANES 8. SLVT
leaks most of the cells' power, 0.449 of 0.601 mW at LANES 6 (``make
power-groups``), and the run record of this release gives the leakage by
flavour apart from the dynamic power.

Hold and utilization
~~~~~~~~~~~~~~~~~~~~

Faster cells on the loops shorten their minimum paths as well. The loops'
hold paths are the sum's low bit into itself, two cells, and keep 26.3 ps or
more at FF at LANES 6. The block keeps its 12 ps repair margin for the 6 ps
of hold that a flat top needs. Input ports are repaired against inputs that
arrive 10 ps early, because sign-off read the ingress beat register's port
hold 10 ps below the flow's extraction in the first layout of this RTL
(3.7 ps at FF, LANES 6). Its gated clock shares only the trunk with the
reference pin of the port delays.

The new RTL starts at 52.89% (LANES 6) and 53.97% (LANES 8) of release
2.0's core by ``make layout-check``, inside the 53% +/- 1 of section
Floorplan, so release 2.1 keeps release 2.0's outline, pins and abstract and
drops into release 2.0's instance slot. Release 2.1 keeps release 2.0's pin
file and scan columns by choice, although section Floorplan writes them
again for new netlists, so that the abstract stays equal.

Results
~~~~~~~

Both lane counts pass the sign-off at 813.8 ps (runs tfe-lanes6 and
tfe-lanes8, make signoff with --record):

==================================  ==============  ==============
Figure                              LANES 6         LANES 8
==================================  ==============  ==============
setup, func SS                      +23.4 ps        +26.1 ps
hold, func FF                       +10.2 ps        +10.5 ps
NCO phase loop, setup SS            +45.6 ps        +46.6 ps
worst lane, setup SS                +57.8 ps        +74.2 ps
``upd_ready``, worst path           +36.4 ps        +36.2 ps
bank gate enables, worst            +42.5 ps        +55.7 ps
insertion and skew, SS              249.2, 47.2 ps  251.9, 52.1 ps
SLVT share                          8.9%            8.6%
own power, of which leakage         8.55, 0.60 mW   9.35, 0.64 mW
==================================  ==============  ==============

The same layouts timed at 904.2 ps have +113.8 and +116.5 ps of setup at SS,
so the grade also serves at 1105.92 MHz. The run record *Speed grade:
release 2.1 at 1,228.8 MHz* gives every figure against release 2.0.

The RTL of release 2.1 is frozen at both lane counts.

Release 2.2, power and leakage recovery
---------------------------------------

Release 2.2 keeps release 2.1's clock (813.8 ps), outline, pins, abstract
and function, so that it drops into release 2.1's instance slot. It spends
less power on the same workload. Release 2.1 stays buildable at its commit
(README, section Releases).

Where release 2.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table splits the block's own power at SS on the workload (record runs
of release 2.1, ``make power-groups`` and the sign-off's power by
instance) into dynamic power by group and leakage by kind of cell.

==============================  ===============  ===============
Line (mW)                       LANES 6          LANES 8
==============================  ===============  ===============
clock tree, dynamic             2.464            2.669
registers, dynamic              3.809            4.105
logic, dynamic                  1.678            1.940
leakage, clock tree             0.265            0.301
leakage, flops                  0.116            0.105
leakage, logic                  0.220            0.234
own power                       8.552            9.354
==============================  ===============  ===============

The clock tree leaks most: its 499 BUFx12f leaves and the trunk are SLVT
(LANES 6), and an SLVT BUFx12f leaks 6.4 times an LVT one at SS. The logic
has 3,554 SLVT cells at LANES 6 (3,582 at LANES 8), and at SS only 9 of
them lie on a path with less than 25 ps of slack. Most lie on paths with 50
to 200 ps, because the layout's repair chose them while the paths were
still short of the clock. At TT and FF every one of them has 100 ps or
more. The flops leak little each but are many (10,394 RVT at LANES 6).

The registers' clock pins take 2.83 mW (3.02 mW at LANES 8). The bank table
of ``make power-analysis`` finds 32 banks (73 at LANES 8) on enables that
are rarely true and whose clock a gate of their own would save, 0.59 mW
(0.98 mW) at most. The largest are the record port register
``m_axis_tdata``, the capture's sample count and the discriminator's
sequencer registers, which load in one or two states of a long sequence.

The flow adds 3,371 cells at LANES 6 (repair 1,705, rebuilt 981, hold 680,
slew 5) and 3,748 at LANES 8. Placement's repair adds most of the repair
buffers (1,606 at LANES 6), the tree stage's setup repair rebuilds 484
gates, and about 425 of the 680 hold buffers sit on scan paths between
neighbouring flops, where the chain's next flop is clocked later than the
one before it. The ingress and scan ports take 111 hold buffers, the ready
ports one.

The changes
~~~~~~~~~~~

====================  ==============================================  ==============================
Line                  Change in release 2.2                           Expected at LANES 6 / 8 (mW)
====================  ==============================================  ==============================
clock tree, leakage   LVT leaves, loop buffers and tree buffers       -0.19 / -0.24
logic and flops,      a recovery stage after routing swaps SLVT and   -0.10 / -0.10
leakage               LVT cells on paths with slack to a higher
                      threshold of the same footprint
registers and clock   clock gates on the bank table's banks whose     -0.6 / -0.8, bound 0.93/1.18
tree, dynamic         saving exceeds the gate's own power
logic, dynamic        the NCO adder and the lane accumulate back in   about 0
                      the operator form, 759 / 587 fewer cells
flow-added cells      input hold margin only on the ingress and       a few hold buffers
                      scan ports
====================  ==============================================  ==============================

The aims at SS on the workload are an own power of at most 8.0 mW (LANES
6) and 8.7 mW (LANES 8), a dynamic power of at most 7.96 and 8.66 mW (no
more energy per cycle than release 2.0), and a leakage of at most release
2.0's 0.58 and 0.56 mW. The loops stay in one cycle with no exception and
with at least release 2.1's slack (NCO +45.6 / +46.6 ps, worst lane +57.8 /
+74.2 ps), and the block's setup at SS keeps +10 ps or more.

Adders
~~~~~~

Release 2.1 planned prefix adders for the NCO phase and the low part of the
lane accumulate, and synthesis rebuilt them from full adder cells. We laid
out three forms at both lane counts through the clock tree stage: release
2.1 as it is (A), the prefix adders kept through synthesis by a dont-touch
on each adder instance (B), and release 2.0's operator form (C). Figures
at SS in ps, power by ``make stage-power`` at the tree stage (registers,
logic and clock tree, with the logic's activity propagated from the
registers, so the logic reads high).

==============================  ======================  ======================
Figure, LANES 6 / LANES 8       A (release 2.1)         B (prefix kept)
==============================  ======================  ======================
synthesized cells               44,984 / 47,298         46,184 / 48,619
NCO phase, placed               73.0 / 44.7             125.9 / 130.4
NCO phase, tree stage           58.3 / 36.3             160.1 / 127.7
worst lane, placed              28.3 / 59.0             51.6 / 44.8
worst lane, tree stage          36.1 / 68.8             73.6 / 34.5
block, tree stage               17.9 / 23.9             17.9 / 24.1
cells, tree stage               48,697 / 51,212         49,842 / 52,471
stage power, tree stage (mW)    12.66 / 14.03           13.00 / 14.49
==============================  ======================  ======================

==============================  ======================
Figure, LANES 6 / LANES 8       C (operator form)
==============================  ======================
synthesized cells               44,225 / 46,711
NCO phase, placed               91.1 / 64.3
NCO phase, tree stage           49.0 / 79.9
worst lane, placed              75.3 / 58.0
worst lane, tree stage          30.4 / 61.5
block, tree stage               23.9 / 24.0
cells, tree stage               48,035 / 50,746
stage power, tree stage (mW)    12.96 / 14.11
==============================  ======================

Kept prefix adders give the NCO about 100 ps more, but cost 1,200 cells and
0.3 to 0.5 mW at the tree stage, and they leave the block's worst path and
the lanes where they were. A lane's slack differs by up to 40 ps between
placements of the same RTL, so the lane figures do not separate the forms.
Release 2.2 takes the operator form, which is the smallest and needs the
least repair (placement rebuilt 299 cones and resized 9 cells at LANES 6
against 751 buffer changes, 5,124 resizes and 339 rebuilt cones for
release 2.1). ``tfe_adder`` and ``tfe_accumulate`` keep their ports and
instance names and now hold the add as an operator, and ``make
adder-proof`` proves them equal to release 2.0's arithmetic as before.

Leakage recovery
~~~~~~~~~~~~~~~~

A stage between the routed repair and the final database (``make recover``,
``flow/recover.tcl``) swaps cells to a higher threshold of the same
footprint, which changes no placement and no wire. It reads the routed
database at SS and FF in both modes on the flow's own extraction. Cells go
one at a time in order of their slack above the floor: SLVT to LVT, then
LVT to RVT, then the former SLVT cells on to RVT. A swap stays if the
cell's outputs and those of the gates it drives keep the floor, or lose
nothing where they were already below it.

==================================  ==========  ===========================
Endpoints                           Floor (ps)  Reason
==================================  ==========  ===========================
NCO phase and lane sum registers,   80          loops and known risks keep
sample broadcast and bank mux hops              their release 2.1 margin
every other endpoint                25          the flow's extraction reads
                                                up to 4.1 ps above sign-off
hold, every endpoint                12          as the routed repair
==================================  ==========  ===========================

Before any swap to a slower twin, a loop register under its 80 ps floor
gets faster twins on its worst path, one flavour step a cell (RVT to LVT,
LVT to SLVT), where the drivers keep their floor and the cells' outputs
their hold. The first layouts with the bank gates kept only +50.6 and
+70.8 ps on the worst lane at sign-off (design review Y1), and 36 and 26
such cells bring every loop register to 80 ps in the flow's extraction.
Every endpoint is then timed again against its floor and its hold margin,
and no new slew or capacitance violator may appear. Misses take their
suspects back, and the stage stops with an error if a scene, a loop or a
hop ends below its margin. The clock tree, the clock gates, the registers,
ties, taps, fill, spares, the metal revision gates and the SRAMs are left
alone. Registers stay because an SLVT flop's swap took FF hold from 12.07
to 11.98 ps in a trial. On release 2.1's routed blocks the stage took the
standard cells' leakage in the flow's extraction from 483.2 to 384.3 uW at
LANES 6 and from 507.7 to 397.4 uW at LANES 8.

Clock tree
~~~~~~~~~~

Release 2.1 built the whole tree of SLVT buffers. Release 2.2 keeps the
three SLVT trunk buffers, which leak under 2 uW and would add 8 to 13 ps of
insertion in LVT, and makes the leaves, the loop buffers, the SRAM buffers
and the tree builder's buffer list LVT. On release 2.1's placement the
clock group's power at the tree stage fell from 2.87 to 2.60 mW (LANES 6)
and from 3.12 to 2.70 mW (LANES 8), its leakage from 0.265 to 0.079 and from
0.301 to 0.063 mW. Insertion at SS rose from 249.2 to 282.5 ps and from
251.9 to 291.4 ps, inside the 350 ps limit, and the skew stayed under
60 ps. An all-LVT tree was 8 to 13 ps slower, and BUFx16f leaves took twice
the hold buffers. The port budgets count from the mean clock arrival, which
moves later with the tree, so ``upd_ready`` into the update port's gate
lost about 20 ps at LANES 8 in that trial.

Bank clock gates
~~~~~~~~~~~~~~~~

Release 2.2 adds 21 gates to the bank table's banks whose saving exceeds
the gate's own power, so the block holds 107. They cover 1,506 flops at
LANES 6 and 1,634 at LANES 8. Banks that load under one condition share a
gate, and the capture's sample counter moves onto the input register's
existing gate. The table gives each gate with its saving from the bank
tables (the bank's clocked power times the share of edges that the gate
removes, less one gate) and the depth of its enable, counted in cells from
the launching flop or port to the gate's enable pin, with its arrival at SS
in the synthesized netlist with ideal clocks.

==================================  ========  ===========  =============  ==============
Gate (unit), banks                  Clock     Flops L6/L8  Saving mW      Enable depth,
                                                           L6 / L8        arrival ps L6
==================================  ========  ===========  =============  ==============
egress, ``m_axis_tdata``            clk_core  64           0.093 / 0.104  4, 521
capture, ``sample_count`` (on the   clk_core  32           0.058 / 0.055  3, 154
input register's gate)
capture, ``drop_count``             clk_core  16           0.015 / 0.026  4, 248
ingress, ``lost_count``             clk_core  16           0.014 / 0.024  5, 311
top, every lane's ``phase_select``  stream    22 / 30      0.006 / 0.018  1, 96
and ``delay_select``
discriminator, lane copies          post      360 / 480    0.223 / 0.311  4, 304
``lane_i``, ``lane_q``
discriminator, multiplicand         post      32           0.013 / 0.020  4, 376
discriminator, partial products     post      64           0.029 / 0.036  6, 420
discriminator, divisor              post      67           0.038 / 0.045  8, 448
discriminator, remainder, low       post      115          0.068 / 0.077  9, 478
part and quotient
discriminator, power                post      60           0.030 / 0.038  6, 409
discriminator, peak                 post      64           0.033 / 0.040  5, 319
discriminator, early, late (two     post      60 + 60      0.071 / 0.082  5, 342
gates)
discriminator, timing error and     post      46           0.021 / 0.030  6, 346
prompt bits
discriminator, reduced prompts      post      68           0.034 / 0.042  5, 335
discriminator, ``z_i``, ``z_q``     post      36 + 36      0.030 / 0.044  7, 389
(two gates)
discriminator, CORDIC               post      94           0.056 / 0.064  3, 204
discriminator, frequency numerator  post      38           0.016 / 0.023  4, 266
discriminator, PRACH best           post      96           0.055 / 0.063  4, 346
discriminator, prompt               post      60           0.030 / 0.038  3, 255
==================================  ========  ===========  =============  ==============

The savings add up to about 0.93 mW at LANES 6 and 1.18 mW at LANES 8,
which is a bound: the bank tables price the gate by the unit gates' cells,
and the banks' own logic changes too. The deepest enable arrives at about
505 ps, inside the 587 ps of a bank gate's enable (section Enable timing).
The result port's gate takes ``m_axis_tready`` as the update port's gate
takes ``upd_ready``, through two gates. Its load condition stays on the
data as well, so that ``m_axis_tdata`` keeps its last word while the port
is idle outside reset, as the TFE interface says, while the reset term stays
off the ready path.
The counters keep their saturation on the data, the peak and best banks
their compares, and the divider's start tests the two powers for zero
rather than their sum, which is the same because both are unsigned and
keeps the adder off the enable. Discriminator and lane-select banks without
a reset now load during reset, and none of them is read before its next
load.

These banks are left on their clocks:

=======================================  ==============================================
Bank                                     Reason
=======================================  ==============================================
``u_derotator.freq``                     launches the NCO loop, whose registers share one
                                         leaf buffer (section Clock tree)
lane ``sum_i``, ``sum_q``                one-cycle loop registers, same leaf rule
``disc_freq_error``,                     saving under the gate's power at LANES 6
``stream_buffer``, ``beat_count``
replica ``slot`` and ``count``,          a saving of 0.006 mW or less, at LANES 8 only
scheduler and state port prefetch user,
``res_read_ptr``
``sram_addr``, ``slot_user``,            one load condition per element, so one gate per
capture ``words``                        element, each 0.003 mW or less
``m_axis_tlast``, ``m_axis_tuser``       two flops
=======================================  ==============================================

Input hold margin
~~~~~~~~~~~~~~~~~

Release 2.1 repaired hold on every input against inputs 10 ps early,
because sign-off read the ingress beat register's port hold 10 ps below
the flow's extraction. The beat register and the scan chains' first flops
are behind clock gates, whose clocks share only the trunk with the
reference pin of the port delays. The ready ports and the reset reach
free-running registers through logic and had 27 ps or more of hold at FF in
release 2.1's sign-off, with three hold buffers among them at each lane count. Release 2.2
keeps the margin on the ingress and scan ports only.

Results
~~~~~~~

Both lane counts pass the sign-off at 813.8 ps (runs tfe-lanes6 and
tfe-lanes8, make signoff with --record), and every own check passes:

==================================  ==============  ==============
Figure                              LANES 6         LANES 8
==================================  ==============  ==============
setup, func SS                      +25.5 ps        +24.1 ps
hold, func FF                       +8.9 ps         +10.0 ps
NCO phase loop, setup SS            +85.9 ps        +84.6 ps
worst lane, setup SS                +84.3 ps        +86.2 ps
bank gate enables, worst            +25.5 ps        +32.3 ps
insertion and skew, SS              273.3, 57.0 ps  284.1, 50.7 ps
SLVT share                          2.7%            2.8%
own power                           7.04 mW         7.73 mW
dynamic power                       6.75 mW         7.40 mW
leakage                             0.29 mW         0.33 mW
flow-added cells                    2,795           3,574
start utilization                   52.09%          53.12%
==================================  ==============  ==============

Every aim is met but the flow-added cells, where the hold buffers rose with
the LVT leaves (run record *Power and leakage recovery: release 2.2 at
1,228.8 MHz*). The worst enable is ``upd_ready`` into the update port's
gate at LANES 6, inside its budget of section Period budget.

The bank table of ``make power-analysis`` on the record runs leaves 4 banks
at LANES 6 and 6 at LANES 8 whose gate would save more than it costs,
0.023 and 0.020 mW in all (release 2.1: 32 and 73 banks, 0.59 and
0.98 mW), each of them listed above as left on its clock.

The RTL of release 2.2 is frozen at both lane counts. All twelve bench runs
pass at both lane counts against the locked testbench.

Release 2.3, port mends
-----------------------

Release 2.3 keeps release 2.2's clock (813.8 ps), outline, pins and
abstract, so it drops into the same instance slot, and mends four rules
that release 2.2 broke at its ports. It also times ``scan_en`` in the shift
mode (section Timing budgets). The run record *Port mends and scan enable
timing: release 2.3* gives each defect with its cause and test.

==========================  ====================================================
Unit                        Change
==========================  ====================================================
tfe_state, tfe_scheduler    The prefetch takes the active flag with the word,
                            and a user found inactive there gets no job
                            (section Captures).
tfe_capture,                The pending PRACH request counts as taken from the
tfe_scheduler               cycle after the PRACH capture's last sample (TFE
                            interface, section Configuration packets).
tfe_scheduler               The longest-DMRS-job counter has a timer for each
                            capture buffer, so another capture's last window
                            no longer stops it (section Schedule).
tfe_ingress, tfe            ``s_axis_tready`` falls from the port's reset
                            register, one edge before the units take the reset
                            (TFE interface, section Reset).
tfe_state                   Base-layer revision 8'h23.
==========================  ====================================================

Both lane counts pass the sign-off at 813.8 ps (runs tfe-lanes6 and
tfe-lanes8, make signoff with --record), and every own check passes:

==================================  ==============  ==============
Figure                              LANES 6         LANES 8
==================================  ==============  ==============
setup, func SS                      +20.3 ps        +20.7 ps
hold, func FF                       +10.7 ps        +9.2 ps
``scan_en``, setup SS and hold FF   +4,611.7,       +4,843.4,
                                    +32.3 ps        +50.5 ps
NCO phase loop, setup SS            +84.3 ps        +84.3 ps
worst lane, setup SS                +86.1 ps        +85.7 ps
own power                           7.25 mW         7.75 mW
leakage                             0.31 mW         0.32 mW
flow-added cells                    3,611           3,796
start utilization                   52.28%          53.30%
==================================  ==============  ==============

The own power stays within release 2.2's aims of 8.0 and 8.7 mW. The
flow-added cells rose with the placement that the timed ``scan_en`` net
gives (run record *Port mends and scan enable timing: release 2.3*). All
twelve bench runs and the four directed tests pass at both lane counts.
