Port mends and scan enable timing: release 2.3
==============================================

Release 2.2 broke four rules of the TFE interface and the specification at
its ports, and its shift constraints left ``scan_en`` untimed. Release 2.3
mends all five in one layout at both lane counts, in release 2.2's outline,
pins and abstract. Each defect below gives the cause, the mend and the
directed test that now covers it, with what the test printed on release
2.2's RTL (f31a181) and on the mended RTL, at both lane counts unless a line
names one. The tests are in ``tb/tfe_tb.sv`` and run with
``make directed-bench`` (testbench README, section Directed tests).

A deactivating write against the prefetch
-----------------------------------------

The scheduler took the active flags into its candidates two phases before
it asked for the prefetch, and the state port read the word one to several
cycles after that, behind configuration, write-backs and a free hold entry.
A user write in between found no hold entry to go into, was written to the
SRAM at once and cleared the flag, and the prefetch then read the written
word. The job ran on the written state, wrote it back over the written word
and, for a first DMRS, set the prompt-valid flag of an inactive user.

The state port now takes the active flag with the word, in the cycle of the
prefetch read, in which no user write can change either. A user found
inactive there gets no job and no hold entry, and the scheduler scans
again. So a write either comes first and leaves no job, or meets the
prefetched user in its hold entry and stands after the job.

``write_prefetch`` sweeps the write's last beat from 8 beats before to 24
beats after the capture's last sample, for the user first and second in
order, with samples running on or stopped, for a second and a first DMRS::

    release 2.2  second DMRS, place 1, stream on: fails at write offsets +3 +4 +5 +6;
                 first, write +3: update 0005005500000d05 has frequency 3333, so the
                 job ran on the written state
    release 2.2  place 2 fails at +11 +12 +13 +14; the first-DMRS sweeps fail at the
                 same offsets (target 4 reads 2)
    release 2.3  second DMRS, place 1: no job up to write +6, job on the old state from +7
    release 2.3  place 2: no job up to write +14, job on the old state from +15

A PRACH request just after the capture that takes the pending one
-----------------------------------------------------------------

The ingress checked the pending flag at a request's last beat, and the
scheduler cleared the flag when it attached the request, on the capture's
full flag two cycles behind its last sample. A request whose last beat fell
in those two cycles was rejected although the capture had already taken
the pending one. The scheduler now shows the request as taken from the
cycle after the PRACH capture's last sample, from a flag that the capture
raises when it stores its last word.

``prach_request`` ends request B from 4 beats before to 13 beats after the
last sample of the capture that takes request A::

    release 2.2  B +1: request B got status 1, 0 expected; 1 records and 1 updates
                 where 2 jobs should run (and the same at +2)
    release 2.3  B -1: status 1, 1 PRACH jobs
    release 2.3  B +1: status 0, 2 PRACH jobs

The longest DMRS job after a PRACH job
--------------------------------------

One timer measured the DMRS jobs, and the end of any capture's last window
stopped it. A PRACH job's last window ends a cycle after the next capture's
first DMRS stream starts, so the timer stopped at 1 and loaded it, and the
same stop lost the first job of a DMRS capture that started before the
previous capture's last window had ended. Each capture buffer now has a
timer of its own, started by a DMRS stream on that buffer and stopped by
the end of that buffer's last window.

``longest_job`` reads target 6 every 30 cycles. The input of the defect
report (a PRACH job of 7 passes) ends its job about 3,400 cycles before the
DMRS capture is full in the testbench's stream and passes on both RTLs, so
the test runs a PRACH job of 20 passes ahead of the capture, then two DMRS
captures back to back, then the 7-pass order, the last two with the update
port held::

    release 2.2  DMRS capture queued behind a PRACH job: 34 reads break the rule,
                 the first at cycle 92512 gave 1 after 0
    release 2.2  back to back: longest job 519 cycles, but the job that waited for
                 the port ran at least 3000
    release 2.3  reads 0, then 518 at cycle 93022, then 519; the held parts end at
                 3786 and 6785 (LANES 8: 3828 and 6827)

An ingress beat at the edge of the units' reset
-----------------------------------------------

``s_axis_tready`` fell from the second reset register, at the edge E0 + 2
where the units take the reset, so the beat offered before that edge
transferred there and was lost. It now falls from the port's own reset
register, at E0 + 1, and rises at R0 + 2 as before. The bench's reset check
now wants ``s_axis_tready`` low from E0 + 2 in every run, and
``reset_ingress`` offers samples and reads in every cycle around resets of 4
and 6 cycles at six points::

    release 2.2  reset of 4 cycles after 40: a beat transferred at edge E0+2, inside
                 the units' reset
    release 2.2  reset_traffic: s_axis_tready high at edge 3 of a reset, where the
                 units are already in reset (4 times)
    release 2.3  test reset_ingress: 5188 cycles, no fault

The twelve sign-off runs pass on the mended RTL at both lane counts, and
the four directed tests take 1 to 8 s each.

The scan enable in the shift mode
---------------------------------

Both modes held ``scan_en`` constant, so its paths to the 11,670 and 12,074
SE pins and to the 107 clock gates' test enables were timed in no mode, and
the shift models had no arc from it. The shift constraints now leave it
free, so the shift mode times it at 10 ns with setup and hold, and the
func mode keeps it at 0. The route stage no longer lifts and sets the case
analysis around its slew repair. The flow repairs hold on ``scan_en``
against an input 10 ps early, as on ``scan_in``, because it reaches flops
behind clock gates, and its stage reports give its worst setup at SS and
hold at FF. ``make closure-paths`` reports the paths from ``scan_en`` to the
SE pins and to the gates' test enables, and the shift models carry its
arcs, which ``make handoff-check`` compares with flat timing.

The scan enable's first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new shift constraints were first tried on release 2.2's RTL at LANES 6
(routed DEF sha256 c036c714, beside a rebuild of release 2.2's head that
gave its record DEF b9e5e778 again). The sign-off's timing items passed, and
the flow put no hold buffer on the ``scan_en`` tree: its hold at FF was
+57.7 ps in the flow with the 10 ps taken off, and +67.5 ps at the SE pins
in the closure report. The layout cost more than the change itself:

==========================  ===========  ===================
Figure, LANES 6             Release 2.2  New shift constraints
==========================  ===========  ===================
func setup, SS              +25.5 ps     +21.6 ps
hold, FF                    +8.9 ps      +9.3 ps
cells added by the flow     2,795        3,647
of which rebuilt gates      510          1,157
of which hold buffers       748          1,033
scan enable tree            714          826
==========================  ===========  ===================

Timing-driven placement now sees the ``scan_en`` net, so the placement
differs from release 2.2's from global placement on, and the repair takes
another course. No ``scan_en`` pin came near its hold margin and hold in the
shift mode equals the func mode's at every corner, so we take the added
cells to follow the new placement, not the scan enable's own paths. This
rests on one run at each lane count, not on repeated trials.

Layout and sign-off
-------------------

Both lane counts were built from one fresh clone of 7e0e195 with
``make signoff SIGNOFF_ARGS=--record`` and ``make signoff LANES=8
SIGNOFF_ARGS=--record`` on 8 threads, one after the other (58 and 64
minutes with their own checks). The record runs tfe-lanes6 and tfe-lanes8
wrote their rows into ``runs/signoff.csv``. Release 2.2's rows stand there as
``tfe-lanes6-release-2.2`` and ``tfe-lanes8-release-2.2``::

    SIGNOFF PASS tfe-lanes6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tfe-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed at both lane counts. The routed DEFs have sha256
fd98ec26 (LANES 6) and 32502453 (LANES 8).

=================================  ================  ================
Figure, LANES 6 / LANES 8          Release 2.2       Release 2.3
=================================  ================  ================
setup, func SS (ps)                +25.5 / +24.1     +20.3 / +20.7
hold, FF (ps)                      +8.9 / +10.0      +10.7 / +9.2
setup, shift SS (ps)               +5,620.2 /        +4,611.7 /
                                   +5,618.2          +4,843.4
``scan_en`` setup SS, hold FF      not timed         +4,611.7, +32.3 /
(ps)                                                 +4,843.4, +50.5
NCO loop, worst lane, SS (ps)      +85.9, +84.3 /    +84.3, +86.1 /
                                   +84.6, +86.2      +84.3, +85.7
insertion, skew at SS (ps)         273.3, 57.0 /     267.8, 40.9 /
                                   284.1, 50.7       282.4, 43.8
own power (mW)                     7.04 / 7.73       7.25 / 7.75
of which leakage (mW)              0.29 / 0.33       0.31 / 0.32
cells added by the flow            2,795 / 3,574     3,611 / 3,796
scan flops                         11,670 / 12,074   11,704 / 12,108
routed cells                       46,717 / 49,900   47,404 / 50,161
coverage, lines and branches (%)   99.4, 96.7        99.3, 96.6
mutants caught                     27, 15 / 27, 14   27, 16 / 27, 14
=================================  ================  ================

The shift mode's worst setup is now ``scan_en`` into a gate's test enable,
which arrives through a tree about 1.3 ns deep with 4,000 ps outside the
block. The 34 new flops are the second job timer and the prefetch's skip
flag. The mends' logic is not on a critical path: the worst enable of the
longest-job gate keeps +31.2 and +27.8 ps at SS. The worst setup path is
the loop filter's frequency steps at LANES 6 (+20.3 ps) and the reply
reservation into the result FIFO's free count at LANES 8 (+20.7 ps), with
the interpolator products within 1 and 8 ps of them, and the worst hold at
FF is an SRAM write data pin at both lane counts (10.7 and 9.2 ps).

Flow-added cells by class (``make unit-area``):

========================  ===============  ===============
Class, LANES 6 / LANES 8  Release 2.2      Release 2.3
========================  ===============  ===============
repair buffers            1,533 / 1,692    1,634 / 1,631
rebuilt gates             510 / 674        1,260 / 963
hold buffers              748 / 1,199      710 / 1,182
slew repair buffers       4 / 9            7 / 20
total                     2,795 / 3,574    3,611 / 3,796
========================  ===============  ===============

The rebuilt gates carry the rise, at LANES 6 mostly in the lanes and
interpolators (387), the discriminator (247) and the derotator (226), where
the repair rebuilt gates on paths that the new placement left longer. The
aim of no more flow-added cells than release 2.0 (2,662 and 3,012) stays
missed, now by more, and is given by class above.

What was not checked
--------------------

The mends were not tried one at a time in layout, so the split of the
setup change between the RTL and the new constraints rests on the trial
above. The four directed tests are not among the sign-off's bench runs, so
the sign-off's coverage and mutants do not count them. A change of
``scan_en`` followed by a capture at the func clock is timed by no mode.
