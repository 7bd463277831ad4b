Release 2.3
===========

Release 2.3 of the TFE is built by commit 7e0e195. It mends four rules that
release 2.2 broke at its ports and times ``scan_en`` in the shift mode (run
record *Port mends and scan enable timing: release 2.3*), with the build
identification word ``64'h0000_0000_1000_2306`` at LANES 6 and
``64'h0000_0000_1000_2308`` at LANES 8. It keeps release 2.2's clock
(813.8 ps), outline, pins and abstract, so it drops into the instance slot
of releases 2.1 and 2.2. The commits after 7e0e195 change only documents,
run records, the layout pictures and ``runs/signoff.csv``, so a fresh clone
of any of them builds the same block. Release 2.2 stays buildable at its
commit, f31a181.

Both lane counts were built and signed off from one fresh clone of 7e0e195
with the installed tools alone, ``make signoff SIGNOFF_ARGS=--record`` and
then ``make signoff LANES=8 SIGNOFF_ARGS=--record``, on 8 threads each
(runs tfe-lanes6, 57 minutes 55 seconds, and tfe-lanes8, 63 minutes 58
seconds, each with its own checks). Nothing came from an earlier build
folder. These are the record runs, so the release build and the record are
one build, and the record check wrote the figures rather than comparing
them::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed at both lane counts, among them the layout check's
start in the band and the abstract comparison::

    pass utilization: 52.28% of the core, 53% +/- 1 wanted
    pass utilization: 53.30% of the core, 53% +/- 1 wanted
    pass abstracts: outline, 210 pins (20 supply shapes) and obstructions equal

The routed DEFs have sha256 fd98ec26 (LANES 6) and 32502453 (LANES 8).

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative, each with its own ``--out``) ran on the
same builds after both make runs, one at a time, and compared the figures
with the rows that the record runs had written (runs
release-2.3-lanes6-bars and release-2.3-lanes8-bars, 34 minutes 9 seconds
and 32 minutes 29 seconds, record 16 of 16 at each)::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same layouts timed at 904.2 ps (``signoff run signoff/tfe.toml -D
lanes=N -D clock_period=904.2 --only timing``, runs grade904-lanes6 and
grade904-lanes8) keep every slack item and fail only the period target of
0.8138 ns, as they must::

    LANES 6  setup +110.7 ps at SS (TT +216.5, FF +267.5), hold +10.7 ps at FF
    LANES 8  setup +111.1 ps at SS (TT +215.0, FF +263.2), hold +9.2 ps at FF
    fail target/clk_core: 0.9042 ns (at most 0.8138), the shortest period of any mode, against the design's target_ns

CI on a fresh clone of 7e0e195 passed all 15 steps (run beside the record
runs on 4 threads), and so did CI on a fresh clone of 707d49b, whose
integration notes give the record runs' figures (beside the release bars). The run record gives every figure against release 2.2.
