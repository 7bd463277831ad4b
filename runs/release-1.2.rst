Release 1.2
===========

This record is of the first build of release 1.2, commit 787684d. It
repaired hold to 5 ps and was superseded before hand-off by a build that
keeps 6 ps more hold for flat timing at the top (run record *Power recovery:
register-bank clock gates*, section Hold margin for flat timing at the top).

The first build of release 1.2 was commit 787684d. It recovers power and area at
release 1.1's timing, at both lane counts: 81 register banks have clock
gates of their own, the layout flow repairs to margins with a stated reason,
clocks each SRAM against its writers, keeps the flops of one clock net
together in the scan chains and places spare cells for metal-only changes
(run record *Power recovery: register-bank clock gates*). Function, ports, pins, outline,
supply pins and SRAMs are those of release 1.1.

Both lane counts were built and signed off from one fresh clone of that
commit with the installed tools alone, ``make signoff`` and then
``make signoff LANES=8``, on 8 threads each (runs release-1.2-hold5-lanes6,
55 minutes 30 seconds, and release-1.2-hold5-lanes8, 43 minutes 15 seconds). The LANES 8
layout was built while the LANES 6 sign-off ran, and its sign-off started
after the LANES 6 run had ended. Nothing came from an earlier build folder.
CI on another fresh clone of the same commit passed all 12 steps in 22
minutes 37 seconds, beside the release build.

Verdicts::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` (rows
tfe-lanes6 and tfe-lanes8, written by the runs of the same names at commit
b5d89a1) and passed on all 16 of each. Every own check passed at both lane
counts, the abstract comparison among them::

    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

The layout check shows its two listed items open, one at each lane count::

    OPEN utilization: 50.45% of the core, 53% +/- 1 wanted (listed in signoff/pending)
    OPEN utilization: 51.54% of the core, 53% +/- 1 wanted (listed in signoff/pending)

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative) ran on the same builds (runs
release-1.2-hold5-lanes6-bars, 18 minutes 39 seconds, and
release-1.2-hold5-lanes8-bars, 18 minutes 45 seconds). The LANES 6 bars ran beside the LANES 6 own
checks, and the LANES 8 bars beside the LANES 8 own checks::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Comparison with the recorded runs
---------------------------------

Both routed DEFs equal those of the recorded runs (sha256 d9deb6e6 at LANES 6
and 3c4f2323 at LANES 8). Of the 86 figures in each sign-off report, every
one equals the recorded run's except the RTL simulation time (42.8 against
38.7 seconds at LANES 6, 36.8 against 33.1 at LANES 8). The own checks printed the
same lines, and the closure reports are equal apart from the commit named in
their first line. The README's table and ``runs/signoff.csv`` therefore hold
for this release as they stand.

================================  ===================  ===================
Figure                            LANES 6              LANES 8
================================  ===================  ===================
setup func SS / TT / FF           +31.4 / +221.1 /     +23.0 / +187.9 /
                                  +266.3 ps            +239.2 ps
setup shift SS                    +5,623.5 ps          +5,605.7 ps
hold SS / TT / FF                 +17.1 / +10.6 /      +20.2 / +12.4 /
                                  +3.7 ps              +2.6 ps
NCO loop, setup SS / hold FF      +63.6 / +39.6 ps     +60.0 / +28.9 ps
worst lane, setup SS / hold FF    +67.4 / +28.7 ps     +59.0 / +33.6 ps
clock gate enables, setup SS      +42.4 ps             +48.8 ps
insertion at SS, skew at SS       275.9 ps, 47.4 ps    269.7 ps, 56.0 ps
clock slew at TT                  35.1 ps              34.7 ps
routed cells, cell area           49,960, 8,085.5 um2  52,516, 8,477.7 um2
spare cells                       476 in 28 groups     578 in 34 groups
SLVT                              6.9%                 7.0%
own power (tree, registers,       7.86 mW              8.40 mW
logic)
power, SRAMs at 3 mW              50.6 mW, 28.9 mW     51.1 mW, 29.4 mW
static IR drop                    1.29%                1.39%
user / symbol cycles              519 / 33,540         519 / 33,582
mutants caught                    27/30, 17/20         27/30, 16/20
================================  ===================  ===================

Against release 1.1, own power fell from 15.14 to 7.86 mW at LANES 6 and
from 15.91 to 8.40 mW at LANES 8, and the repair buffers, rebuilt gates and
hold buffers that the layout flow adds from 6,011 to 2,959 and from 4,492
to 2,381 (run record *Power recovery: register-bank clock gates*).

Not run or not judged
---------------------

- The bank table of the power analysis was not made for the gated design.
  Its duty check stops on a bank behind the post gate, and power by unit is
  given instead (run record *Power recovery: register-bank clock gates*).
- The DRC deck read 74 of the die's 368 windows at each lane count.
- The SRAMs have typical-only views, so their paths, power and IR drop are
  estimates, and they are black boxes in the GDS.
- The kit has one set of RC rules, so the three SPEF corners are one
  extraction.
- Six mutants survive at LANES 6 and seven at LANES 8 (``runs/mutants.rst``).
- Releases 1.0 and 1.1 were not rebuilt here. Their commits pass the lock
  check (README, section Releases).
