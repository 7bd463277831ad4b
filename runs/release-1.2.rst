Release 1.2
===========

Release 1.2 of the TFE is commit dadd0c6. It recovers power and area at
release 1.1's timing, at both lane counts: 81 register banks have clock
gates of their own, the layout flow repairs to margins with a stated reason,
clocks each SRAM against its writers, keeps the flops of one clock net
together in the scan chains and places spare cells for metal-only changes
(run record *Power recovery: register-bank clock gates*). Every endpoint
keeps at least 6 ps of hold at FF beyond the constraints for flat timing at
the top. Function, ports, pins, outline, supply pins and SRAMs are those of
release 1.1.

Both lane counts were built and signed off from one fresh clone of that
commit with the installed tools alone, ``make signoff`` and then
``make signoff LANES=8``, on 8 threads each (runs release-1.2-lanes6,
39 minutes 36 seconds, and release-1.2-lanes8, 41 minutes 13 seconds). The LANES 8 layout was
built while the LANES 6 run went on, and its sign-off started after the
LANES 6 run had ended. Nothing came from an earlier build folder.
CI on another fresh clone of the same commit passed all 12 steps in 11
minutes 12 seconds, after the release build.

Verdicts::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` (rows
tfe-lanes6 and tfe-lanes8, written by the runs of the same names at commit
17548bb) and passed on all 16 of each. Every own check passed at both lane
counts, the abstract comparison among them::

    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

The layout check shows its two listed items open, one at each lane count::

    OPEN utilization: 50.45% of the core, 53% +/- 1 wanted (listed in signoff/pending)
    OPEN utilization: 51.54% of the core, 53% +/- 1 wanted (listed in signoff/pending)

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative) ran on the same builds beside each lane
count's own checks (runs release-1.2-lanes6-bars, 17 minutes 6 seconds, and
release-1.2-lanes8-bars, 17 minutes 39 seconds)::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Comparison with the recorded runs
---------------------------------

Both routed DEFs equal those of the recorded runs (sha256 107ce065 at LANES 6
and 70abf7eb at LANES 8). Of the 86 figures in each sign-off report, every
one equals the recorded run's except the RTL simulation time (23.3 against 31.4 seconds at LANES 6, 37.5 against 31.8 at LANES 8). The own
checks printed the same lines, and the closure reports are equal apart from
the commit named in their first line. The README's table and
``runs/signoff.csv`` therefore hold for this release as they stand.

================================  ===================  ===================
Figure                            LANES 6              LANES 8
================================  ===================  ===================
setup func SS / TT / FF           +30.7 / +221.7 /     +23.8 / +186.3 /
                                  +265.4 ps            +239.1 ps
setup shift SS                    +5,625.4 ps          +5,606.3 ps
hold SS / TT / FF                 +28.8 / +18.7 /      +25.4 / +18.0 /
                                  +9.0 ps              +8.7 ps
NCO loop, setup SS / hold FF      +63.6 / +39.6 ps     +60.3 / +28.9 ps
worst lane, setup SS / hold FF    +67.5 / +28.7 ps     +58.2 / +33.6 ps
clock gate enables, setup SS      +42.2 ps             +50.4 ps
insertion at SS, skew at SS       275.4 ps, 46.9 ps    270.0 ps, 57.2 ps
clock slew at TT                  35.2 ps              34.7 ps
routed cells, cell area           50,312, 8,106.0 um2  52,832, 8,496.2 um2
spare cells                       476 in 28 groups     578 in 34 groups
SLVT                              6.9%                 6.9%
own power (tree, registers,       7.86 mW              8.41 mW
logic)
power, SRAMs at 3 mW              50.6 mW, 28.9 mW     51.1 mW, 29.4 mW
static IR drop                    1.29%                1.39%
user / symbol cycles              519 / 33,540         519 / 33,582
mutants caught                    27/30, 17/20         27/30, 16/20
================================  ===================  ===================

Against release 1.1, own power fell from 15.14 to 7.86 mW at LANES 6 and
from 15.91 to 8.41 mW at LANES 8, and the repair buffers, rebuilt gates and
hold buffers that the layout flow adds from 6,011 to 3,311 and from 4,492
to 2,697 (run record *Power recovery: register-bank clock gates*).

The first build
---------------

A first build of release 1.2, commit 787684d, passed the same sign-off and
release bars from a fresh clone at both lane counts (runs
release-1.2-hold5-lanes6 and release-1.2-hold5-lanes8, routed DEF sha256
d9deb6e6 and 3c4f2323). It repaired hold to 5 ps and left +3.7 and +2.6 ps
at FF, at scan hops and scan inputs. A top that times the block flat reads
hold inside it 4 to 6 ps worse than the block's own sign-off does, so that
build was superseded before hand-off. This one differs from it only in the
hold margins of the route and routed-repair stages and in the documents.
It has 352 and 316 more cells, and its setup moved by under 1 ps.

Not run or not judged
---------------------

- The bank table of the power analysis was not made for the gated design.
  Its duty check stops on a bank behind the post gate, and power by unit,
  from the first build, is given instead (run record *Power recovery:
  register-bank clock gates*).
- The 6 ps kept for flat timing at the top rest on a general figure for
  blocks in a top, not on a top built with this block.
- The DRC deck read 74 of the die's 368 windows at each lane count.
- The SRAMs have typical-only views, so their paths, power and IR drop are
  estimates, and they are black boxes in the GDS.
- The kit has one set of RC rules, so the three SPEF corners are one
  extraction.
- Six mutants survive at LANES 6 and seven at LANES 8 (``runs/mutants.rst``).
- Releases 1.0 and 1.1 were not rebuilt here. Their commits pass the lock
  check (README, section Releases).
