Early-late scale of the timing discriminator
============================================

The first specification turned the early-late power ratio into a timing
offset with a factor of 16, from the textbook triangle: for a correlation peak
of one sample half-width, ``(L - E) / (L + E)`` is four times the offset in
samples. The model's delay sweep (``make -C model test``, test r3: one user,
40 slots, default gains, delays of 3 + k/64 samples for k = 0 to 63) showed
that the loop did not settle on the true delay with that factor.

The DMRS occupies 0.56 of the sample rate and the cubic interpolators widen
the peak further, so the measured ratio is about 1.07 times the offset in
samples, a quarter of what the triangle gives. The loop then stalls wherever
the remaining offset, read at a quarter of its size, rounds into the current
lane.

=====================  ===========================  ===========================
LANES                  Worst settled error, 16      Worst settled error, 64
=====================  ===========================  ===========================
6                      21/64 sample                 2.9/64 sample
8                      11/64 sample                 2.9/64 sample
12                     11/64 sample                 2.9/64 sample
=====================  ===========================  ===========================

With 16 the true delay at LANES 6 ended one lane after the centre, where no
late lane exists. The specification now takes 64 times the ratio
(``delta = floor((128 (L - E) + S) / (2 S))``, -64 to 64), and the frequency
settles within 3.8 Hz in the same test. The RTL divider returns eight
quotient bits instead of six.

The first testbench run on the full RTL (test=workload) found the mismatch
the other way round: the model was already at 64 and the RTL at 16, so every
record's timing error differed (user 0 of the first slot: 46 expected, 23
seen) while every frequency error matched. After the change all testbench
runs pass bit-exact.

Not checked: how the ratio moves with the signal-to-noise ratio and with the
data symbols next to the DMRS, which leak into the last products of the
window (up to 4 Hz of frequency error was seen in the model when the users
send data around their DMRS).
