TFE interface
=============

The TFE has one clock (``clk_core``), one synchronous reset, an AXI4-Stream
ingress from the beam channelizer and two egress ports. The update port goes
to the uplink demodulator and the result port (an AXI4-Stream master) goes to
the L1 controller. Configuration travels in-band on the ingress stream and is
answered on the result port. There are no memory-mapped registers. Everything
the controller can set or read is reached through the packets below.

The block is built with ``LANES`` correlator lanes. Release 1.0 has six
lanes and the eight-lane derivative has eight. Ports, packets, replies and
port timing are the same for both.
The grid of delay hypotheses is wider with more lanes, so the same stream can
give different records and updates, most plainly in three places: the PRACH
request check below, the hypotheses that a PRACH pass covers (``LANES``
each), and the peak lane of a record (0 to ``LANES - 1``, with the prompt on
lane ``floor(LANES / 2)``). For
example a PRACH request with ``W0`` = 1,650 and ``NP`` = 64 is accepted with
six lanes (``(1,650 + 6 x 63) / 4 = 507``) and rejected with eight
(``(1,650 + 8 x 63) / 4 = 538``). The controller must therefore know which
build it talks to. Up to release 1.2 nothing at the ports reads the lane
count back. From release 1.3 a read of target 8 returns it with the build's
revision (see `Build identification`_).

Ports
-----

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
clk_core               in    1      core clock, 1,228.8 MHz (80 x 15.36 MHz)
rst_core_n             in    1      synchronous reset, active low
s_axis_tdata           in    32     sample or configuration word
s_axis_tuser           in    4      beat kind and symbol marker
s_axis_tlast           in    1      last beat of a configuration packet
s_axis_tvalid          in    1      ingress valid
s_axis_tready          out   1      ingress ready, registered
upd_data               out   64     NCO and delay update
upd_valid              out   1      update valid, registered
upd_ready              in    1      update ready
m_axis_tdata           out   64     record or reply word
m_axis_tuser           out   1      0 for a record, 1 for a reply
m_axis_tlast           out   1      last beat of a record or reply
m_axis_tvalid          out   1      result valid, registered
m_axis_tready          in    1      result ready
scan_en                in    1      scan shift enable, 0 in functional mode
scan_in                in    16     scan chain inputs
scan_out               out   16     scan chain outputs
=====================  ====  =====  ==========================================

All three streams follow the AXI4-Stream valid/ready rule: a beat transfers
in a cycle where valid and ready are both high, and once valid is high the
data, user and last bits and valid itself hold until that transfer. Every
output is driven straight from a register. ``upd_ready`` and
``m_axis_tready`` are used in the same cycle, without a register, to load the
next word into the port's output register, so a port can transfer a beat in
every cycle.

Ingress stream
--------------

Each beat is either one complex sample or one word of a configuration packet.
``s_axis_tuser[0]`` tells them apart, and samples and packet words may be
interleaved freely. A packet's words arrive in order, but any number of
sample beats may come between two of them.

=====================  ===================================================
Bits                   Sample beat (``s_axis_tuser[0]`` = 0)
=====================  ===================================================
s_axis_tdata[15:0]     I, two's complement
s_axis_tdata[31:16]    Q, two's complement
s_axis_tuser[3:1]      symbol marker, on the first sample of a symbol
s_axis_tlast           ignored
=====================  ===================================================

The channelizer marks the first sample (the first cyclic-prefix sample) of
every symbol. The TFE captures only the marked DMRS and PRACH symbols.

======  =============================================  =================
Marker  Symbol                                         Capture length
======  =============================================  =================
0       not a symbol start                             --
1       symbol that is not captured                    --
2       first DMRS, 36-sample cyclic prefix            564 samples
3       first DMRS, 44-sample cyclic prefix            572 samples
4       second DMRS, 36-sample cyclic prefix           564 samples
5       second DMRS, 44-sample cyclic prefix           572 samples
6       PRACH                                          1,024 samples
7       reserved, treated as 1                         --
======  =============================================  =================

A DMRS capture holds the cyclic prefix, the 512-sample body and a guard of the
next 16 samples. A free-running 32-bit sample counter counts every sample
beat from reset (the first sample after reset has index 0), and a capture is
stamped with the index of its first sample.

The ingress never stalls a sample or a packet word for its own reasons.
``s_axis_tready`` is low only around a reset, from the edge after the one
that samples ``rst_core_n`` low until two edges after the one that samples it
high (section Reset), so the channelizer needs no buffer of its own for
configuration traffic.

Configuration packets
---------------------

Every beat of a packet has ``s_axis_tuser[0]`` = 1 and ``s_axis_tuser[3:1]``
= 0, and ``s_axis_tlast`` marks its last beat. The first beat is a header.

===================  ==============================================
Header bits          Meaning
===================  ==============================================
[31:28]              command
[27:22]              user (0 to 63)
[21:0]               command fields, zero where unused
===================  ==============================================

=======  ===============  =====  =============================================
Command  Name             Beats  Words after the header
=======  ===============  =====  =============================================
1        replica write    65     64 words of replica samples
2        user write       3      delay; NCO frequency
3        loop gains       2      gains
4        PRACH request    3      window; NCO frequency
5        read             1      none
=======  ===============  =====  =============================================

A packet whose length differs from the table, or whose command is not listed,
is discarded and answered with status 2. A replica write that ends early has
already written the whole 128-bit words that it delivered. One longer than 65
beats writes its first 64 data words and nothing more. Marker bits
``s_axis_tuser[3:1]`` on a packet beat are ignored. A header beat that arrives while a
packet is still open (no ``s_axis_tlast`` yet) is taken as a word of that
packet, so a lost ``s_axis_tlast`` costs exactly the packets up to the next
one that ends at its stated length.

**Replica write (1).** The 64 words carry the user's 512 replica samples, 8 per
word, sample ``8w + i`` of word ``w`` in bits ``[4i+3:4i]``. In each 4-bit
sample, bits [1:0] are I and bits [3:2] are Q, coded 0 for +1, 1 for +3,
2 for -1 and 3 for -3. The replica is stored in bank ``user[5:4]`` at words
``16 * user[3:0]`` to ``16 * user[3:0] + 15``, 32 samples per word. A job of
the same user that runs while the packet is being written may read a mix of
old and new samples, so the controller should write a replica only while its
user is inactive or between the user's slots. Jobs that start after the last
beat see the new replica. Replica writes to other users never disturb a job.

**User write (2).** Header bit 21 is the new active flag. Word 1 bits [15:0]
give the delay in 1/64 sample (signed), word 2 gives the NCO frequency word
(signed, 2^-32 cycle per sample, so 1 Hz is about 279.62). The user's state
word is written with this delay and frequency, NCO phase 0 at the current
sample counter (the number of sample beats accepted before the packet's last
beat), both loop integrators at 0, every other bit zero and the prompt-valid
flag clear. Every job
of the user whose prefetch starts after the last beat sees the new state
(see `Requests that meet`_).

**Loop gains (3).** Word 1 holds four unsigned 8-bit gains in units of 1/256:
bits [7:0] timing proportional ``kp_t``, [15:8] timing integral ``ki_t``,
[23:16] frequency proportional ``kp_f`` and [31:24] frequency integral
``ki_f``. The gains are taken by each capture when it becomes full, so every
job of one capture uses one set. Reset sets 128, 16, 128 and 16.

**PRACH request (4).** Header bits [6:0] give the number of passes ``NP``
(1 to 64). Word 1 bits [15:0] give the first hypothesis ``W0`` in quarter
samples from the start of the PRACH capture (unsigned), and bits [31:16] a
signed delay offset in 1/64 sample. Word 2 gives the NCO frequency word for
the seeded user. The request is rejected (status 1) when a request is already
pending, when ``NP`` is 0 or over 64, or when a pass would read outside the
capture (``W0 / 4`` below 1, or ``(W0 + LANES * (NP - 1)) / 4`` above 507,
both rounded down). An accepted request is pending until the next PRACH capture
that becomes full after its last beat takes it, and a new request can be
accepted from then on, while the first job still runs. The order is that of
the beats: the capture takes a request whose last beat comes before its last
sample, and a request whose last beat comes after that sample is no longer
rejected for the one taken. The job correlates the capture against the
replica stored for the named user, so the controller loads the preamble's
reference into that user's replica first.

**Read (5).** Header bits [3:0] select what is returned.

======  ==========================================================
Target  Data word
======  ==========================================================
0 to 3  bits ``[64t+63:64t]`` of the user's state word
4       bit 0 the user's active flag, bit 1 its prompt-valid flag
5       [15:0] dropped captures, [31:16] lost replies (both saturate),
        [63:32] sample counter
6       [31:0] longest DMRS job, [63:32] longest capture (cycles)
7       [31:0] gains in force for the next capture
8       build identification (see `Build identification`_)
======  ==========================================================

Targets 9 to 15 return zero with status 2.

Replies
-------

Every packet is answered on the result port with ``m_axis_tuser`` = 1. A read
is answered by two beats (a header beat, then the data word with
``m_axis_tlast``), every other command by a header beat alone with
``m_axis_tlast``. A read keeps its two beats when it fails, with a zero data
word. A packet with a command that is not listed gets one beat with its
header's command and user fields and status 2.

=============  ==============================================
Reply bits     Meaning
=============  ==============================================
[3:0]          command
[9:4]          user
[11:10]        status: 0 done, 1 rejected, 2 format error
[15:12]        read target (0 for other commands)
[63:16]        zero
=============  ==============================================

Replies and records leave in the order in which they are written: a reply
once its packet's last beat is taken, a record when its job ends. Records of
jobs that end while a packet is open therefore leave before its reply.

Space for the reply is reserved in the result FIFO when the header beat
arrives. If there is none (the L1 controller has held ``m_axis_tready`` low
for long enough to fill it, or sends reads faster than the port sends their
two-word replies), the packet is discarded unexecuted and the
lost-reply count in status word 5 is incremented. The ingress is never
stalled for this.

Build identification
--------------------

From release 1.3 a read of target 8 returns status 0 and a data word that
names the build. The word does not depend on the user field or on the
block's state, and reset does not change it.

=========  ================================================  ==========  ==========
Bits       Field                                             LANES 6     LANES 8
=========  ================================================  ==========  ==========
[7:0]      lane count (``LANES``)                            8'h06       8'h08
[15:8]     base-layer revision, major in [15:12] and minor   8'h23       8'h23
           in [11:8]
[19:16]    metal revision                                    4'h0        4'h0
[27:20]    zero                                              8'h00       8'h00
[31:28]    word format                                       4'h1        4'h1
[63:32]    zero                                              0           0
=========  ================================================  ==========  ==========

Release 2.3 therefore reads ``64'h0000_0000_1000_2306`` at LANES 6 and
``64'h0000_0000_1000_2308`` at LANES 8. Release 2.2 read
``64'h0000_0000_1000_2206`` and ``64'h0000_0000_1000_2208``, release 2.1 read
``64'h0000_0000_1000_2106`` and ``64'h0000_0000_1000_2108``, and release 2.0
read ``64'h0000_0000_1000_2006`` and ``64'h0000_0000_1000_2008``. The
base-layer revision names the release whose base layers (the cells, their
places and the fill) the build uses, here its own. The metal revision counts
the metal-only changes made on that base, 0 for releases 2.0 to 2.3
themselves. Release 1.3, a metal-only change of release 1.2, reads
``64'h0000_0000_1001_1206`` and ``64'h0000_0000_1001_1208``.
A controller should check the word format before it reads the other fields,
because a later change of the field layout gets a new format number.

Releases 1.0, 1.1 and 1.2 answer target 8 as they answer targets 9 to 15,
with status 2 and a zero data word. Their interface is otherwise the same as
release 1.3's and 2.0's, so status 2 from target 8 tells the controller that the block
is one of those releases, but not its lane count. The controller must then
take the lane count from the SoC's own build description.

=============  ======  ===================  ======================================
Release        Status  Data word            What the controller learns
=============  ======  ===================  ======================================
1.0, 1.1, 1.2  2       zero                 one of these releases, lane count not
                                            known from the ports
1.3            0       identification word  lane count, base-layer and metal
                                            revision
=============  ======  ===================  ======================================

Records
-------

Records go out on the result port with ``m_axis_tuser`` = 0 and
``m_axis_tlast`` = 1, one beat each. A DMRS record follows each second-DMRS
job, and a PRACH record follows each PRACH job.

==========  ==========================================  ===================
Bits        DMRS record (kind 1)                        PRACH record (kind 2)
==========  ==========================================  ===================
[15:0]      timing error, 1/64 sample, signed           seeded delay, 1/64 sample
[31:16]     frequency error, Hz, signed                 best hypothesis, quarter samples
[39:32]     quality                                     quality
[45:40]     user                                        user
[46]        frequency valid                             0
[47]        window clipped                              0
[51:48]     peak lane                                   lane of the best hypothesis
[55:52]     zero                                        zero
[63:56]     kind, 1                                     kind, 2
==========  ==========================================  ===================

The quality is the bit length of the peak lane's power (0 to 60). Frequency
valid is clear when the user had no valid first prompt, in which case the
frequency error is 0 and the frequency loop held.

Updates
-------

The update port carries one word after each second-DMRS job and each PRACH
seed, with the values that the user's loops now hold.

==========  ================================================
Bits        Update
==========  ================================================
[31:0]      NCO frequency word, 2^-32 cycle per sample, signed
[47:32]     delay, 1/64 sample, signed
[53:48]     user
[54]        frequency valid (as in the record)
[55]        1 for a PRACH seed
[63:56]     zero
==========  ================================================

Back-pressure
-------------

Each egress port has its own FIFO: 8 words for updates and 16 for records
and replies, each with its port register besides (9 and 17 words in all). A
word counts as free for a reservation from the second cycle after the edge
at which the port register takes it from the FIFO, so a header beat that
transfers at that edge does not yet see its room, and one that transfers at
the next edge does. A job is handed to the setup place, as soon as the job
before it starts to stream (at once with the engine idle), only when both
FIFOs have room for what it will write (one free update word and three free
result words for a job that writes an update and a record), and it takes that
room then, so back-pressure delays jobs and never drops an update or a record.
Held for long, it makes the jobs of a capture miss their deadline, and the
next capture that finds both buffers busy is dropped and counted in status
word 5. Back-pressure on one port never stalls the other port while the
jobs run.

Reset
-----

``rst_core_n`` is sampled by a register at the port and reaches the units
through one more register. It must be held low for at least 4 cycles. Call E0
the clock edge that samples it low and R0 the edge that samples it high
again.

===========  ==============================================================
Edge         What happens
===========  ==============================================================
E0 + 1       ``s_axis_tready`` falls. An ingress beat can still transfer at
             this edge, and none after it.
E0 + 2       The units take the reset. ``upd_valid`` and ``m_axis_tvalid``
             fall, and an egress beat can still transfer at this edge. Every
             clock gate is held open from here.
R0 + 2       The units leave the reset and ``s_axis_tready`` rises, so the
             first ingress beat transfers at R0 + 3 at the earliest.
===========  ==============================================================

Reset clears every user's active and prompt-valid flag, both FIFOs,
the captures in progress and waiting, a pending PRACH request, the counters
of targets 5 and 6 and the sample counter, and sets the default gains. It does not
clear the SRAMs: replicas and state words keep their contents but are not
used until a user write activates the user again. A beat offered in the first
cycle that ``s_axis_tready`` is high is accepted normally.

Every control output has a known value from E0 + 2, also after power-on,
when the flops start unknown. The data outputs are not reset and carry meaning only with their
valid.

==================  ==========================  ==========================================
Output              In reset                    After reset, until the first beat
==================  ==========================  ==========================================
``s_axis_tready``   0                           1 from R0 + 2
``upd_valid``       0                           0
``m_axis_tvalid``   0                           0
``m_axis_tlast``    0                           0
``m_axis_tuser``    0                           0
``upd_data``        a stale FIFO word,          unchanged
                    unknown after power-on
``m_axis_tdata``    the last word loaded from   unchanged
                    the FIFO, unknown after
                    power-on. At E0 + 2 it
                    still takes the FIFO's
                    next word, when a beat
                    transfers there or when
                    the port was idle and a
                    word reached the FIFO at
                    E0 + 1.
``scan_out``        last flop of each chain     follows that flop
==================  ==========================  ==========================================

Both egress ports load their registers only with a word that the FIFO
holds, so ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast`` and
``upd_data`` keep the last beat's values while the port is idle outside
reset. Up to
release 1.3 the update port reloaded ``upd_data`` from its FIFO in every
cycle in which ``upd_valid`` was low, so ``upd_data`` could change while the
port was idle. Bits 63 to 56 of ``upd_data`` are always zero.

Requests that meet
------------------

**State write or PRACH seed to a user in flight.** A user's state word is in
flight from its prefetch (while the job two places before it streams) to its
write-back after the discriminator, up to about 2,200 cycles without
back-pressure (two jobs ahead of it and its own, up to 560 cycles each, and
the discriminator's 500). tfe_state keeps one hold entry for
each of the four places where a job can be (prefetched in the scheduler, in
the grid and start-phase setup, streaming, in the discriminator). A
user write or seed to a user in flight goes into that user's hold entry and
replaces the job's write-back, so the job itself runs on the old state, its
update and record are sent as computed, and the next job sees the written
state. A second write to the same held user replaces the first (the later
one wins). A user write or seed to a user not in flight is written at once.
A seed is written at its write-back, after the PRACH job, so it replaces a
user write to its user that comes before then.

**Loop gains changed mid-symbol.** A capture takes the gains in force when its
last sample arrives. A gains packet that ends later applies from the next
capture.

**Replica write to a user whose job is in flight.** The order is free: the
job may see old, new or mixed samples (see `Configuration packets`_).

**Read of a user in flight.** The order is free: the reply gives the state
word as it stands in the SRAM when the read is served.

**Capture while both buffers are busy.** The capture is dropped and counted.
When the dropped capture is a first DMRS, every user's prompt-valid flag is
cleared, so no later second DMRS compares against a stale prompt. A
first-DMRS capture still queued at the drop sets its users' flags again, and
the next second DMRS then measures against that prompt over the time between
the two captures.

**Second DMRS without a valid first prompt.** The frequency loop holds and the
record says so. The timing loop updates as usual. This covers a PRACH seed or
a user write between the two DMRS symbols, a dropped first DMRS and a reset
between them. A second-DMRS job clears the flag after use.

**Back-pressure for a whole symbol.** See `Back-pressure`_.

**A window that leaves the capture.** The grid is moved back inside the
capture, the record's window-clipped bit is set, and both loops update from
the lanes' real delays.

**Reset in mid-transfer.** A packet cut by reset is discarded without a reply.
A beat on an egress port that was valid when reset arrived is withdrawn.
