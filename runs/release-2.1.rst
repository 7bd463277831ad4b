Release 2.1
===========

Release 2.1 of the TFE is commit 682f548. It is the 1,228.8 MHz grade of
release 2.0 at both lane counts: ``clk_core`` at 813.8 ps, the NCO's and
the lanes' adders written as a prefix adder and a split accumulate, each
egress FIFO's emptiness in a register, and the build identification word
``64'h0000_0000_1000_2106`` at LANES 6 and ``64'h0000_0000_1000_2108`` at
LANES 8 (run record *Speed grade: release 2.1 at 1,228.8 MHz*). It keeps
release 2.0's outline, pins and abstract, so it drops into release 2.0's
instance slot. Release 2.0 stays buildable at its commit, 6c02cb1, as the
1105.92 MHz grade.

Both lane counts were built and signed off from one fresh clone of that
commit with the installed tools alone, ``make signoff`` and then
``make signoff LANES=8``, on 4 threads each (runs release-2.1-lanes6,
44 minutes 39 seconds, and release-2.1-lanes8, 47 minutes 15 seconds, each with its own
checks). The release bars followed, one run at a time. Nothing came from an
earlier build folder. CI on another fresh clone of 682f548 passed all 14
steps (1,360 s of steps, run beside the release build on 4 threads).

Verdicts::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` (rows
tfe-lanes6 and tfe-lanes8, written by the record runs at 58f656d and
686103f) and passed on all 16 of each. Every own check passed at both lane
counts, among them the layout check's start in the band and the abstract
comparison::

    pass utilization: 52.89% of the core, 53% +/- 1 wanted
    pass utilization: 53.97% of the core, 53% +/- 1 wanted
    pass abstracts: outline, 210 pins (20 supply shapes) and obstructions equal

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative, each with its own ``--out``) ran on the
same builds after both make runs (runs release-2.1-lanes6-bars and
release-2.1-lanes8-bars, 15 minutes 24 seconds and 15 minutes 21
seconds)::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Comparison with the recorded runs
---------------------------------

Both routed DEFs equal those of the record runs (sha256 feba8b1e at LANES 6
and 076f3bd9 at LANES 8). Of the 86 figures in each sign-off report, every
one equals the record run's except the RTL simulation time (52.1 against
43.8 seconds at LANES 6, 57.3 against 54.7 at LANES 8). The own checks printed the
same lines, apart from the leakage by flavour that ``make power-groups``
prints since commit 8bc3b6b (after the LANES 6 record run, before the
LANES 8 one's own checks) and the build folder's path, and the closure reports are equal apart from the commit
named in their first line. The README's table, ``runs/signoff.csv`` and the
run record of the speed grade therefore hold for this release as they
stand. Commits after 682f548 change only documents (the README, the
specification, the integration notes, the design review record, the tools
README and ``runs/``).

Not run or not judged
---------------------

- The aims missed, which the run record gives with their causes: own
  dynamic power at LANES 8 at 8.71 mW against 8.66 mW, and 3,371 and 3,748
  flow-added cells against release 2.0's 2,662 and 3,012. The loops keep
  less slack than the trial of release 2.0's RTL suggested, because
  synthesis rebuilt the prefix adders (design review X1).
- The 904.2 ps timing runs were made on the record runs' layouts, which
  equal the release builds', and not again from this clone.
- DRC samples 66 of the 330 windows of the die, the SRAMs have typical-only
  views and black boxes in the GDS, and the kit has one set of RC rules.
- The 6 ps kept for flat timing at the top rest on the general figure, not
  on a top built with this block.
