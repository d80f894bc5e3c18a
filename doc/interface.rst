Korcula-RRX interface
=====================

Korcula-RRX is seen from outside through five ports: the beat port and the
Ipatov port from the digital front-end, the report and readback streams to the
ranging controller, and the register ring on ``clk_ring``. This document gives
everything that can be observed at those ports, so that the block can be
verified from it alone. The algorithm behind the results is in ``plan.rst``.

Clocks and resets
-----------------

==============  =========  ==========================================================
Port            Direction  Description
==============  =========  ==========================================================
``clk_core``    in         142.63 MHz (7.011 ns), runs everything except the ring
``clk_ring``    in         38.4 MHz (26.04 ns), asynchronous to ``clk_core``
``rst_core_n``  in         active low, synchronous to ``clk_core``
``rst_ring_n``  in         active low, synchronous to ``clk_ring``
==============  =========  ==========================================================

Both resets are synchronous and must be held low for at least two edges of
their own clock. ``rst_ring_n`` acts at the first ``clk_ring`` edge at which
it is sampled low. ``rst_core_n`` is registered once at its pin, so the core
is in reset from one cycle after the reset is first sampled low until one
cycle after it is first sampled high. No beat is taken from the first low
sample on. Each reset may be asserted and released independently of the
other, at any time. What a reset of one domain alone does is given under
`Resets`_.

Beat port
---------

===================  =========  ===================================================
Port                 Direction  Description
===================  =========  ===================================================
``beat_valid``       in         a beat is present in this cycle
``beat_data[95:0]``  in         eight complex chip samples
===================  =========  ===================================================

Sample j (0 to 7) of a beat occupies ``beat_data[12j+11:12j]``. Its I value is
bits ``12j+5:12j`` and its Q value bits ``12j+11:12j+6``, both 6-bit two's
complement (-32 to +31). Sample j is the chip phase j of the pulse slot.

There is no backpressure. A beat is sampled on every ``clk_core`` edge at which
``beat_valid`` is high, and beats may arrive in every cycle. The sustained
rate in normal operation is 7 beats in 16 cycles (62.4 MHz).

Every beat sampled while a measurement waits for beats is *taken*. Beat n of
the measurement (n counts taken beats from 0) is pulse n of the STS, and the
measurement takes exactly ``SEG_COUNT x SEG_LEN x 64`` beats. A beat sampled
while the block is idle, in reset, detecting or reporting, or after the
measurement's last beat, is ignored and counted nowhere.

A beat taken before the first polarity block is ready is an *underrun*. It
still counts as a beat of its segment and as a pulse of the sequence, but it
adds nothing to any tap, and no later beat adds to a tap through the polarity
of an underrun pulse (``plan.rst``, Correlation). The measurement's underrun
flag and count record it, and the verdict fails. The first block is ready 54
``clk_core`` cycles after the core takes the start, so underruns can only be
among the first 54 beats, and software avoids them by starting the block at
least 64 cycles before the STS arrives.

Ipatov port
-----------

==========================  =========  ==========================================
Port                        Direction  Description
==========================  =========  ==========================================
``ipatov_index[9:0]``       in         first-path tap index found on the Ipatov preamble
``ipatov_amplitude[24:0]``  in         first-path amplitude found on the Ipatov preamble
==========================  =========  ==========================================

The port has no valid. The block takes both values in the cycle in which the
measurement's first beat is on the beat port (underrun or not) and holds them
until the next start. Every other cycle is ignored, so the front-end may
change the port at any time except in that cycle, in which it must meet the
port's input delay (3.15 ns) like the beat port. A front-end that starts the
block before its preamble correlator has finished only has to present the new
result with the STS's first beat.

The index counts taps of the Ipatov CIR at one-chip spacing, the spacing of
the STS taps, and ``WIN_START`` gives the Ipatov index of STS tap 0. The
amplitude is the magnitude of the Ipatov CIR at its first path,
sqrt(I^2 + Q^2) rounded down, in the preamble correlator's own units. The
consistency check squares it, so that it compares two powers, and scales it by
``AMP_RATIO`` and ``AMP_SHIFT`` (``plan.rst``, Consistency check).

Report port
-----------

=====================  =========  ===============================================
Port                   Direction  Description
=====================  =========  ===============================================
``report_data[63:0]``  out        report word
``report_valid``       out        a word is offered
``report_ready``       in         the consumer takes the word in this cycle
=====================  =========  ===============================================

A word is transferred on each ``clk_core`` edge at which ``report_valid`` and
``report_ready`` are both high. Once ``report_valid`` is high, it and
``report_data`` stay unchanged until the transfer, except that an abort or a
core reset withdraws the word. ``report_ready`` may change in any cycle and
may be high while nothing is offered. Every word is delivered exactly once and
in order, whatever the pattern of ``report_ready``.

Each measurement produces one segment word for each measured segment, in
segment order, and then one verdict word. An aborted measurement produces no
further words. All fields are unsigned unless stated.

Segment word:

=======  ======================================================================
Bits     Field
=======  ======================================================================
63:60    type, ``4'h1``
59:58    segment number
57       found: a tap at or before the peak lies above the threshold
56       index check passed
55       amplitude check passed
54       segment passed: bits 57, 56 and 55 set and bit 53 clear
53       clipped: the CIR of this segment was clamped at a rail
52:48    zero
47:40    first-path tap index (the peak index when bit 57 is clear)
39:32    peak tap index
31:0     peak power
=======  ======================================================================

The clipped bit is set when the saturating add that merges a window into a
stored tap (``plan.rst``, Correlation) clamped the I or the Q value of any tap
of the segment, in any window of this measurement. It stays set when a later
window brings the value back off the rail. A value that reaches a rail exactly,
without a clamp, leaves it clear. Only the current measurement counts, so the
bit never carries a clamp from an earlier measurement, an aborted one or one
cut short by a core reset. A CIR with a clipped tap gives a biased peak and
first path, so a clipped segment fails whatever its checks say, and software
lowers the receiver gain before the next measurement. For example, a segment
word with bits 57 to 53 at ``11101`` (found, both checks passed, clipped) has
failed.

Releases up to 2.0 pass a clipped segment. There bit 54 is set whenever bits
57, 56 and 55 are, the verdict and ``STATUS.pass`` follow it, and software has
to discard the result of a segment with bit 53 set itself. Release 1.0 lacks
the bit and reads zero in bits 53:48.

Verdict word:

=======  ======================================================================
Bits     Field
=======  ======================================================================
63:60    type, ``4'h2``
59:56    segment passed, bit 56 + s for segment s (bit 54 of its word, zero for unmeasured segments)
55       measurement passed: every measured segment passed and no underrun
54       underrun: at least one beat was discarded as an underrun
53:52    number of segments minus one
51:44    underrun count, saturating at 255
43:42    zero
41:32    Ipatov index used
31:25    zero
24:0     Ipatov amplitude used
=======  ======================================================================

Bit 55 and ``STATUS.pass`` are set only when bit 54 was set in every segment
word of the measurement and no beat was an underrun, so a single clipped
segment fails the measurement.

Readback port
-------------

========================  =========  ============================================
Port                      Direction  Description
========================  =========  ============================================
``readback_data[31:0]``   out        one CIR tap
``readback_valid``        out        a word is offered
``readback_ready``        in         the consumer takes the word in this cycle
========================  =========  ============================================

The handshake is the same as the report port's. A readback command streams
the ``NUM_TAPS`` taps of segment ``READBACK_SEG`` in tap order, starting with
tap 0. Each word holds I in bits 31:16 and Q in bits 15:0, both 16-bit two's
complement, exactly as the tap is stored (``plan.rst``, CIR banks). A segment
that a measurement does not measure keeps its contents. A segment that has not
been written since power-up, or since a core reset, reads back undefined data.

Register ring
-------------

======================  =========  ==============================================
Port                    Direction  Description
======================  =========  ==============================================
``ring_in_data[7:0]``   in         ring byte
``ring_in_valid``       in         a byte is present
``ring_out_data[7:0]``  out        ring byte, forwarded
``ring_out_valid``      out        a byte is present
======================  =========  ==============================================

The ring is a chain of nodes on ``clk_ring``. Korcula-RRX is node ``5'h0B``. A
packet is exactly three bytes on consecutive cycles with ``ring_in_valid``
high: header, address, data. The byte count restarts whenever
``ring_in_valid`` is low, so packets may follow each other back to back (a run
of six valid bytes holds two packets) or with gaps between them. The bytes of
an incomplete packet at the end of a run are forwarded unchanged and are not
executed.

Header byte:

=====  =========================================================================
Bit    Field
=====  =========================================================================
7      read (1) or write (0)
6      served: set by the node that executed the packet
5      refused: set with bit 6 when the node did not carry out the access
4:0    node number
=====  =========================================================================

Every byte leaves on ``ring_out_data`` exactly four ``clk_ring`` cycles after
it arrived, with ``ring_out_valid`` high, so the packet framing on the output
is the framing on the input. A byte sampled on ``ring_in_data`` at ``clk_ring``
edge r is driven on ``ring_out_data`` from edge r + 3, and the next node
samples it at edge r + 4. A packet for another node, or one already served
(bit 6 set), passes unchanged. A packet for node ``5'h0B`` with bit 6 clear is
executed once its data byte has arrived. It leaves with bit 6 set, with bit 5
set if the access was refused, and with its data byte replaced by the
register's value for a read (a refused read returns ``8'h00``). A write
returns its data byte unchanged.

``ring_out_valid`` is low and ``ring_out_data`` is zero while ``rst_ring_n``
is asserted, and until the first byte taken after the reset comes out. Bytes
that arrive while the ring is in reset are dropped.

Registers
---------

Every register is eight bits. Addresses not listed here are refused.

=========  ================  ======  ==========================================================
Address    Name              Access  Description
=========  ================  ======  ==========================================================
00-0F      ``KEY[0:15]``     W       AES-128 key, byte 0 first (FIPS-197 byte order); reads 0
10-1B      ``SEED[0:11]``    RW      counter block bytes 0 to 11
1C-1F      ``COUNTER[0:3]``  RW      first counter value, block bytes 12 to 15, big-endian
20         ``SEG_COUNT``     RW      bits 2:0 number of segments, 1 to 4
21         ``SEG_LEN``       RW      bits 5:0 segment length in units of 64 beats, 1 to 63
22         ``NOISE_TAPS``    RW      bits 1:0 leading taps for the noise floor: 0 for 8, 1 for 16, 2 or 3 for 32
23         ``PEAK_FRAC``     RW      F, the threshold's fraction of the peak, in 256ths
24         ``NOISE_MULT``    RW      M, the threshold's multiple of the noise floor, Q4.4
25         ``INDEX_TOL``     RW      largest accepted distance, in taps, from the Ipatov first path
26         ``AMP_RATIO``     RW      A, the least accepted peak power against the squared Ipatov amplitude, in 256ths
27         ``READBACK_SEG``  RW      bits 1:0 segment streamed by a readback
28         ``WIN_START_LO``  RW      bits 7:0 of the Ipatov tap index of this window's tap 0
29         ``WIN_START_HI``  RW      bits 1:0 are bits 9:8 of the same
2A         ``AMP_SHIFT``     RW      bits 5:0 S, a further right shift of the squared Ipatov amplitude, 0 to 63
30         ``COMMAND``       W       ``8'h01`` start, ``8'h02`` abort, ``8'h04`` readback; reads 0
31         ``STATUS``        R       see below
32         ``TAP_GROUPS``    R       ``NUM_TAPS / 8``, the built tap count in groups of eight
=========  ================  ======  ==========================================================

Addresses 00 to 2A are the *measurement registers*. Unused bits of them read
back as written and are ignored by the core. They have no reset: their value
after power-up is undefined, and a ring reset leaves them unchanged. Software
writes them before every start. Reads of ``KEY`` and ``COMMAND`` are served and
return zero. Writes to ``STATUS`` and ``TAP_GROUPS``, and a write to
``COMMAND`` of any value other than the three commands, are refused and leave
``STATUS.refused`` unchanged.

The measurement registers are *locked* from the moment a command is issued to
the core until the core has taken it (see `Commands`_). A write to a
measurement register while they are locked is refused and changes nothing.
Only the header's refused bit shows it, since ``STATUS.refused`` is about
commands. Reads are always served.

``STATUS``:

=====  ============  ====================================================================
Bit    Name          Meaning
=====  ============  ====================================================================
7      ready         the core can take a command
6      refused       the ring refused the last command written to ``COMMAND``, or the
                     core refused a command after it last carried out a start or a
                     readback
5      readback      a readback stream is in progress
4      aborted       the last measurement was aborted
3      underrun      the last measurement saw an underrun
2      pass          the last measurement passed (bit 55 of its verdict word)
1      done          the last measurement ended with its verdict word taken on the report port
0      busy          a measurement is in progress: from its start being taken until its verdict word is taken
=====  ============  ====================================================================

Bits 5 to 0 come from the core as one word. The core sends its status word to
the ring continuously through a four-phase handshake, and ``STATUS`` always
holds the last complete word, so a read never sees bits of two different
words. A read whose data byte is sampled ten ``clk_ring`` cycles or more after
a change in the core returns the new word. The legal words are:

* ``busy`` is never set together with ``done`` or ``aborted``;
* ``done`` and ``aborted`` are never both set;
* ``pass`` and ``underrun`` are set only with ``done``.

After a core reset the core's word is zero until its first change.

Commands
--------

A write to ``COMMAND`` with a valid command is carried out in two steps. The
ring side first checks it, and refuses it (bit 5 of the header, and
``STATUS.refused``) when

* ``STATUS.ready`` is low, or an earlier command is still in flight to the core;
* it is a start and ``SEG_COUNT`` is not 1 to 4 or ``SEG_LEN`` is zero.

Otherwise the header is returned without bit 5, the ring side's refused flag is
cleared, the measurement registers are locked, and the command is sent to the
core through a four-phase request and acknowledge. When the acknowledge returns,
the registers are unlocked. If ``ready`` falls while the command is in flight
(a core reset), the ring withdraws the request, unlocks the registers and sets
``STATUS.refused``. The command is then not carried out.

The core takes a command in one ``clk_core`` cycle and acts on it as follows.

=========  =====================  ==============================================================
Command    Core state             Action
=========  =====================  ==============================================================
start      idle                   copies the measurement registers, clears every tap
                                  accumulator, starts the polarity generator and waits for
                                  beats; ``busy`` rises and ``done``, ``pass``, ``underrun``,
                                  ``aborted`` and ``refused`` clear
start      measuring              refused: ``refused`` is set, the measurement goes on
start      streaming a readback   refused
abort      measuring              the measurement ends at once, any report word not yet taken is
                                  withdrawn, ``busy`` falls and ``aborted`` is set (once the detector
                                  has finished, the abort has no effect)
abort      idle or readback       no effect (a readback runs to its end)
readback   idle                   streams ``READBACK_SEG``; ``readback`` is set up to the second
                                  ``clk_core`` edge after the one at which the last word is taken
readback   measuring or readback  refused
=========  =====================  ==============================================================

The ring raises its request at the ``clk_ring`` edge after the one at which
the command's data byte is sampled. The core acts on the command, whether it
carries it out or refuses it, at the third ``clk_core`` edge after that and
raises its acknowledge. The ring unlocks the registers at the third
``clk_ring`` edge after the acknowledge rises, and a command whose data byte
is sampled from the fifth such edge on is no longer refused as a second
command in flight. A refused start therefore never holds up a following
abort. As under `Ready after a core reset`_, these counts and the ten-cycle
bounds for ``STATUS`` are those of RTL simulation, and the built block adds
the crossings' path delay. A measurement counts as running from the start
being taken until its verdict word is taken, detection and report included,
and a readback counts as streaming up to and including the second
``clk_core`` edge after the one at which its last word is taken.

The core's own refused bit is set when it refuses a command and cleared when
it carries out a start or a readback. ``STATUS.refused`` reads the OR of that
bit and the ring side's flag.

A measurement ends when its verdict word is taken on the report port:
``busy`` falls and ``done`` rises in the same status word, with ``pass`` and
``underrun`` from the verdict. The block is idle from then on.

Measurement
-----------

After a start, the measurement takes ``SEG_COUNT x SEG_LEN x 64`` beats,
underruns included. Beat n (from 0) belongs to segment ``n / (SEG_LEN x 64)``.
Beats beyond the last are ignored. After the last beat, the block flushes the tap array,
runs the detector on each segment, and offers the segment words and the
verdict word. The polarity sequence, the tap sums and the detector arithmetic
are given in ``plan.rst``, and a measurement's report words and CIR are
exactly those of the reference model ``model/krx_model.py`` for the same
registers, beats and Ipatov values.

The verdict word is offered at most ``40 + SEG_COUNT x (NUM_TAPS + 30)``
``clk_core`` cycles after the cycle in which the last beat is on the beat
port, provided ``report_ready`` is high whenever a word is offered. At four
segments and 128 taps this is 672 cycles, within the specification's bound of
1,200 cycles, and at 160 taps it is 800.

Resets
------

A core reset alone (``rst_core_n`` low, ``clk_ring`` running):

* any measurement or readback ends; no further report or readback word is
  offered, and a word on either port is withdrawn in the first cycle of reset;
* every beat is ignored, during reset and after it until the next start;
* the CIR banks keep no defined contents (an abort leaves them undefined too);
* the core drops ``ready`` and raises it again as given under `Ready after a
  core reset`_. A command in flight is refused on the ring side;
* the core's status word becomes zero.

A ring reset alone (``rst_ring_n`` low, ``clk_core`` running):

* ring output is idle during reset, and bytes in flight are lost. From the
  first cycle after reset, input bytes are taken normally and leave four
  cycles later. The first byte taken after reset is a header, also when
  ``ring_in_valid`` stays high as the reset ends;
* the ring side's refused flag clears and the lock is released. A command in
  flight is either taken by the core with the register values as written, or
  not taken at all (``refused`` is not set in that case, since the flag is
  cleared by the reset);
* the measurement registers keep their values. A write takes effect at the
  ``clk_ring`` edge after the one at which its data byte arrives, and it is
  dropped when ``rst_ring_n`` is sampled low at either of the two edges.
  Nothing else on the ring changes them during or after reset;
* a measurement or readback in progress runs to its end, and the report and
  readback ports are not affected;
* ``STATUS`` reads zero until the core's next status word arrives. That word
  can be the one the core was sending when the reset began, and the current
  word follows within ten ``clk_ring`` cycles after the reset ends.

No port accepts a transfer while the logic behind it is in reset. In the
first cycle after a reset ends, each port behaves as in any other idle cycle:
a beat is ignored (the core is idle), and a ring packet is executed.

Ready after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

We count ``clk_core`` rising edges from edge 0, the first at which
``rst_core_n`` is sampled high. The core leaves reset at edge 1 and raises its
``ready`` level at edge 13, twelve cycles later. Ready falls one cycle after
``rst_core_n`` is first sampled low, and it rises later than edge 13 only if a
command was in flight when the reset began and the ring has not yet withdrawn
its request, which it does once it sees ``ready`` low. Ready then rises at the
third ``clk_core`` edge after the withdrawal, when the request has passed the
core's synchronizer.

The level reaches ``STATUS`` through a two-flop synchronizer on ``clk_ring``,
so the ring sees a change from the second ``clk_ring`` rising edge after it.
Let R1 be the first ``clk_ring`` rising edge after ``clk_core`` edge 13 and R2
the ring edge after R1. A packet whose data byte is sampled at R2 or later
reads ``STATUS.ready`` as 1, and a command in it passes the ready check. One
whose data byte is sampled at R1, or at an earlier edge from the second after
``ready`` fell, reads 0, and a command in it is refused. The ring thus sees
``ready`` between one and two ring cycles after the core raises it.

For example, if core edge 13 lies at t and the next ring edges at t + 3.5 ns
and t + 29.54 ns, a read whose data byte is sampled at t + 29.54 ns returns
``ready`` set and one sampled at t + 3.5 ns returns it clear. A ring edge that
falls between core edges 13 and 14 is where a delay of 12 cycles and one of 13
give different answers.

The rule is exact in RTL simulation, where a ring edge at the same instant as
core edge 13 does not count as after it. In the built block the level also
takes the crossing's path delay, which the constraints allow up to one
``clk_core`` period between the clock pins, and the two clock trees have
different latencies. A ring edge that lies within about one core period of
edge 13 at the ports can then fall on either side, so a test of the exact
edge runs on the RTL, or keeps the ring edges further from edge 13.

Where requests meet
-------------------

* A command and a ring reset: the command is either carried out with the
  values written, or not at all (above).
* A command and a core reset: the command is refused, or, if the core took it
  before the reset, it is ended by the reset.
* Two commands: only one can be in flight. A second is refused at the ring.
* An abort and the verdict: once the detector has handed its last segment's
  result to the report unit, an abort has no effect and the measurement ends
  normally with its verdict. Before that, the abort wins.
* A readback and a measurement share the CIR banks' read port. They never
  overlap, since each refuses the other's start. A start sent while a
  readback waits on ``readback_ready`` is refused, so the stream never mixes
  words of two measurements.
* A start and a running measurement: the start is refused and answered at
  once, and the measurement goes on. An abort can follow right away.
* A write to a measurement register and a start: a write before the start's
  packet is used; one after it is refused until the core has taken the start,
  and is not used by that measurement.
* Reads of the ring and a status change: a read returns either the old or the
  new status word, whole.
