Release 1.1
===========

Release 1.1 of the TFE is commit 38e459b. It holds two builds of the block:
six lanes, as release 1.0, and the eight-lane derivative for the same
instance slot. Both were built and signed off from one fresh clone of that
commit with the installed tools alone, first ``make signoff`` and then
``make signoff LANES=8``, on 8 threads each (runs release-1.1-lanes6, 35
minutes 54 seconds, and release-1.1-lanes8, 37 minutes 16 seconds). Nothing
came from an earlier build folder. CI on another fresh clone of the same
commit passed all 12 steps in 13 minutes 38 seconds.

Verdicts::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge in this block: no frozen ECO
database, no antenna rules in the kit, no committed view to rebuild, no
hardened block below it, and no project-specific fault listed. The record
check compared the main figures with ``runs/signoff.csv`` (rows tfe-lanes6
and tfe-lanes8, written by runs tfe-lanes6 and tfe-lanes8 at commit 2ee7c55)
and passed on all 16 of each. Every own check passed at both lane counts,
the abstract comparison among them::

    pass abstracts: outline, 210 pins (22 supply shapes) and obstructions equal

The layout check shows its one listed item open at LANES 8::

    OPEN utilization: 54.12% of the core, 53% +/- 1 wanted (listed in signoff/pending)

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative) ran afterwards on the same builds (runs
release-1.1-lanes6-bars and release-1.1-lanes8-bars)::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars added no failing item at either lane count, and the record
check passed on all 16 figures in both runs.

Comparison with the recorded runs
---------------------------------

The synthesized LANES 6 netlist equals release 1.0's byte for byte, and both
routed DEFs equal those of the recorded runs (sha256 d953f6b9 at LANES 6 and
87846704 at LANES 8). Of the 86 figures in each sign-off report, every one
equals the recorded run's except the RTL simulation time (14.5 against 16.3
seconds at LANES 6, 24.6 against 14.8 at LANES 8). The own checks printed the
same lines, and the area, power and closure reports are equal apart from the
commit named in the closure report's first line. The README's table and
``runs/signoff.csv`` therefore hold for this release as they stand.

================================  ===================  ===================
Figure                            LANES 6              LANES 8
================================  ===================  ===================
setup func SS / TT / FF           +28.6 / +192.8 /     +31.3 / +159.6 /
                                  +243.1 ps            +221.4 ps
hold SS / TT / FF                 +25.6 / +15.6 /      +24.5 / +15.9 /
                                  +7.9 ps              +8.0 ps
NCO loop, setup SS / hold FF      +71.7 / +41.6 ps     +94.6 / +44.6 ps
worst lane, setup SS / hold FF    +90.9 / +27.4 ps     +86.2 / +28.4 ps
insertion at SS, skew at SS       248.5 ps, 15.6 ps    233.9 ps, 16.0 ps
clock slew at TT                  35.6 ps              35.9 ps
routed cells, cell area           59,762, 8,922.9 um2  62,542, 9,329.5 um2
SLVT                              5.1%                 5.9%
power, SRAMs at 3 mW              57.9 mW, 36.1 mW     58.7 mW, 36.9 mW
static IR drop                    1.41%                1.37%
user / symbol cycles              519 / 33,540         519 / 33,582
mutants caught                    29/30, 16/20         28/30, 15/20
================================  ===================  ===================

Not run or not judged
---------------------

- Release 1.0 was not rebuilt. Its commit now fails the lock check on
  ``tb/README.rst``, because the locked testbench is that of a later commit
  whose README lists the reset runs' known weaknesses. Its RTL, testbench
  code and layout scripts are unchanged by that, and its own record stands.
- The DRC deck read 74 of the die's 368 windows at each lane count.
- The SRAMs have typical-only views, so their paths, power and IR drop are
  estimates, and they are black boxes in the GDS.
- The kit has one set of RC rules, so the three SPEF corners are one
  extraction.
- Seven mutants survive at LANES 8 and five at LANES 6 (``runs/mutants.rst``).
