Release 2.2
===========

Release 2.2 of the TFE is commit f31a181. It is release 2.1's 1,228.8 MHz
grade with its power and leakage recovered: ``clk_core`` at 813.8 ps, the
adders back in operator form inside ``tfe_adder`` and ``tfe_accumulate``,
21 more bank clock gates (107 in all), an LVT clock tree below the SLVT
trunk, the leakage recovery stage of the flow (``make recover``), the input
hold margin on the ingress and scan ports alone, and the build
identification word ``64'h0000_0000_1000_2206`` at LANES 6 and
``64'h0000_0000_1000_2208`` at LANES 8 (run record *Power and leakage
recovery: release 2.2 at 1,228.8 MHz*). It keeps release 2.1's clock,
outline, pins and abstract, so it drops into release 2.1's instance slot.
Release 2.1 stays buildable at its commit, 682f548.

Both lane counts were built and signed off from one fresh clone of that
commit with the installed tools alone, ``make signoff`` and then
``make signoff LANES=8``, on 8 threads each (runs release-2.2-lanes6,
44 minutes 39 seconds, and release-2.2-lanes8, 41 minutes 15 seconds,
each with its own checks). The release bars followed, one run at a
time. Nothing came from an earlier build folder. CI on another fresh clone of f31a181 passed all 14
steps (1,151 s, run beside the release build on 4 threads).

Verdicts::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the main figures with ``runs/signoff.csv`` (rows
tfe-lanes6 and tfe-lanes8, written by the record runs at bceb55d) and
passed on all 16 of each. Every own check passed at both lane counts, among
them the layout check's start in the band and the abstract comparison::

    pass utilization: 52.09% of the core, 53% +/- 1 wanted
    pass utilization: 53.12% of the core, 53% +/- 1 wanted
    pass abstracts: outline, 210 pins (20 supply shapes) and obstructions equal

The release bars (``signoff run signoff/tfe.toml --release``, with
``-D lanes=8`` for the derivative, each with its own ``--out``) ran on the
same builds after both make runs (runs release-2.2-lanes6-bars and
release-2.2-lanes8-bars, 16 minutes 10 seconds and 15 minutes 36 seconds)::

    SIGNOFF PASS tfe-lanes6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tfe-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Comparison with the recorded runs
---------------------------------

Both routed DEFs equal those of the record runs (sha256 b9e5e778 at LANES 6
and b7ec44ae at LANES 8), so the release layouts are the record runs'
layouts. The record check passed on the 16 figures of each lane count that
``runs/signoff.csv`` holds. The record runs' full sign-off reports were not
kept, since the machine that made them has been replaced, so the other
report figures were compared with those that the README's targets table,
the integration notes and the run record of the power and leakage recovery
give from the record runs, and each equals the figure given there:

=============================  ===========================  ===========================
Figure                         LANES 6                      LANES 8
=============================  ===========================  ===========================
Setup func SS/TT/FF (ps)       +25.5 / +119.6 / +173.1      +24.1 / +119.0 / +172.4
Setup shift SS/TT/FF (ps)      +5,620.2 / +5,730.6 /        +5,618.2 / +5,727.5 /
                               +5,791.0                     +5,787.5
Hold SS/TT/FF (ps)             +29.1 / +18.1 / +8.9         +27.8 / +17.8 / +10.0
Cells, cell area (um2)         46,717, 7,757.2              49,900, 8,188.0
IR drop                        1.28%                        1.41%
Clock slew at TT (ps)          38.4                         38.8
Lines, branches covered        99.4%, 96.7%                 99.4%, 96.7%
Mutants caught                 27 of 30, 15 of 20           27 of 30, 14 of 20
Power groups (mW)              2.16 / 3.11 / 1.77           2.26 / 3.47 / 2.01
Leakage by flavour (mW)        0.098 / 0.125 / 0.065        0.127 / 0.136 / 0.067
Insertion, skew at SS (ps)     273.3, 57.0                  284.1, 50.7
Loops (ps)                     +85.9 / +84.3                +84.6 / +86.2
SLVT share of cells            2.7%                         2.8%
=============================  ===========================  ===========================

The power groups are the clock tree, the registers and the logic by
``make power-groups``; leakage is given for SLVT, LVT and RVT; insertion
and skew are by ``make clock-check``; the loops are the NCO and the worst
lane by ``make closure-paths``.

The leakage recovery stage printed the same swaps as the record runs
(6,387 at LANES 6: SLVT to LVT 1,423, SLVT to RVT 768, LVT to RVT 4,196;
8,322 at LANES 8: 1,993, 972 and 5,357, with 114 taken back by the
endpoint check). The RTL simulation time (39.7 and 40.2 seconds) depends
on the machine's load and was not compared. The README's table,
``runs/signoff.csv`` and the run record of the power and leakage recovery
therefore hold for this release as they stand. The record runs were made
at bceb55d; the commits between it and f31a181 change documents, ``runs/``
and the bank table's script (``make power-analysis``, which reads a
sign-off run and is no part of ``make signoff``). Commits after f31a181
change only documents and ``runs/``.

Not run or not judged
---------------------

- The aim missed, which the run record gives by class with its causes:
  2,795 and 3,574 flow-added cells against release 2.0's 2,662 and 3,012,
  from the hold buffers that the LVT clock leaves call for.
- The bank table of ``make power-analysis`` and the 904.2 ps timing runs
  were read on the record runs' layouts, which equal the release builds',
  and not again from this clone.
- The divider gates' enable is a 9-cell zero test rather than a register
  (design review Y6).
- DRC samples a part of the die, the SRAMs have typical-only views and
  black boxes in the GDS, and the kit has one set of RC rules.
- The 6 ps kept for flat timing at the top rest on the general figure, not
  on a top built with this block.
