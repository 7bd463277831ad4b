Release 1.3
===========

Release 1.3 of the TFE is commit 546900d. It is a metal-only change of
release 1.2 at both lane counts: a read of target 8 returns a build
identification word (``64'h0000_0000_1001_1206`` at LANES 6,
``64'h0000_0000_1001_1208`` at LANES 8), built from spare cells that release
1.2 placed, with every cell, its place and the fill of release 1.2 kept (run
record *Metal-only change: build identification*). Ports, pins, outline,
supply pins, SRAMs, constraints, the clock tree and the abstract are those
of release 1.2.

Both lane counts were built and signed off from one fresh clone of that
commit with the installed tools alone, ``make signoff`` and then
``make signoff LANES=8``, on 8 threads each (runs release-1.3-lanes6,
49 minutes 33 seconds, and release-1.3-lanes8, 57 minutes with its own
checks, which ran beside the release bars). Each build made release 1.2's base
from the committed RTL with ``TFE_BASE_1_2``, checked its routed DEF against
release 1.2's and patched it::

    base: build/flow/lanes6/base.def equals release 1.2's routed DEF (107ce065...)
    base: build/flow/lanes8/base.def equals release 1.2's routed DEF (70abf7eb...)

The LANES 8 layout was built while the LANES 6 run went on, and its
sign-off started after the LANES 6 run had ended. Nothing came from an
earlier build folder. CI on another fresh clone passed all 14 steps (546900d, 1,310 s of steps, run beside the release build on 4 threads); the same steps passed on ade508c.

Verdicts::

    SIGNOFF PASS tfe-lanes6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` (rows
tfe-lanes6 and tfe-lanes8, written by the record runs at 6a76eee) and
passed on all 16 of each. Frozen passed at both (9 of 9 items, 0 cells added, removed, resized or moved). Every own check passed at both lane counts, among them the changed masks
and the abstract comparison::

    masks changed: 12 (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing)
    masks changed: 10 (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing)
    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

The layout check shows its two listed items open, one at each lane count::

    OPEN utilization: 50.45% of the core, 53% +/- 1 wanted (listed in signoff/pending)
    OPEN utilization: 51.54% of the core, 53% +/- 1 wanted (listed in signoff/pending)

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative) ran on the same builds beside each lane
count's own checks (runs release-1.3-lanes6-bars and
release-1.3-lanes8-bars)::

    SIGNOFF PASS tfe-lanes6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first release run, from a fresh clone of ade508c, stopped at LANES 6 with
size, equiv, gatesim and record failed: ``make signoff`` built the layout
but not the RTL's own netlist that the sign-off reads as ``files.synth``,
which the working tree's record runs had from an earlier ``make resynth``.
Its layout was the record run's (routed DEF sha256 ec2defc2), and every
other check passed. Commit 546900d makes ``make signoff`` build that
netlist too, and changes nothing else.

Comparison with the recorded runs
---------------------------------

Both routed DEFs equal those of the record runs (sha256 ec2defc2 at LANES 6
and a968c6da at LANES 8), and their bases equal release 1.2's. Of the 91
figures in each sign-off report, every one equals the record run's except
the RTL simulation time (28.6 against 29.6 seconds at LANES 6, 36.6 against
33.1 at LANES 8). The own checks printed the same lines, and the closure
reports are equal apart from the commit named in their first line. The
README's table, ``runs/signoff.csv`` and the run record *Metal-only change:
build identification* therefore hold for this release as they stand.

Not run or not judged
---------------------

- The masks: 12 at LANES 6 and 10 at LANES 8, where cutting the base nets'
  wires in place would keep to four (run record, section The routing).
- The 317 flops that load a constant stay for the next full build.
- The 6 ps kept for flat timing at the top rest on a general figure for
  blocks in a top, not on a top built with this block.
- The DRC deck read 74 of the die's 368 windows at each lane count.
- The SRAMs have typical-only views, so their paths, power and IR drop are
  estimates, and they are black boxes in the GDS.
- The kit has one set of RC rules, so the three SPEF corners are one
  extraction.
- Six mutants survive at LANES 6 and seven at LANES 8 (``runs/mutants.rst``).
- Releases 1.0, 1.1 and 1.2 were not rebuilt here. Release 1.2's base was
  rebuilt from this commit and equals its routed DEF, and its commit dadd0c6
  passes the lock check (``signoff lock`` on a fresh clone).
