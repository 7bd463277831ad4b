Design review record
====================

The plan was reviewed twice before the RTL, each time by reviewers who had
only the requirements and the plan, and asked to show each fault with a
concrete case. The table keeps every finding that held, the change it caused
and the test or run that covers it. The first round's findings are R1 to R10.
The second round's are S1 to S5. The eight-lane derivative was read once
more before its layout, against the requirements and the specification, and
its findings are T1 to T5. The plan for the register-bank clock gates of
release 1.2 was read once more before its RTL, against the requirements, the
specification and the interface, and its findings are G1 to G5. The RTL
changes of release 2.0 and its floorplan plan were read by a fresh reviewer
before the final layout, against the requirements, the plan, the
specification, the interface and the flow scripts, and its findings are W1
to W6. The timing plan of release 2.1 (the 1,228.8 MHz grade), its RTL and
flow changes and the first layouts of its RTL were read by another fresh
reviewer against the requirements, the plan, release 2.0's findings and the
sign-off reports of LANES 6, and its findings are X1 to X14. The power
and leakage plan of release 2.2, its flow and RTL changes and the first
layouts with them were read by another fresh reviewer against the
requirements, the plan, release 2.1's record runs and bank tables, with its
own timing sessions on those layouts, and its findings are Y1 to Y8.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the ready inputs registered, a beat presented while ready has just
       risen is taken twice, or lost when ready falls again.
     - high
     - ``upd_ready`` and ``m_axis_tready`` drive the output register's load
       enable and the FIFO pop directly. Data and valid stay registered.
     - bench runs ``egress`` with random and with single-cycle ready, an
       exactly-once scoreboard and hold assertions on both ports
   * - R2
     - A user with exactly the right NCO frequency reads a frequency error of
       several hundred hertz, because the NCO does not advance over the symbols
       between the two captures.
     - high
     - Each capture is stamped by a sample counter. The start phase is the
       stored phase plus the frequency times the samples since its stamp.
     - model test of constant Doppler (0 +/- 1 Hz over several slots), bench
       run ``doppler``
   * - R3
     - A grid that starts at the integer delay has no early lane for a user
       whose peak falls on lane 0, and at 6 or 7 lanes cannot be centred.
     - high
     - The grid is centred on the delay rounded to a quarter sample. Each
       lane's interpolator and replica delay are set per job in registers.
     - model test sweeping the delay over every 1/64 sample at LANES 6, 8 and
       12, bench run ``grid``
   * - R4
     - A window with its interpolator taps and late lanes reads past the end of
       a 548-sample capture, and a 44-sample prefix loses body samples.
     - high
     - A DMRS capture holds the prefix, the body and 16 guard samples, and the
       next captured symbol's first 16 samples go to both buffers. Windows are
       clamped to the capture.
     - bench run ``window`` (users from 4 samples early to 8 late, marker
       prefill), assertion in tfe_capture on a read past the written count
   * - R5
     - Flags kept in the state SRAM are unknown after power-up, and a unit
       whose clock gate is closed at reset keeps its state.
     - high
     - The 64 active and 64 prompt-valid flags are flops that reset clears.
       Reset holds every clock gate open and lasts at least 4 cycles.
     - bench run ``reset`` (random start, reset in mid-batch, access in the
       first cycle after), four-state reset simulation of the netlist
       (``make reset-sim``)
   * - R6
     - With the SRAM clock pins at the north edge, insertion delay from the
       southwest clock pin exceeds 350 ps.
     - high
     - Every macro is mirrored so that its clock pin faces south, next to the
       logic, and the trunk ends at the centroid of the sinks.
     - layout check (macro orientation, ``make layout-check``), insertion and
       skew check at SS and FF after the clock tree (``make clock-check``:
       246 ps and 21 ps at SS in run signoff-l6-2)
   * - R7
     - A PRACH seed between the two DMRS symbols leaves the seed's contents
       where the first prompt was, and the frequency loop jumps.
     - medium
     - A seed clears the prompt-valid flag, and a second DMRS without it holds
       the frequency loop and marks the record.
     - bench run ``prach_between``
   * - R8
     - A user write or seed to a user whose word is in flight is overwritten by
       the job's write-back.
     - medium
     - tfe_state keeps a hold entry per job slot. The write replaces the job's
       write-back, and the ingress is never stalled.
     - bench run ``inflight`` (write and seed swept over the window, one of
       the two stated outcomes accepted)
   * - R9
     - With halos outside the channels the macro band is wider than the core
       that 53% utilization gives.
     - medium
     - Channels are 16 um between pin faces with the halos inside, backs abut
       and the band is flush with the north edge (about 198 um).
     - floorplan at the synthesized area, layout check of the band against the
       core width (197.6 um in 225.3 um)
   * - R10
     - A PRACH job of two passes counts as a job of over 560 cycles.
     - medium
     - ``user_cycles`` counts DMRS jobs only. ``symbol_cycles`` spans DMRS and
       PRACH captures, and its limit holds for a capture with no PRACH job
       ahead of it.
     - bench run ``workload`` prints both figures
   * - S1
     - The prompt-valid flag is never cleared after use, so a second DMRS in
       the next slot whose first DMRS was dropped compares against a prompt
       750 us old and reports three times the real offset.
     - high
     - The flag is cleared by the second-DMRS job that uses it, by a user
       write and by a seed, and all flags are cleared when a first-DMRS capture
       is dropped.
     - bench run ``overrun``, bench run ``prach_between``
   * - S2
     - With an even lane count, lanes at ``k - (LANES-1)/2`` quarters need
       delays of 1/8 sample that the interpolators cannot make, so the loop
       settles 8/64 sample off.
     - high
     - Lane ``floor(LANES/2)`` sits on the rounded delay, and the timing error
       is the lane's real delay minus the unrounded tracked delay.
     - model test sweeping the delay at LANES 6, 8 and 12 (settles on the true
       delay), bench run ``grid``
   * - S3
     - A PRACH request over the full window runs for three symbols and loses
       the next DMRS captures of every user.
     - medium
     - A request is limited to 64 passes (under 36,000 cycles) and rejected
       otherwise. A buffer's deadline is the first write of the capture that
       reuses it.
     - bench run ``config_traffic`` (rejected request), bench run
       ``workload`` (``symbol_cycles``)
   * - S4
     - A held state write for one user in flight forces the second or third
       write to be lost or to stall the ingress, and a stalled result port
       stalls the ingress through its replies.
     - medium
     - Configuration never stalls the ingress. Four hold entries, one per job
       in flight, the later write winning. Reply space is reserved at the header,
       and a packet without it is discarded and counted.
     - bench run ``inflight``, ready assertion in every bench run
       (``s_axis_tready`` high outside reset)
   * - S5
     - A start phase advanced from the capture stamp but applied at a later
       first sample, with prefixes of 44 and 36 samples, reads as a 42 Hz
       error at 20 kHz Doppler.
     - medium
     - The stored phase is the phase at the capture's first sample. Each job
       adds the frequency times the offset of its first streamed sample and
       stores nothing of it.
     - bench runs ``workload`` and ``doppler`` (long and normal prefixes)
   * - T1
     - At LANES 8 the two extra lanes add 391 um2 of cells (419 flops and about
       2,640 gates), so the frozen core starts at 54.1%, against the 53%
       starting utilization of the specification.
     - high
     - None within the instance slot, whose outline the SoC has fixed. The
       miss stands as an open item of the layout check, with its figure. The
       derivative still places, routes and closes timing in that outline.
     - ``make layout-check LANES=8 LAYOUT_STAGE=floorplan`` (utilization
       54.12%, open)
   * - T2
     - The interface document never gives the lane count, yet a PRACH
       request with ``W0`` = 1,650 and ``NP`` = 64 is accepted with six lanes
       and rejected with eight, and an on-time user's peak lane is 3 with six
       and 4 with eight.
     - high
     - The interface document states the lane count of each build and the
       results that depend on it. Nothing at the ports reads it back, since
       the RTL stays that of release 1.0.
     - bench run ``config_traffic`` at LANES 8, whose requests sit on the
       eight-lane bound (``W0`` = 2,007 accepted, 2,008 rejected, ``NP`` = 4)
   * - T3
     - With ``E`` = 0 and ``L`` = 100 the specification's early-late formula
       gives an offset of 16, while the model and the RTL give 64, so every
       record with unequal early and late powers differs.
     - high
     - The model and the RTL had moved from the first factor of 16 to 64
       after the model's delay sweep (run record on the early-late scale),
       and the specification's formula had kept the old factor. It now reads
       ``floor((128 (L - E) + S) / (2 S))``.
     - model test ``arithmetic`` (one-sided and 3:1 powers), every bench run
       (records bit-exact against the model)
   * - T4
     - The on-time user at LANES 8 reads up to sample ``CP + 515`` of a
       capture that ends at ``CP + 527``, so 12 samples are spare, not the 11
       that the specification gave.
     - low
     - The figure is corrected. The bound on ``n0`` was right.
     - window assertion of the sample reader in every bench run at both lane
       counts
   * - T5
     - The integration notes give the scan figures of six lanes only (755
       shift cycles, five inverted chains), while 12,488 flops at LANES 8
       make chains of 780 and 781.
     - low
     - The integration notes give the scan figures of each lane count.
     - ``make scan-sim`` at LANES 6 and LANES 8
   * - G1
     - The SRAM clock buffers hang on free-running leaves, while the
       registers that drive SRAM write pins (the replica's write data, the
       state port's write-back word, the capture's write registers) move
       behind bank gates. If the tree clocks a gated branch earlier than the
       SRAM's leaf, hold at FF into the SRAM pins, +7.9 ps in release 1.1,
       goes negative.
     - high
     - It held: with the SRAM beside its nearest free leaf, the SRAM was
       clocked 35 ps after its writers at FF, and hold repair put 761
       buffers into the SRAM pins at LANES 6. The layout flow now hangs each
       SRAM's clock buffer on the free-running tree net that clocks it
       about 25 ps before its earliest writer, and the routed repair keeps
       12 ps of hold beyond the constraints at every endpoint, the SRAM
       pins included.
     - sign-off hold at FF (runs tfe-lanes6 and tfe-lanes8), ``make
       closure-paths`` (SRAM group), ``make clock-check`` at SS, TT and FF
   * - G2
     - A gate whose bank has no reset branch keeps the plain load enable, so
       it stays closed while ``rst`` is high, although the interface and the
       specification hold every gate open in reset.
     - high
     - The clock gate wrapper ORs ``rst`` into its latch enable, and every
       instance connects the unit's ``rst``. Every gate is then open in every
       reset cycle.
     - ``make reset-sim`` and ``make reset-sim-random`` on the routed netlist
       at both lane counts, all twelve bench runs
   * - G3
     - A gate samples its enable at its own clock pin, ahead of its bank's
       clock, so an enable has about 750 ps at SS, not 877 ps. Deep enables
       (the scheduler's job take and accept, the 32-bit longest-job compare,
       the derotator's and loop filter's job accept at about 520 ps) were
       not budgeted.
     - medium
     - The enable budget is a row of the timing budgets, and the closure
       report lists every gate's enable slack at SS and FF.
     - sign-off clock-gating checks at every corner, ``make closure-paths``
       (gates group)
   * - G4
     - The tree behind a gate of a large bank (the loop filter's slots) adds
       up to about 110 ps, and the insertion through the gates may reach
       290 to 310 ps once routed, close to the 350 ps limit at SS.
     - medium
     - None beyond the tree builder's balancing from the source. The
       insertion and skew to every flop and SRAM clock pin are measured at
       SS, TT and FF.
     - ``make clock-check`` at both lane counts
   * - G5
     - The wrapper's ICGx1 drives a bank of up to 338 flops, far beyond one
       cell's reach, and the slew at those flops breaks the 60 ps limit
       unless the layout buffers behind it.
     - medium
     - The tree builder builds a subtree on every gated net and sizes the
       gates, as it did for the two unit gates.
     - sign-off clock slew check, ``make clock-slews``
   * - W1
     - The four metal revision gates shared one tie-low cell: the tie repair
       of the layout flow takes the RVT tie, synthesis's are LVT, so all four
       A pins stayed on synthesis's tie about 15 um from bits 0 to 2. A
       metal-only change would have had to cut a branch out of a routed net.
     - medium
     - Placement gives each gate input a tie cell of its own beside the gate
       (``metal_revision_tie_<bit>_a`` and ``_b``). ``make spare-cells``
       fails on a gate input that is not on a tie of its own or a pin B that
       is not tied high.
     - ``make spare-cells`` and ``make spare-cells-fails`` on the routed
       blocks of both lane counts
   * - W2
     - The open items of releases 1.2 and 1.3 (utilization 50.45% and 51.54%)
       stayed in the pending list, so the layout check would have shown a
       real miss of release 2.0 as open. The derivative's layout section and
       the integration notes still gave release 1.0's outline.
     - medium
     - The pending list is empty and gone. The specification and the
       integration notes give release 2.0's outline.
     - ``make layout-checks`` at both lane counts (no open item)
   * - W3
     - The specification said that only the identification word changes at
       the ports, but ``upd_data`` now holds its last word while
       ``upd_valid`` is low, and ``upd_data[63:56]`` are wired to zero.
     - low
     - Both are named in section Release 2.0 and in the interface's reset
       table.
     - all twelve bench runs, which compare ``upd_data`` with ``upd_valid``
   * - W4
     - The locked die-area limit (34,400 um2) still reflects release 1.0's
       outline, so a release 2.0 block that grew back to that size would pass
       it.
     - low
     - None in the limits, which are the specification's. The sign-off's
       goals on core width and height hold release 2.0's outline to
       216.3-216.5 by 146.8-146.9 um.
     - sign-off goals check
   * - W5
     - Two input ports now drive clock-gate enables (``s_axis_tvalid`` the
       ingress beat gate, ``upd_ready`` the update port gate through
       ``upd_pop``), where the plan has gate enables come from registers.
     - low
     - Recorded as an exception with its budget, about 390 ps and 300 ps at
       SS in release 2.0 for about 60 ps of port buffer and logic
       (specification, sections Register-bank clock gates and Timing
       budgets). Release 2.1's budgets are in X2.
     - sign-off clock-gating checks at every corner, ``make closure-paths``
       (gates group)
   * - W6
     - ``scan_in[13]`` lies on the track of an M5 supply strap that starts
       1.24 um above the die edge, so the router must leave M5 in the margin
       to reach the pin.
     - low
     - None before routing; the pin keeps its track.
     - the sign-off's routing and DRC checks on the routed blocks
   * - X1
     - The prefix adders did not survive synthesis. The NCO's worst loop path
       (``freq[0]`` to ``phase[31]``) runs through six ``FAx1`` cells in a
       row and has 45.6 ps at SS at LANES 6, where release 2.0's RTL had
       108.8 ps at the same clock in run speed-trial. The worst lane
       (``g_lane[1]``, ``product_q[0]`` to ``sum_q[29]``) has 57.8 ps
       against 85.5 ps, because the high part also waits on the carry
       through full adders.
     - medium
     - None in release 2.1, whose loops close with 45 ps or more. A layout of
       release 2.0's adders with release 2.1's egress (run adders-operator,
       LANES 6) read the NCO at 56.2 ps and the worst lane at 67.0 ps, with
       the block's worst path 0.7 ps lower, so the gain is smaller than the
       trial suggested. The specification gives the measured figures and
       keeps the choice open for the next full build.
     - ``make closure-paths`` (loop groups) at both lane counts
   * - X2
     - The ICG's setup at SS is 86 to 90 ps (``ICGx8DC`` on the update port
       gate 90.3 ps, ``ICGx6p67DC`` on the beat gate 86.5 ps), not 60 to
       70 ps, so the plan's gate budgets were 45 ps too large.
     - low
     - The budgets are recomputed in the specification (about 165 ps for
       ``upd_ready``, 260 ps for ``s_axis_tvalid``, 587 ps for the largest
       bank's enable).
     - sign-off clock-gating checks, ``make closure-paths`` (gates group)
   * - X3
     - The input-port arithmetic left out the capture clock's offset of up
       to 30 ps (271 ps, not 301 ps, for ``upd_ready``), and the data range
       of the period budget did not follow from its rows.
     - low
     - Recomputed in the specification: 271 ps and 601 to 634 ps.
     - ``make closure-paths`` (worst path by kind)
   * - X4
     - Release 2.0's figures stood in the specification's budgets, the
       integration notes, the README and W5, and the plan said that the
       model and cases do not change although the identification word
       changes both.
     - low
     - Every document gives release 2.1's figures, with release 2.0's only
       as a comparison.
     - ``make handoff-check`` on both record runs
   * - X5
     - LANES 8 starts at 53.97% of the core, 0.03 points inside the band.
     - low
     - None. The layout check passes at both lane counts, and the figure is
       in the specification. A later change that adds cells at LANES 8 must
       be weighed against it.
     - ``make layout-checks`` at LANES 8
   * - X6
     - The 10 ps of extra input hold margin applies to every input, so the
       ready ports get hold buffers on their setup paths (a 61.8 ps buffer
       from ``upd_ready`` into ``upd_nonempty`` at LANES 6, slack 36.4 ps
       at SS).
     - low
     - None in release 2.1, which meets every port budget with it. The
       margin can be limited to the ingress ports in the next build.
     - sign-off port items (setup SS, hold FF), ``make closure-paths``
   * - X7
     - A mutant in the saturation compare of ``tfe_accumulate`` survives,
       because a lane sum never saturates: 512 products of at most 196,608
       give at most 100,663,296, below 2^29 - 1.
     - low
     - Listed in the mutant record with this range. The saturation branch
       is covered by the SAT proof against release 2.0's arithmetic.
     - ``make adder-proof`` and ``make adder-proof-fails`` in CI
   * - X8
     - A timing run at 904.2 ps fails the sign-off's period goal, and an
       exported ``CLOCK_PERIOD`` changes synthesis and layout without
       changing a stage's stamp.
     - low
     - The 904.2 ps runs are timing runs of the 813.8 ps layouts and are
       read for their slack; the README says that their goal item fails.
       The stamps are unchanged; the period is set only by the SDC.
     - the 904.2 ps timing runs of both lane counts
   * - X9
     - The testbench and the power workload send a sample every 72 cycles,
       11% faster than the channelizer at 1,228.8 MHz.
     - low
     - None, because the testbench is locked. Throughput is then measured
       with less time per sample than the grade has, and the streaming
       units' activity in the power figure is 11% above the grade's.
     - sign-off bench and power
   * - X10
     - The plan gave no power or leakage budget for the threshold mix.
     - low
     - The run record of release 2.1 gives power by group and leakage by
       flavour against release 2.0's aims.
     - ``make power-groups`` on both record runs
   * - X11
     - The plan did not state the cost of the grade in cells.
     - low
     - The run record of release 2.1 gives synthesized, routed and
       flow-added cells against release 2.0's.
     - ``make unit-area`` on both record runs
   * - X12
     - Two of the plan's figures did not hold in the new layouts: the worst
       bank gate enable is 42.5 ps (not 49 ps or more) and the worst loop
       hold 26.3 ps (not 31 ps or more).
     - low
     - The specification quotes the measured figures.
     - ``make closure-paths`` (gates and loop groups)
   * - X13
     - Section Floorplan says that the pin file is written again when the
       netlists change, but release 2.1 keeps release 2.0's pins.
     - low
     - The specification says that release 2.1 keeps release 2.0's pin file
       and scan columns by choice, so that the abstract stays equal.
     - ``make layout-checks`` (pins, scan pins), ``make abstract-check``
   * - X14
     - The trial's databases were not kept, so its figures cannot be read
       again.
     - low
     - None. The figures stand in the run record and the specification; a
       clone of release 2.0 with the SDC's period at 813.8 ps rebuilds the
       trial.
     - none
   * - Y1
     - The worst lane misses the plan's aim of release 2.1's slack in the
       first layouts of release 2.2: +50.6 ps at LANES 6
       (``g_lane[4].u_lane.sum_q[25]``) and +70.8 ps at LANES 8 against
       +57.8 and +74.2 ps, in the sign-off's extraction. The recovery stage
       only keeps a loop at its slack or 80 ps, and a lane moves by up to
       40 ps between placements.
     - medium
     - The recovery stage first gives the loop registers under 80 ps
       faster twins on their worst paths (RVT to LVT, LVT to SLVT), as long
       as the drivers keep their floor and the cells' outputs keep their
       hold, and only then swaps cells to slower twins.
     - ``make closure-paths`` loop groups on the record runs
   * - Y2
     - The flow adds more hold buffers than release 2.1, not fewer: 748
       against 680 at LANES 6 and 1,199 against 809 at LANES 8, of which
       418 (222) go into SRAM write pins at LANES 8, with the LVT SRAM
       clock buffers.
     - medium
     - The SRAM clock buffers stay SLVT below the LVT leaves. The run
       record gives the hold buffers by class against release 2.1.
     - ``make unit-area`` on the record runs
   * - Y3
     - The bank table prices a gate by the stream gate's cell, which the
       layout sizes differently at each lane count (13.0 uW on
       ``clk_core`` at LANES 6, 4.6 uW at LANES 8), so the two tables
       disagree: at one price LANES 8 has 32 banks and 0.60 mW, not 73 and
       0.98 mW. The lane copies of the discriminator stand as one-flop
       banks, so the tables' totals leave out 0.22 and 0.31 mW.
     - low
     - The specification and the run record state the bound with that
       caveat and give the measured saving of the gates from the sign-off
       runs. The table's pricing is left as it is.
     - ``make power-analysis`` on the record runs, ``make power-groups``
   * - Y4
     - The plan expects about 0 mW from the operator adders, but the only
       measurement, ``make stage-power`` at the tree stage, read 0.30 mW
       more at LANES 6 (logic 5.26 to 5.55 mW, propagated activity).
     - low
     - The routed trial without the new gates, timed and powered by the
       sign-off, gave the logic 1.75 mW against release 2.1's 1.90 mW at
       LANES 6, with the adders and the recovery together, so the sign-off
       shows no cost. The specification gives that figure.
     - sign-off power of run trial and of the record runs
   * - Y5
     - The plan says every tree buffer is LVT, but the three trunk buffers
       stay SLVT and the layout sizes the clock gates in all flavours (47
       and 37 SLVT clock cells remain), so the tree's leakage falls by 0.19
       and 0.24 mW, not 0.22 and 0.25 mW.
     - low
     - The specification names the cells that stay SLVT and the measured
       figures.
     - ``make power-groups`` on the record runs
   * - Y6
     - The divider gates' enable (``div_start``, a zero test of the 60-bit
       early and late powers) is 8 and 9 cells deep, arriving at 448 and
       478 ps in synthesis, which is not a short decode of registers, and
       the deepest new enable is the result port gate's at 521 ps, not
       505 ps.
     - low
     - None in the RTL: the enables meet their budget with +121 to +194 ps
       at SS in the first layouts, and the port gate's enable, whose budget
       is the port's, +29.0 and +45.8 ps. The specification states the
       figures.
     - ``make closure-paths`` gates group on the record runs
   * - Y7
     - The power table gives the LANES 8 tree's dynamic power as
       2.673 mW (2.669 with its leakage taken once), and the input hold
       margin text says one hold buffer sat on the ready ports and the
       reset, where there were three at each lane count.
     - low
     - Corrected in the specification.
     - ``make power-groups``, ``make unit-area``
   * - Y8
     - The bank table's column of clock edges per ``clk_core`` cycle is
       scaled to 1105.92 MHz, so it reads 1.1108 for ``clk_core``.
     - low
     - The column now divides by the sign-off's ``clk_core`` rate, so
       ``clk_core`` reads 1.0000. The same rerun showed the table's duty
       check stopping on the new gates (19 edges of
       ``u_discriminator.best_clk``); it now compares per ``clk_core``
       cycle.
     - ``make power-analysis`` at both lane counts on the record runs
