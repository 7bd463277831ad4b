Mutants
=======

The sign-off's mutants check draws 30 mutants over all modules and 20 more
in control logic, and the testbench runs must catch 26 and 14 of them. The
first run on the full RTL (LANES 8, eleven testbench runs, before commit
7dba9c0) caught 25 and 15, so the first bar was missed.

===================================  ===========  ============
Run                                  All modules  Control
===================================  ===========  ============
eleven runs, LANES 8                 25 of 30     15 of 20
twelve runs with long_run, LANES 6   29 of 30     16 of 20
===================================  ===========  ============

Three survivors showed what the runs never did. No run reached a sample
count of 2^18, so a stuck bit 18 of the stamp in the state SRAM's write data
was never seen. The longest-job counter was read as don't-care data, and every
job of the workload has the same length, so a compare that always took the
last job went unnoticed. Every tested user had a peak power of 48 bits or
more, so a stuck bit 4 in the quality's bit length did nothing.

The twelfth run, test=long_run with the update port held for 40,000 cycles
(``+ready=hold``), sends 270,000 samples back to back so that later stamps
carry bit 18, compares the read-back stamp and the status counters exactly,
requires a longest DMRS job of at least 20,000 cycles (the RTL gives 36,640),
and captures all-zero symbols, which give records of quality 0. The stim file
takes a repeat count in bits [47:40] for this.

Survivors that remain
---------------------

None of these can be seen at the ports, by reading the RTL, and hand-made
copies of the first two pass all twelve runs.

- A lane's ``product_valid`` reset value inverted: the sum made during reset
  is overwritten by the next job's first product before anything reads it.
- The sample reader's ``grid_step`` reset constant: once a job starts, the
  grid is computed again from unchanged inputs.
- The state port's ``prefetch_reading`` with its reset stuck off: the flag
  clears on the second reset cycle, inside the 4-cycle minimum reset.
- The sample reader's ``job_accept`` stuck at 1 for ``setup_kind``: the kind
  changes at least two cycles after the grid steps have used it.
- ``~wb_seed_hold`` stuck at 1 in the state port's write-back enable: it only
  changes what a read of a user in mid-job returns in a short window, and the
  interface leaves that order free.

Eight-lane derivative
---------------------

The whole sign-off of the derivative (run tfe-lanes8) draws its own mutants
from the LANES 8 RTL and runs the same twelve runs on the LANES 8 cases. It
catches 28 of 30 and 15 of 20 in control logic, against bars of 26 and 14.
The testbench is locked for the derivative, so no run was added. Four of the
seven survivors are the LANES 6 survivors above (``grid_step``,
``prefetch_reading``, ``job_accept``, ``~wb_seed_hold``). The other three are
of the same kinds:

- A lane's ``product_valid`` reset value inverted (lane 3) and a lane's
  ``sample_valid`` reset stuck off (lane 6): both flags reload from the
  replica's valid bits, which reset clears, within two cycles of the 4-cycle
  minimum reset, and no job starts before the reset ends.
- The sample reader's ``active`` stuck at 1 as the enable of its counters:
  ``issued``, ``sample_index`` and the capture read address then count on
  while no job streams, but the read enable stays low, and the next start
  loads all three again. Only the idle SRAM's address pins change.

Release 1.2 with register-bank clock gates
------------------------------------------

The sign-off's mutants check was run again on the gated RTL (commits ae496ad
and d69a3fc) at both lane counts. Both draws pass their bars.

===========================================  ===========  ============
Run                                          All modules  Control
===========================================  ===========  ============
mutants check on the gated RTL, LANES 6      27 of 30     17 of 20
mutants check on the gated RTL, LANES 8      27 of 30     16 of 20
===========================================  ===========  ============

Most survivors are known from the lists above. At LANES 6 they are lane 3's
``product_valid`` reset value, ``grid_step``, ``prefetch_reading`` and
``~wb_seed_hold``. LANES 8 has the same four and lane 6's ``sample_valid``
reset. Two survivors are new and appear at both lane counts. Neither can be
seen at the ports:

- The loop filter's ``state[0]`` stuck at 0 in the compare with
  ``TIMING_INTEGRAL_WAIT`` that selects the next value of
  ``next_freq_integral``. The compare then also matches
  ``TIMING_PROPORTIONAL``, where the register would hold instead of
  reloading ``freq_integral``. The next fields' gate opens only for a
  discriminator result in ``IDLE`` and as each loop step's multiply
  completes, so the bank takes no clock edge in ``TIMING_PROPORTIONAL``. The
  gate is open in reset, but the register is loaded again at the next result
  before the write-back or the frequency sum reads it. The reload would not
  change it anyway, because the work slot holds still during a job.
- The scheduler's ``next_found`` stuck at 1 in the load enable of
  ``prefetch_user``. The register then also loads at a ``PICK`` that finds no
  candidate, where ``next_user`` is 0 and the scheduler returns to ``IDLE``.
  The state port reads ``prefetch_user`` only with ``prefetch_request``, and
  the scheduler, loop filter and sample reader read it only as the user of
  an accepted DMRS job.
  Both come after the next ``PICK`` that finds a candidate and loads the
  register again, and a PRACH job takes its user from the request. This
  register is on the free clock and its enable is unchanged from release
  1.1, so the mutant would have survived there too, and no earlier draw
  included it.

Hand-made copies of the gated RTL with each mutation pass all twelve runs of
the design and bench checks at both lane counts. The loop filter mutation
was made twice, once in a compare of ``next_freq_integral`` alone and once in
the compare that all four next fields share. A control copy with
``next_found`` stuck at 0 in the same enable, so that ``prefetch_user`` never
loads, fails all twelve runs at LANES 6, which shows that the bench does
watch this register.

=======================================================  ========  ========
Copy                                                     LANES 6   LANES 8
=======================================================  ========  ========
``next_freq_integral`` compare, ``state[0]`` stuck at 0  12 of 12  12 of 12
shared next-field compare, ``state[0]`` stuck at 0       12 of 12  12 of 12
``prefetch_user`` enable, ``next_found`` stuck at 1      12 of 12  12 of 12
``prefetch_user`` enable, ``next_found`` stuck at 0      0 of 12   not run
=======================================================  ========  ========

Release 1.3 with the build identification
-----------------------------------------

The mutants check of the sign-off runs tfe-lanes6 and tfe-lanes8 of release
1.3 drew from the RTL with the identification read and caught 27 of 30 (17
of 20 in control) at LANES 6 and 27 of 30 (16 of 20) at LANES 8, as release
1.2 did. The survivors are the six and seven of release 1.2 above, and none
lies in the lines that the identification changed in the ingress and the
state port.

Release 2.0 with the constant fields out
----------------------------------------

The mutants check of the record runs tfe-lanes6 and tfe-lanes8 of release
2.0 drew from the RTL without the constant-loading flops, with the three new
enables and the metal revision gates, and caught 27 of 30 (17 of 20 in
control) at LANES 6 and 27 of 30 (16 of 20) at LANES 8, as releases 1.2 and
1.3 did. The survivors are the six and seven of release 1.2 above (the loop
filter's ``state[0]`` in the next-field compare, lane 3's ``product_valid``
reset value, the scheduler's ``next_found`` in the ``prefetch_user``
enable, ``grid_step``, ``prefetch_reading`` and ``~wb_seed_hold``, and at
LANES 8 lane 6's ``sample_valid`` reset). None lies in the lines that
release 2.0 changed, so no survivor is new.

Release 2.1, the 1,228.8 MHz grade
----------------------------------

The mutants check of the record run tfe-lanes6 of release 2.1 drew from the
RTL with the split accumulate, the prefix adder and the registered egress
flags, and caught 26 of 30 (18 of 20 in control, two more proved
equivalent). The record run tfe-lanes8 caught 26 of 30 (17 of 20 in
control, one and two more proved equivalent). One survivor is new, at both
lane counts:

- ``rtl/tfe_accumulate.sv:43``, bit 7 of the constant inverted in
  ``high == LEAST[SUM_WIDTH-1:PRODUCT_WIDTH]`` (lane 3, Q rail). The compare
  only matters when the sum saturates, and no lane sum can. A product is at
  most 2 x 3 x 32,768 = 196,608 in magnitude, so 512 of them reach at most
  100,663,296, below 2^29 - 1 = 536,870,911, and the high part stays
  between -192 and 192. No run of the bench, nor any input at the ports,
  reaches the saturation, so the survivor has no test that could kill it.
  ``make adder-proof`` covers the branch instead, and ``make
  adder-proof-fails`` shows that it catches a wrong upper saturation.

The other survivors are release 2.0's (the loop filter's ``state[0]``,
lane 3's ``product_valid`` reset value, the scheduler's ``next_found``,
``grid_step`` and ``prefetch_reading``, and at LANES 8 lane 6's
``sample_valid`` reset). The coverage check names the two saturating
branches of ``tfe_accumulate`` (lines 57 and 59) among its uncovered
branches for the same reason.

Release 2.2, power and leakage recovery
---------------------------------------

The mutants check of the record run tfe-lanes6 of release 2.2 drew from the
RTL with the 21 new bank gates and the adders in operator form, and caught
27 of 30 (15 of 20 in control, one more proved equivalent). The record run tfe-lanes8 caught 27 of 30 (one more proved equivalent)
and 14 of 20 in control (one more proved equivalent), at the bar of 70%.
The survivors of release 2.0 stay (the loop filter's ``state[0]``, lane 3's
``product_valid`` reset value, the scheduler's ``next_found``,
``grid_step``, ``prefetch_reading`` and ``~wb_seed_hold``, and at LANES 8
lane 6's ``sample_valid`` reset). The one of
release 2.1 in the prefix accumulate's compare has gone with that form.
Two survivors are new, and both lie in the new gates:

- ``rtl/tfe_egress.sv:251``, ``res_pop`` stuck at 0 in ``~rst | res_pop``,
  the load condition that ``m_axis_tdata`` keeps on its data beside its
  gate. The gate opens only on ``res_pop`` or in reset, so outside reset the
  condition is always true when the register is clocked, and the mutant
  loads exactly the same words. The condition stays so that the register
  holds its word through reset, as the TFE interface states.
- ``rtl/tfe_clock_gate.sv:13``, the reset term stuck at 1 in the
  discriminator's divider gate, which then never closes. The remainder,
  low part and quotient registers load in every cycle, and every divide
  starts by loading all three, so no value that the discriminator reads
  changes. The mutant costs only power, which no bench run measures.

Neither can be seen at the ports, so neither has a test that could kill
it.

Release 2.3, port mends
-----------------------

The mutants check of the record run tfe-lanes6 of release 2.3 drew from the
mended RTL and caught 27 of 30 and 16 of 20 in control (one more proved
equivalent). The record run tfe-lanes8 caught 27 of 30 (one more proved
equivalent) and 14 of 20 in control (one more proved equivalent), at the bar
of 70%. Every survivor is one of release 2.2's: the loop filter's
``state[0]``, lane 3's ``product_valid`` reset value, the scheduler's
``next_found`` in the ``prefetch_user`` enable, ``grid_step``,
``prefetch_reading``, ``res_pop`` in the result port's load condition and
the divider gate's reset term at both lane counts, and at LANES 8 also
``~wb_seed_hold`` and lane 6's ``sample_valid`` reset. None lies in the lines
that release 2.3 changed. The testbench now holds directed tests of its own
(``make directed-bench``), but the sign-off draws its mutants against the
twelve runs of ``design.json`` alone, so these figures do not count them.
