Release 1.0
===========

Release 1.0 of the TFE is commit 0d8fd8f. It was built and
signed off from a fresh clone of that commit with the installed tools alone:
``make signoff`` ran synthesis and the layout to GDS, the whole sign-off and
the project's own checks, in 24 minutes and 48 seconds on 8 threads (run
release-1.0). Nothing came from an earlier build folder.

Verdict::

    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge in this block: no frozen ECO
database, no antenna rules in the kit, no committed view to rebuild, no
hardened block below it, and no project-specific fault listed. The record
check compared the main figures with ``runs/signoff.csv`` (written by run
signoff-l6-6) and passed on all 16. Every figure of the release run equals
that of signoff-l6-6, and so the README's table, to the digits given there.

The release bars (``signoff run signoff/tfe.toml --release``) ran afterwards
on the same build (run release-1.0-bars)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars added no failing item, and no item is open, so the block
passes them as it stands.

Figures
-------

==============================================  ==========================
Figure                                          Release run
==============================================  ==========================
Setup func, SS / TT / FF                        +43.2 / +196.9 / +247.2 ps
Setup shift, SS / TT / FF                       +5,627.3 / +5,732.1 /
                                                +5,786.8 ps
Hold, SS / TT / FF (func and shift)             +25.3 / +16.0 / +4.0 ps
Timing exceptions                               2 (case analysis on
                                                ``scan_en``), 0 endpoints
``bench_user_cycles`` / ``bench_symbol_cycles``  519 / 33,540
Synthesized cells                               53,588
Routed cells (taps and fill aside)              59,523
Cell area / core area / die area                8,919.8 / 33,585 /
                                                34,398 um2
Wire length                                     330,549 um
Power, workload at SS                           57.7 mW (42.7 mW in SRAMs)
Static IR drop                                  1.36% (8.5 mV)
Clock arrival at SS, skew, slew at TT           217.3 ps, 15.3 ps, 57.9 ps
Lines / branches covered                        99.3% / 96.1%
Mutants caught, all / control                   29 of 30 / 16 of 20
==============================================  ==========================

The project's own checks in the same run::

    SS: 12076 sinks, insertion 233.7 ps ..., earliest 218.0 ps ...
    TT: 12076 sinks, insertion 184.4 ps ..., earliest 168.8 ps ...
    FF: 12076 sinks, insertion 158.5 ps ..., earliest 141.9 ps ...
    SHIFT PASS
    reset_sim pass (unknown start)
    reset_sim pass (random start)      three starts
    slvt_check pass: SLVT 4.8% of cells, limit 25%

Not run in the release run
--------------------------

- The hand-off views and their check (``make handoff handoff-check``), the
  closure reports (``make closure-paths``), the area by unit (``make
  unit-area``) and the supply current (``make supply-current``). They were
  run on the layout of signoff-l6-6, whose routed DEF the release run rebuilt
  with the same figures, and their results are in the integration notes and
  the run records.
- The ``-fails`` targets of the own checks, which were run while the checks
  were written.
- CI (``make ci``) ran on a fresh clone of the same commit and passed, 8 of 8
  steps, apart from this run.

The limits of what sign-off judges stay as the README lists them: a sampled
DRC deck, typical-only SRAM views, one RC set for three corners, no
electromigration rule, and timing models of the func mode only.
