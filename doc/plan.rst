Korcula-RRX design plan
=======================

Korcula-RRX is the STS receiver baseband of our UWB secure-ranging SoC. It
takes one beat of eight complex chip samples per STS pulse slot, correlates
the beats against the AES-generated polarity sequence in a register tap array,
accumulates the channel impulse response (CIR) of up to four STS segments in
eight SRAM banks, finds the first path of each segment and checks it against
the Ipatov result of the preamble. It is hardened as one flat block in IHP
SG13G2 at 142.63 MHz (7.011 ns, the 998.4 MHz synthesizer divided by 7), and
from release 2.0 also at its 166.4 MHz grade (6.009 ns, divided by 6). The
ports and registers are specified in ``interface.rst``. This document gives
the function behind them, the units and the physical plan.

Sizes
-----

=================  ==========================  =========================================
Name               Value                       Note
=================  ==========================  =========================================
``NUM_TAPS``       96 (96 to 160, steps of 8)   taps per segment, one chip apart
``Q``              ``NUM_TAPS / 8``             taps per chip phase, 12 at 96
``W``              32 beats                     flush window
``L``              ``SEG_LEN x 64`` beats       segment length, 64 to 4,032
segments           1 to 4                       ``SEG_COUNT``
=================  ==========================  =========================================

Polarity sequence
-----------------

The STS follows the counter-mode construction of IEEE 802.15.4z (clause on the
scrambled timestamp sequence). Polarity block b of a measurement is

``AES-128(KEY, SEED[0..11] || BE32(COUNTER + b mod 2^32))``

with the 16-byte input and output in FIPS-197 byte order. Pulse n of the
measurement (n counts its beats from 0 over all segments, underruns included)
takes bit
``127 - (n mod 128)`` of block ``n / 128``, read as a 128-bit big-endian
number, so pulse 0 uses the most significant bit of output byte 0. A bit of 0
gives polarity p(n) = +1, and a bit of 1 gives p(n) = -1.

Correlation
-----------

Let segment s hold beats ``n = sL + m`` for m = 0 to L-1, and let x_j(n) be
sample j of beat n (I and Q, each -32 to +31). Tap k = 8q + j (phase j, lag q
pulses) of segment s correlates sample j of each beat with the polarity of the
pulse q beats earlier:

``C_k = sum over m from q to L-1 of p(sL + m - q) x_j(sL + m)``

Beats with m < q add nothing to tap k, because the pulse they lag lies before
the segment's start. The sum is formed separately on I and on Q.

Underruns change only which terms are summed. When the first U beats of the
measurement were underruns, pulses 0 to U-1 are *dead*, and a term counts only
when its lagged pulse ``sL + m - q`` is U or later. This drops the underrun
beats' own samples and every later beat that lags onto a dead pulse, while
every other beat keeps its pulse position and polarity. For example, with
three underruns a path at tap 40 still appears at tap 40, with 3 of its terms
missing, and the verdict fails on the underrun. U is at most 54, because the
first polarity block is ready 54 cycles after the start.

The array does not hold a whole segment's sum. Each tap keeps a 12-bit I and a
12-bit Q accumulator, and hands a partial sum to its CIR bank once per window
of 32 beats. Tap q's windows start at segment beats ``q + 32w`` for w = 0 to
L/32 - 1. Window w sums beats ``q + 32w`` to ``q + 32w + 31`` (the last window
stops at beat L-1, so it holds 32 - q beats). A window sum is at most
32 x 32 = 1,024 in magnitude, so 12 bits hold it exactly.

The bank word of a tap is built as follows, with sat16 clamping to -32,768 to
+32,767, separately for I and Q:

* v_0 = window 0's sum (written without a read);
* v_w = sat16(v_(w-1) + window w's sum) for w = 1 to L/32 - 1.

The stored value is v at the last window. Because saturation acts after each
window, the result depends on this partition, and the reference model follows
it exactly.

CIR banks
---------

Bank j holds the taps of phase j. Tap k = 8q + j of segment s lies at address
``64s + q``, with I in bits 31:16 and Q in bits 15:0. Port A reads and port B
writes. Bit masks are tied to all ones, the BIST pins to zero and ``A_DLY`` and
``B_DLY`` to one. The four segments take addresses 0 to 255.

Detector
--------

After the last segment's drain, the detector runs each segment in turn.
For tap k with stored values I_k and Q_k (16-bit signed):

* power ``P_k = I_k^2 + Q_k^2``, at most 2^31, held in 32 bits;
* peak ``Pmax`` = the largest P_k, and peak index ``kmax`` = the smallest k
  with ``P_k = Pmax``;
* noise ``Nf = (P_0 + ... + P_(N-1)) >> log2(N)``, with N = 8, 16 or 32 from
  ``NOISE_TAPS``;
* threshold ``T = max((Pmax x F) >> 8, (Nf x M) >> 4)``, with F =
  ``PEAK_FRAC`` and M = ``NOISE_MULT`` (Q4.4), held in 36 bits;
* first path: the smallest k <= kmax with ``P_k > T``. If there is none,
  *found* is clear and the first path index is kmax.

When every tap is zero, Pmax, kmax, T and the first path are all zero and
found is clear.

Pass one reads two taps a cycle (taps 2i and 2i+1 lie in banks 2i mod 8 and
2i+1 mod 8 at the same address). After the read data is captured, three
register stages follow: the byte products, the power, and the pair's compare
flags. Every compare of two 32-bit words is registered as its high half
greater, its high halves equal and its low half greater, and the peak, the
threshold and the first path are updated from these flags a cycle later. A
pair replaces the peak when its larger power lies above both the peak held
before the previous pair and the previous pair's larger power, so no compare
waits for an update. The previous pair's powers wait in two work registers,
which hold the threshold's partial products after the scan.

The noise sum is cleared when the segment starts, shifted down to Nf once its
pairs are in, and loaded with Pmax after the noise term's product, so the
multiplier always takes a register as its multiplicand. From the last scan
cycle on, the noise term's product and sum, and then the peak term's product,
sum, compare and select, take one cycle each. Pass two reads backward from the
pair that holds kmax down to taps 0 and 1, through the same comparators, and
keeps the lowest index above T. With NP = NUM_TAPS / 2 pairs and m pairs read
back, a segment takes NP + m + 16 cycles from its start to its result, and a
taken result starts the next segment a cycle later, so a segment takes at
most NUM_TAPS + 17 cycles, within the NUM_TAPS + 30 of the latency budget.

Consistency check and verdict
-----------------------------

Each segment is compared with the Ipatov result captured at the first beat:

* index check: ``|fp + WIN_START - ipatov_index| <= INDEX_TOL``, in signed
  arithmetic wide enough not to wrap, where fp is the first path index;
* amplitude check: ``Pmax >= (ipatov_amplitude^2 x A) >> (8 + S)``, with A =
  ``AMP_RATIO`` and S = ``AMP_SHIFT``. The squared amplitude takes 50 bits and
  the product 58, both exact, and the shift rounds down.

The check compares two powers, so it does not depend on the signal level:
twice the amplitude at the antenna gives four times Pmax and four times the
squared Ipatov amplitude. A and S set the expected ratio of the STS peak power
to the Ipatov first-path power, which depends on the two correlators'
integration lengths. For example, with an STS peak power of 1,000,000 and an
Ipatov amplitude of 1,000 (power 1,000,000), A = 128 and S = 0 pass down to
an STS peak of 500,000, and the same settings give the same answer at
4,000,000 against 2,000.

The report unit forms the right-hand side once per measurement, after the
Ipatov capture, with a serial shift-and-add multiplier that runs LSB first
over the amplitude's 25 bits. A times the amplitude takes 25 cycles, with a
9-bit add each cycle. That product times the amplitude takes 75 cycles,
adding one 11-bit third each cycle with the carry kept between thirds, and
the S right shifts follow at two a cycle, so the whole takes at most 134
cycles. The fixed shift by 8 is taken from the product's bits. The index
check compares the first path with the range ipatov_index - WIN_START -+
INDEX_TOL, formed in the two cycles after the capture. The first segment
result comes at least 64 beats, the drain and a detection pass after the
capture (152 cycles in the shortest testbench run), so the threshold is ready
in time, and the report unit takes no result before it is. A result is
captured with nothing on its wires from the detector, and both checks are
formed from the copy in the next cycle.

A segment passes when found, the index check and the amplitude check all hold.
The measurement passes when every measured segment passes and no beat was an
underrun. The word formats are in ``interface.rst``.

Beat path and flush
-------------------

The beat path has three register stages. The port register sits under the beat
pins at the bottom edge. The ingress decides there whether the beat is taken
(a measurement is waiting) and whether it is an underrun (the polarity of its
pulse is not ready yet). The taken valid, the 96 sample bits, the pulse's
polarity bit, the underrun flag and the segment-start flag travel to all eight
slices as a plain pipeline hop of about 2 mm. Each slice registers its own 12-bit sample and the controls on entry, and
accumulates out of that local register. The one-cycle add loop and the valid's
clock gates stay inside the slice.

Each slice keeps the last Q - 1 pulses as a plus and a minus bit each, both
clear for a dead pulse. A new beat shifts its own pulse in, dead when it is an
underrun, and a segment-start beat clears the older entries. Tap q adds
``+x`` or ``-x`` by the polarity of entry q, and only when entry q is live and
the beat itself is not an underrun (entry 0 is the beat itself). Whether a tap
adds the beat and whether it restarts are decided ahead of the slice's entry
register. The add decision is held in one copy for tap 0 and one for each
group of four lagging taps, and each tap has its own restart flop, so that no
register drives more than a few dozen loads. The top six bits of a tap's
12-bit add only step by -1, 0 or +1 from the low half's carry.

The ingress counts the segment beat m and issues at most one flush command a
cycle, which all eight slices execute together:

* a window flush of tap ``m mod 32`` at every taken beat with m >= 32 and
  ``m mod 32 < Q``. It writes without a read when m < 64 (the tap's first
  window), and reads, adds and writes otherwise;
* after a segment's last beat, a drain of taps 0 to Q-1, one a cycle from the
  next cycle on. A drain always reads, adds and writes.

A flushed tap hands its accumulator to the slice's flush stage and restarts in
the same cycle with that cycle's contribution, or with zero. Beats of the next
segment may follow the last beat at once. Tap q takes nothing before segment
beat q, and its drain falls no later than the cycle in which beat q can
arrive, so a drain never loses a contribution. The next segment's first window
flush comes at beat 32 or later, after the drain of every tap (Q <= 20).

The ingress sends the flush tap as a number and as a one-hot select, both
from registers loaded with the next cycle's value. The slice's
read-modify-write reads port A as its command enters the slice, so DOUT is
captured, into a register under the bank's pins with no logic in between,
while the window sum sits in the flush register. The add stage adds the window
to the stored word's low twelve bits. The write register holds that sum, its
carry, the stored top four bits and the window's sign, and the top bits are
added and the word is clamped between the write register and DIN. Two
flushes of the same address are at least 32 cycles apart (a window is 32
beats, and the last window flush of tap q comes at least 31 - q beats before
the segment's last beat, with the drain q + 1 cycles after it), so the
pipeline has no read-after-write hazard and needs no bypass.

Clip flags
----------

Release 1.1 reports whether a segment's CIR was clamped (segment word bit 53,
``interface.rst``). Release 1.0 lacks the flags described here and sends zero
in that bit.

Each slice keeps one flag per segment, four in all, next to its
read-modify-write. A read-modify-write clamps I or Q when the 17-bit sum of
the stored value and the window sum leaves the 16-bit range. The flags load
in the cycle after the write register, from its registered bits, behind a
gate of their own, and the flag of the command's segment is then set. A
first-window write (``flush_write``) of the segment clears it instead. The
flags have no reset.

A segment's first-window writes always come before any read-modify-write of
it. Every measured segment has them, for taps 0 to Q-1 at segment beats 32 to
31 + Q, underruns included, while its first read-modify-write comes at beat
64 or with its drain. So the flag of a measured segment is cleared within the
measurement before anything can set it, and it then holds exactly the clamps
of this measurement. The flag lives with the stored CIR, which the same writes
restart. After an abort or a core reset the flags keep old values, but no word
is sent until a new measurement has cleared the flag of every segment it
measures. Unmeasured segments keep stale flags that no word reads.

The top ORs the eight slices' flags of each segment into
``segment_clipped[3:0]``. When the report unit takes a detector result into
its check stage, it also takes the flag of the result's segment, and the
segment word carries that copy in bit 53. Detection starts only after the last
write of the measurement, so the flags are settled long before the first
result. The path from a slice's flag to the check stage crosses the die in one
cycle like any other, with no timing exception.

Latency
-------

Counted from the cycle in which the last beat is on the beat port to the cycle
in which the verdict word is first offered, with ``report_ready`` high:

===============================  =====================================
Step                             Cycles
===============================  =====================================
beat path to the slice           3
drain commands                   Q
read-modify-write of the last    4
settle                           1
detector start                   2
detection, each segment          at most NUM_TAPS + 17
report words after the last      5
segment's result
===============================  =====================================

The bound stated in ``interface.rst`` is ``40 + SEG_COUNT x (NUM_TAPS + 30)``.
At four segments of 128 taps it is 672 cycles, against the specification's
1,200, and at 160 taps it is 800. The workload run of the testbench measures
the figure at the built tap count.

Clocks and crossings
--------------------

``clk_ring`` runs only the ring interface and its register file. Every other
flop and the sixteen bank clock pins run on ``clk_core``. The banks' hold
times at DIN and ADDR (about 0.3 ns at the fast corner, and 1.03 to 1.20 ns
on DIN at the slow one, where the hold budget below is 1.15 ns) exceed the clock to output of the slice registers that write
them, while setup into the banks has over 4 ns to spare. After the tree is
built, each bank is therefore clocked from a net of its branch up to 0.8 ns
(slow corner) ahead of its own leaf, through one buffer under the bank, and
delay cells cover what is left. The two clocks are asynchronous, and only
these signals cross:

=======================  ==============  ================================================
Signal                   Direction       Scheme
=======================  ==============  ================================================
command request          ring to core    ``krx_sync``, four-phase
command code (2 bits)    ring to core    held while the request is high
measurement registers    ring to core    locked from request to acknowledge, copied by the core once
command acknowledge      core to ring    ``krx_sync``
core ready               core to ring    ``krx_sync``, a level
status request           core to ring    ``krx_sync``, four-phase
status word (7 bits)     core to ring    held while the request is high
status acknowledge       ring to core    ``krx_sync``
=======================  ==============  ================================================

The status word is sent again as soon as each handshake completes, so the ring
side always holds a whole, recent word. The core sends no word from the start
of its reset until it is ready again, so the ring side clears its copy while
it sees ``ready`` low. ``STATUS`` bits 5 to 0 and the core's part of bit 6
then read zero within four ring cycles of the start of a core reset (two core
cycles for ``ready`` to fall, two synchronizer stages and the copy's own
edge). The data registers on both sides of
the crossings have no reset and change only while their request is low, so a
reset of either side never changes data that the other side is taking.

The core drives ``ready`` low in reset and for at least 12 core cycles after
it, and keeps it low until it sees the request low. The ring raises a request
only while it sees ``ready``, and withdraws a pending request, unlocks the
registers and flags the command refused when ``ready`` falls. Each side waits
for the other's signal to fall before it starts again, and a reset of either
side drops its own signal, so no reset leaves the handshake waiting.

Resets
------

Control registers use a synchronous reset. No flop uses its asynchronous
reset pin, which is tied off. Data-only registers (the DOUT capture, pipeline
data, the configuration copy, the crossing data) have no reset, so no gate
sits between DOUT and its register. A synchronous reset acts only on a clock
edge, so the enable of a clock gate in front of registers with a reset
includes the domain's reset, and every tap accumulator is cleared in the cycle
a start is taken. Without both, a tap would keep a partial sum across a reset
or an abort.

A gate in front of registers without a reset never includes the reset,
because opening it would load them with whatever their inputs carry. This
matters most for the measurement registers, which must keep their values
through a ring reset: their gates open only on a register write, and the
write enable is held low while ``rst_ring_n`` is low, so a reset never copies
the ring's data byte into them.

``rst_core_n`` is registered once at its pin and then fans out, because it
reaches every control register across the die. ``rst_ring_n`` drives the ring
interface directly.

Clock gating
------------

Every group of flops that loads on a condition sits behind ``krx_clock_gate``
(``sg13g2_slgcp_1``, whose test enable is ``scan_en``). The accumulators are
gated per tap by the beat valid or a flush, the slice's sample register and
polarity history by the beat valid, its flush, read and write stages by their
own valids, the port data registers by their valids, the AES state by its
round enable, and the key, polarity buffers, detector, report and register
file by their own enables. The plan's estimate is about 86% of flops behind a
gate, against the specification's 75%.

Scan
----

Full scan. Every flop is swapped for ``sg13g2_sdfrbpq_1`` after the floorplan
and the chains are stitched by location after the first global placement:
eight ``clk_core`` chains and one ``clk_ring`` chain, so no chain mixes
clocks. A chain takes the flops behind one clock gate together, in
nearest-neighbour order, and the gates' groups in order of place, because a
step between two gates' branches of the clock tree needs hold buffers.
``scan_en`` drives the flops' and clock gates' test enables through its own
buffer tree of eight loads a buffer, built after the last global placement on
the cells' final places. No chain ends on a synchronizer's first stage. The
scan ports stand in the RTL, with ``scan_out`` tied low until stitching.

Units
-----

============================  ==========================================================
Module                        Job
============================  ==========================================================
``korcula_rrx``               top: ports, reset register, units, bank read mux
``krx_ingress``               beat and Ipatov port registers, beat and segment counters,
                              underrun, flush and drain commands, broadcast to the slices
``krx_sts_gen``               AES-128 counter mode, 32-bit datapath with four S-boxes and
                              on-the-fly key schedule, pulse buffer
``krx_tap_slice`` (x8)        taps of one phase, polarity history, flush select,
                              read-modify-write into its bank, read port for the detector
``krx_cir_bank`` (x8)         wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``krx_detector``              power, peak, noise floor, threshold, backward search
``krx_report``                consistency check, verdict, report port with staging word
``krx_readback``              CIR readback port with five-word queue and skid word
``krx_core_ctrl``             measurement sequence, commands, status, core side of the crossings
``krx_ring_if``               ring packets, register file, ring side of the crossings
``krx_clock_gate``            wrapper of ``sg13g2_slgcp_1``
``krx_sync``                  two-flop synchronizer
============================  ==========================================================

The report and readback ports each hold their output in a register next to
the pins. The consumer's ready is the last select in front of that register's
data input and reaches no clock gate's enable, because an enable is timed at
the gate's own clock pin, about a clock tree earlier than the registers. A
registered ready would lose or repeat a word at every change of ready. The
report's words pass through a staging word that takes a word only while it is
empty, which allows a word every second cycle. The readback's words land in a
five-word queue, the register stage from the banks, with a skid word behind
the output register, so the stream runs at one word a cycle. The report's
verdict transfer reaches the core control through a register.

Unit interfaces
---------------

All core units take ``clk`` (``clk_core``), ``rst_n`` (the registered core
reset, synchronous, active low) and ``scan_en`` (for their clock gates). The
ring interface takes ``clk_ring`` and ``rst_ring_n``. Pulses are one cycle
long.

``krx_clock_gate``: ``clk``, ``enable``, ``test_enable``, output ``gated_clk``.

``krx_sync #(WIDTH)``: ``clk``, ``rst_n``, ``async_in[WIDTH-1:0]``, output
``sync_out[WIDTH-1:0]``; two flops, reset to zero.

``krx_cir_bank``: ``clk``, ``read_enable``, ``read_address[7:0]``, output
``read_data[31:0]`` (the SRAM's DOUT, valid in the cycle after the read edge),
``write_enable``, ``write_address[7:0]``, ``write_data[31:0]``.

``krx_ingress``:

===============================  ====  =========================================================
Port                             Dir   Meaning
===============================  ====  =========================================================
``pin_beat_valid``               in    from the port
``pin_beat_data[95:0]``          in    from the port
``pin_ipatov_index[9:0]``        in    from the port
``pin_ipatov_amplitude[24:0]``   in    from the port
``start``                        in    pulse: a start was taken (config is valid from here)
``abort``                        in    pulse: stop the measurement
``seg_count[2:0]``               in    copied configuration
``seg_len[5:0]``                 in    copied configuration
``pol_ready``                    in    the polarity of the next pulse is ready
``pol_negative``                 in    its bit (1 gives -1)
``pol_take``                     out   a beat was taken; advance to the next pulse
``beat_valid``                   out   broadcast: taken beat
``beat_dead``                    out   broadcast: it is an underrun
``beat_data[95:0]``              out   broadcast: its samples
``beat_negative``                out   broadcast: its polarity bit
``beat_first``                   out   broadcast: it is segment beat 0
``flush_valid``                  out   broadcast: flush command
``flush_tap[4:0]``               out   broadcast: q
``flush_write``                  out   broadcast: first window of the tap, write without a read
``flush_segment[1:0]``           out   broadcast: s
``underrun``                     out   pulse: a beat was taken as an underrun
``last_beat``                    out   pulse: the measurement's last beat was taken
``drain_done``                   out   pulse: the last drain command was issued
``ipatov_index[9:0]``            out   held Ipatov index of the measurement
``ipatov_amplitude[24:0]``       out   held Ipatov amplitude of the measurement
===============================  ====  =========================================================

The broadcast outputs come from the ingress without a further register, so
that the slice's entry register is the second stage of the beat path.

``krx_sts_gen``: ``start`` and ``abort`` pulses, ``key[127:0]``,
``seed[95:0]``, ``counter[31:0]`` (from the ring's locked registers, loaded
at ``start``), outputs ``pol_ready`` and ``pol_negative``, input ``pol_take``.
The first block is ready within 64 cycles of ``start`` (54 as built: 51 for
the block, one to move it into the pulse buffer and one to pick its first
pulse). S-box inputs are registered one cycle ahead and S-box results are
registered, and the next cycle mixes, adds the round key and writes the state,
so a block still takes 51 cycles. The generator registers its reset and
abort locally. Every ``pol_take`` advances the pulse index, also before the first
block is ready, and the buffer is read at that index, so that beat n always
meets pulse n. The polarity of the next pulse is picked into a register
ahead of its beat, so the broadcast starts at a flop. The
pulse buffer and the AES state form the double buffer: a finished block waits
in the state until the buffer's last pulse is taken, and moves into the buffer
in that cycle, and the next block then takes 51 cycles. ``pol_ready`` stays
high from the first block until ``abort`` or the next ``start``, because a
block of 128 pulses lasts at least 128 cycles.

``krx_tap_slice #(TAPS, PHASE)``: ``clear`` (pulse at start), the broadcast
inputs ``beat_valid``, ``beat_sample[11:0]`` (``{Q, I}`` of its phase),
``beat_negative``, ``beat_dead``, ``beat_first``, ``flush_valid``, ``flush_tap[4:0]``,
``flush_write``, ``flush_segment[1:0]``, ``flush_select[Q-1:0]`` (the flush tap
one-hot, from the ingress), the read port ``read_valid``,
``read_address[7:0]``, output ``read_data[31:0]``, valid exactly 3 cycles after
``read_valid``, and output ``clipped[3:0]``, the slice's clip flags (release
1.1). A read is never issued while the slice's flush pipeline is busy. The
slice holds its bank.

``krx_detector``: ``start`` (pulse, after the drain has completed), ``abort``,
configuration ``seg_count[2:0]``, ``noise_taps[1:0]``, ``peak_frac[7:0]``,
``noise_mult[7:0]``; bank reads ``read_valid[7:0]``, ``read_address[7:0]``,
``read_data[255:0]`` (bank j in bits 32j+31 to 32j, 3 cycles later); a unit
drives address zero and no valid while it is not reading, so the top ORs the
two readers; results ``result_valid``,
``result_segment[1:0]``, ``result_found``, ``result_first_path[7:0]``,
``result_peak_index[7:0]``, ``result_peak_power[31:0]``, input
``result_ready``; output ``done`` pulse after the last segment's result was
taken.

``krx_report``: ``start``, ``abort``, configuration ``seg_count[2:0]``,
``index_tol[7:0]``, ``amp_ratio[7:0]``, ``amp_shift[5:0]``,
``win_start[9:0]``, the held Ipatov values, ``ipatov_taken`` (pulse, the cycle
after the capture), ``underrun`` pulse, the detector's results,
``segment_clipped[3:0]`` (release 1.1), the report pins, outputs
``verdict_taken`` (pulse), ``verdict_pass``, ``verdict_underrun``.

``krx_readback``: ``start`` pulse, ``segment[1:0]``, bank reads as the
detector's, the readback pins, output ``busy``.

``krx_core_ctrl``: the crossings' core side (``command_request``,
``command_code[1:0]``, outputs ``command_acknowledge`` and ``core_ready``;
output ``status_request`` and ``status_word[6:0]``, input
``status_acknowledge``), the ring's measurement registers, and pulses and
configuration copies to every unit. The status word is ``{refused, readback,
aborted, underrun, pass, done, busy}``. Command codes: 1 start, 2 abort, 3
readback.

``krx_ring_if #(NUM_TAPS)``: ring pins, the crossings' ring side and the
measurement registers as outputs.

Floorplan
---------

The outline is a rectangle at 2:1 with the bottom edge long, at 53%
utilization: the scan-swapped netlist's cell area plus the eight macros, over
the core area. At 96 taps the scan-swapped cells take 721,353 um2 and the
banks 770,133 um2, so the core is 2358.72 x 1179.36 um (53.62%, the height
rounded to four rows so that the width lies on the site grid). With 10 um
margins the die is 2378.88 x 1202.04 um. The outline is frozen with the RTL.

Each chip phase is a tile: bank j in R0 with its pins on its bottom edge, and
slice j placed directly under those pins. Right under the bank a strip three
rows tall holds the slice's DOUT capture registers, because the SRAM's clock
to DOUT leaves well under a nanosecond for the wire. The band under the bank
is 215 um tall, capture strip included. At 96 taps a slice holds about 55,000 um2 of cells, 40% of its
region after placement (``runs/03_placement_96.rst``). A band of 150 um would
have been too dense for the band that carries every bank connection. Three tile
rows run down from the top edge (phases 0 to 2, 3 to 5, and 6 and 7), 1,056
um in all. The outer banks of each row sit flush with the core's left and
right edges, so the two channels between them are ``(W - 3 x 702.83) / 2``
wide, at least 40 um, which needs a core at least 2,190 um wide. The frozen
core gives 125.1 um channels. The detector and STS generator fill the third
row's free third and the band along the bottom edge, and the report, readback
and core control sit in the bottom band. The report and readback port
registers, with the cells between each ready input and them, are held in a
strip six rows tall along the bottom edge, each port's part under its own
pins, and the detector's part of the bottom band starts above it. The ingress sits at the foot of the left
channel, which carries its beat broadcast up to the slices of the left column.
The ring interface takes the lower left corner of
the free third, next to the STS generator, which reads 256 of its register
bits (the key and IV). Only its byte-wide port and ``clk_ring`` run along the
bottom band to the left-edge pins. Each port's buffer sits at its pin, so that
the top sees the pin alone and the timing models stay exact.

The placement regions hold each unit in global placement and are removed
before the first repair, because the legalizer keeps any cell that belongs to
no region out of all of them and would strand the repair and clock buffers in
the gaps.

The banks block Metal1 to Metal4 and Metal5 runs horizontally, so the channels
carry every vertical route. Each slice needs only its sample, the valid, one
polarity bit and a few controls, and the detector's read data runs through the
channels.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over
the banks to meet their Metal4 supply pins, and TopMetal1 straps that are also
the block's supply pins. TopMetal2 belongs to the chip. Static IR drop is held
to 3% on each rail. In the SoC this block's drop adds to the chip grid's, so
the 3% is this level's share.

Timing budget at the slow corner
--------------------------------

=============================  ====================================================================
Path                           Budget
=============================  ====================================================================
SRAM DOUT to capture register  clock to DOUT of 5.5 ns x 1.05 leaves about 0.8 ns for wire, setup and skew
Accumulate loop                XOR, 12-bit add and clear in about 2.5 ns
Beat port to slice register    about 2 mm of buffered wire in one cycle
Beat input                     7.011 - 2.8 - 0.21 leaves 4.0 ns to the port register
Report and readback outputs    period - 3.85 - 0.21 from register to pin (2.95 ns at 7.011 ns)
Report and readback ready      the same from pin to the output registers' data inputs, less setup
SRAM input hold                up to 1.15 ns at the slow corner on DIN and ADDR, about 0.4 ns on
                               MEN, WEN and REN, met by clocking each bank early and by delay
                               cells in front of the banks
=============================  ====================================================================

166.4 MHz grade
---------------

Release 2.0 also serves a SoC that runs ``clk_core`` from the synthesizer
divided by 6, at 166.4 MHz (6.009 ns). One layout is built for that grade and
signed off at both periods, as a drop-in for release 1.1 (same ports, pin
order and places, outline, ``clk_ring``, scan shift, uncertainties and port
budgets in ns). The period is set once, in
``constraints/korcula_rrx_grade.tcl``. The half-period budgets of the reset
and scan ports and the bound on the crossings follow it.

A cycle at 6.009 ns leaves 6.009 - 0.21 = 5.80 ns, and a scan flop's setup of
about 0.33 ns leaves 5.47 ns at the slow corner for clock to Q, logic and wire,
each derated by 5%. That is 1.0 ns less than at 7.011 ns, so every path that
had less than 1.0 ns of slack in release 1.1 had to be looked at. We placed
the 1.1 sources at 6.009 ns with the 1.1 flow and read the worst setup slack
of each path class after placement repair (ideal clocks) and after global
routing (built tree, ``flow/path_classes.tcl``). Release 1.1 at 7.011 ns had +0.601
ns on the slices' flush select and +0.260 ns on the clip flag's clamp add, so
both would miss by 0.4 and 0.74 ns at 6.009 ns on the 1.1 layout. The trial
placed them anew, with the results below:

===============================  ===========  ==========  ==================================================
Class                            Placement    Global rt.  Cause
===============================  ===========  ==========  ==================================================
bank read (DOUT to capture)      -0.311       -0.165      clock to DOUT is 5.61 ns derated, and three banks
                                                          found no early tap on their branch
detector squarer inputs          -0.295       met         tap select and bank data mux feed the partial
                                                          products in the same cycle (29 cells)
``report_ready``                 -0.221       -0.252      reaches the core control's state and a clock gate
                                                          enable through ``verdict_taken``
``readback_ready``               +0.144       -0.489      drives the output register's clock gate, whose
                                                          enable is due about 1 ns before the leaf flops
detector threshold               -0.181       met         multiply and compare in one cycle (34 cells)
report index check               -0.178       met         first path from the detector into the check's
                                                          signed add in one cycle across the bottom band
STS block counter                -0.150       met         32-bit increment in one cycle
STS state columns                -0.149       met         round control fans out to 128 state bits
detector noise sum, first path   -0.115       met         add and compare straight from a pair's power
tap accumulators                 -0.089       met         one entry register drives 12 taps x 24 bits
clip flag, write data            -0.060       met         17-bit add, clamp test and saturation in one cycle
readback data                    +0.548       -0.253      capture register under a bank to the output
                                                          register under the pins, up to 1.5 mm
``report_data`` out              +0.233       +0.008      3.85 ns budget leaves 1.95 ns for the tree's
                                                          spread, clock to Q and the pin buffer
===============================  ===========  ==========  ==================================================

The flow's repair met everything but the bank reads at global route, but only
with a few tens of picoseconds on several classes, and sign-off's extracted
wires read worse than the estimate. Each class is therefore fixed at its cause:

* Bank read. The SRAM's clock to DOUT (5.34 ns, 5.61 ns derated) with the
  capture flop's setup and the uncertainty needs 6.15 ns, so the bank must be
  clocked ahead of its capture registers: each 0.1 ns of advance gains 0.1 ns.
  After the tree is built, each bank's clock pins are taken off their leaf and
  fed through one buffer under the bank from the nearest tree net that reaches
  the clock port through buffers alone (never below a clock gate, where the
  bank would miss edges), arrives 0.8 to 1.2 ns (slow corner) before the mean
  clock of the slice's capture registers, has room under the fanout limit and
  a driver of size 4 or more. Setup into a bank keeps over 3 ns at that
  advance (DIN and ADDR setup is negative, WEN and REN at most 0.85 ns). The
  advance covers most of the banks' hold at the slow corner (0.96 to 1.03 ns
  on DIN, 0.78 to 0.89 ns on ADDR), and hold repair pads what is left, at
  both corners. A bank that finds no such net within 400 um takes, within
  800 um and a window 0.3 ns wider each way, the net whose arrival with its
  wire comes nearest the window's middle, and a bank with none at all keeps
  its leaf and is reported.
* Ready ports. ``report_ready`` and ``readback_ready`` go only into the data
  select of the output registers under their pins, never to a clock gate's
  enable, and those registers stand in a strip along the bottom edge under
  their own pins. The report unit registers the verdict transfer before the
  core control sees it, and the core control registers the ingress's last
  beat before it moves its state.
* Readback data lands in a five-word queue, which is the register stage from
  the slices' capture registers to the output register (the first word comes
  a cycle later). The report unit forms the index check's range once per
  measurement, captures a detector result with nothing on its wires and
  checks it a cycle later, and passes every word through a staging word. Its
  multiplier adds 11-bit thirds in turn. The verdict comes 3 cycles later.
* Detector. The threshold's multiplicand and multiplier come from registers,
  the products, sums and compares each take a cycle, and every 32-bit compare
  is registered in 16-bit halves. The verdict comes 11 cycles later, inside
  NUM_TAPS + 30 cycles a segment.
* Slices. The taps' add and restart decisions are registered on entry, in
  copies for groups of taps, and the flush tap also arrives one-hot. The
  read-modify-write adds 12 bits before the write register, and the top bits,
  the clamp and the clip flags come after it.
* STS generator. The S-box inputs and results are registered, the block
  counter steps by bytes, and reset and abort are registered in the unit. The
  first block stays ready 54 cycles after the start.

Port budgets at 6.009 ns, counted from the registers' mean clock arrival:

===============================  =============================================================
Port group                       Time left inside the block, slow corner
===============================  =============================================================
beat bus (2.8 ns)                6.009 - 2.8 - 0.21 - 0.33 = 2.67 ns to the port register
Ipatov (3.15 ns)                 2.32 ns to the port register
ready inputs (3.85 ns)           1.62 ns to the multiplexer in front of the output register
report and readback (3.85 ns)    6.009 - 3.85 - 0.21 = 1.95 ns from the mean clock arrival to the pin
ring (10.4 ns, ``clk_ring``)     unchanged from release 1.x
===============================  =============================================================

Hold is unchanged by the period. At the fast corner the tree's delays are
about half of the slow corner's, and so is a bank's advance, while the banks'
hold there is 0.33 to 0.37 ns on DIN and 0.28 to 0.34 ns on ADDR. The kit's
fast SRAM model is at -55 C against the cells' -40 C, so the fast-corner bank
figures are estimates.

In the functional mode the reset and scan ports take half of the
``clk_core`` period (3.0045 ns at 6.009 ns, 3.5055 ns at 7.011 ns), and the
crossings between the clocks stay bounded to one ``clk_core`` period, which
the paths met with over 2 ns to spare in the trial. The shift mode keeps its
40 ns period and its 20 ns half-period budgets, and bounds the crossings into
the clock gates' enables to one functional ``clk_core`` period.

The grade file holds both periods (``166`` and ``142``), and each sign-off
level and each written SDC of the views names its grade, so one layout is
signed off at both.

Spare cells
-----------

Release 2.0 carries spare gates in the base layers, so that a 2.x fix can be
made in metal alone. A set is two ``sg13g2_inv_2``, a ``sg13g2_buf_2``, two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, a ``sg13g2_xor2_1`` and a
``sg13g2_mux2_1``, with one ``sg13g2_tielo`` and one ``sg13g2_tiehi``, 114.3
um2 in all. We plan 1% of the standard-cell area (``FLOORPLAN_SPARE_SHARE``
in ``flow/floorplan.mk``). At 96 taps the other placed cells take about
727,000 um2, so 7,270 um2 or 64 sets. Each unit gets its share of its own cell
area, rounded, and at least one set, which gives 64 sets, 704 cells and 7,316
um2:

=============================  ==========================  ======
Group                          Region                      Sets
=============================  ==========================  ======
``slice_0`` to ``slice_7``     the slice under its bank    5 each
``detector``, ``sts_gen``      the free third and band     8, 7
``ring``                       ring interface              3
``ingress``                    foot of the left channel    1
``report``, ``readback``       bottom band                 2, 2
``core_ctrl``                  bottom band                 1
=============================  ==========================  ======

The sets go in after the last global placement, while the regions still show
where each unit lies (``flow/spare_cells.tcl``). A set takes the emptiest row
bin near a run of its unit's own cells, a row inside the region, and detailed
placement legalizes it with the rest. Gates are named ``spare_<group>_<n>``
and ties ``spare_<group>_tie_<n>``. Each tie holds eight inputs, the kit's
fanout limit, and every output is open. Cells and tie nets are dont_touch, so
that repair never sizes, buffers or removes them. An ECO must clear dont_touch
on a tie net before it moves an input off it. The floorplan check counts every
group in its region, with its ties, and the total against the plan.

There are no spare flops. A flop needs a clock net, and a flop with its clock
pin tied is an unclocked register that the placed checks and sign-off's
constrained check report. One on a live leaf would need scan, equivalence and
sign-off's register comparison to treat an extra register, which we have not
shown. So the spares serve small fixes of gates, and a 2.x change that needs
state, or a slice's full 32-bit word, needs a base-layer change. The spares
hold no register, so scan stitching and the chain checks never see them.
Their outputs reach no register or port, so the equivalence check proves the
same compare points as before, and in simulation their tied inputs make their
outputs constant from time zero.

Release 1.1 ECO
---------------

The clip flags arrive after release 1.0 was signed off, so they go into the
1.0 layout as an ECO rather than as a new build. The 1.0 RTL, model,
testbench, constraints and flow stay as they are, and ``make`` still rebuilds
release 1.0 from them. The change itself is a patch in ``eco/`` (RTL, model,
testbench and cases) that ``make`` applies to a copy of the sources, and the
copy is synthesized with the same script and constraints as 1.0.

No tool computes a functional patch, so the ECO stage takes it from the two
netlists. A register of the patched netlist that 1.0 lacks is new (the 32
slice flags and ``check_clipped``), and a register of both whose next state
now reads a new register is changed (``report_data[53]`` and
``skid_data[53]``). The fan-in cone of each such register is copied from the
patched netlist into the routed 1.0 database, down to the registers and ports
it reads, which keep their names. The changed registers' old D logic is
removed where nothing else reads it. The final netlist is then proved equal to
the patched RTL, which also shows that no other register changed.

On the database, in order:

* fill is removed, the cones are added and each new cell is put at the mean
  place of the cells it connects to, repeated so that chains of new cells
  settle between their ends;
* each new register is a scan flop on the same clock gate as in the RTL. The
  new registers of a gate share a new leaf buffer at their mean place, of the
  tree's own kind, hung from the deepest net of that gate's tree with room
  under the fanout limit of 8, so that they have as many buffers from the gate
  as their neighbours and short leaf wires. They join the scan chain as a run
  right after the nearest start register of that gate;
* the leaves of the ``scan_en`` tree are all full, so each gate's new
  registers get a buffer of their own, fed by one new buffer beside the tree's
  root;
* every start cell is locked and the new cells are legalized. Slew, load and
  fanout are then repaired on the new nets and on the start nets that gained
  loads, with every start cell and every other start net held, which also
  splits the new ``scan_en`` trunk that feeds nine buffers;
* the touched nets lose their wires and are routed again incrementally;
* the post-route repair stage of 1.0 runs on extracted parasitics at both
  corners, in the functional and then the shift mode, round after round until
  a round changes nothing, at most three rounds. The start cells stay locked
  and the fill stays out, so a repair buffer finds room;
* the start fill then goes back under its own names wherever no new cell
  stands, the start cells are released, and the 1.0 final stage fills the
  gaps and writes the GDS.

The estimate, made from the patched netlist before the first run of the
stage and recounted in the review of the ECO (DR-19), sets the ECO's own goals in its sign-off configuration (kept at commit c55a785):

==================  ========  ==========================================================  =====
Figure              Estimate  Made of                                                     Bound
==================  ========  ==========================================================  =====
cells added         2,000     999 cone cells, 33 registers and their 33 tie cells, about  2,500
                              20 scan enable and clock buffers, up to 200 repair
                              buffers, and fill in the gaps the new cells leave
cells removed       1,300     a few gates of the old bit 53 logic, and the fill under     2,500
                              the new cells (about one fill cell for each new cell)
cells moved         0         every start cell is locked                                  0
cells resized       0         only the post-route repair may size a start cell            20
nets rerouted       1,850     about 1,300 new nets, repair and tie nets included, 520     2,500
                              start nets that the slices' cones read, and the chain,
                              clock and scan enable nets
==================  ========  ==========================================================  =====

The budgets are unchanged. Setup into a slice's flags comes from the DOUT
capture register through the same 17-bit add as the write data, which meets
timing in 1.0, and the flags to ``check_clipped`` cross the die in a cycle of
7 ns. The 33 new flops add about 0.5% of flops, all behind clock gates.

Release 2.1 ECO
---------------

Release 2.1 changes one rule: a segment passes only when found, the index
check and the amplitude check hold and its clip flag is clear. Releases up to
2.0 pass a clipped segment. Segment word bit 54, verdict bits 59:56 and 55 and
``STATUS.pass`` all come from the segment's pass, so they follow. The change is
made in metal on the routed 2.0 database, so that 2.1 reuses every base mask
of 2.0. As in 1.1, the sources of main stay those of 2.0, and the change to
the RTL, model, testbench and cases is a patch (``eco/clip_fail.patch``) that
``make`` applies to a copy. The copy is synthesized with the 2.0 script and
constraints, and sign-off proves the final netlist against that synthesis and
against the patched RTL.

Where the pass lives
~~~~~~~~~~~~~~~~~~~~

In the RTL the pass is ``passed`` in ``krx_report.sv``, the AND of
``check_found``, ``check_index_ok`` and ``check_amplitude_ok``. It reaches two
places: bit 54 of the segment word, which the staging word takes on a
segment push, and ``segment_pass[check_segment]``, which the pass gate loads
on the same push. Verdict bits 59:56 are ``segment_pass``, bit 55 and
``STATUS.pass`` are formed from it, so nothing else carries the rule.

In the 2.0 netlist synthesis made one gate of it, ``u_report._1680_``
(``sg13g2_nand3_1``), whose output ``u_report._0340_`` carries not pass. The
net has two loads:

======================  ====================  ===============================================
Load                    Cell                  Leads to
======================  ====================  ===============================================
``u_report._1682_/A2``  ``sg13g2_a22oi_1``    bit 54 of the push data (segment word or
                                              verdict underrun), into ``stage_data[54]``
``u_report._2482_/A``   ``sg13g2_or2_1``      not pass or ``start`` (``_1142_``), into the
                                              D selects of ``segment_pass[0]`` to ``[3]``
======================  ====================  ===============================================

The stage finds this by query, not by name: the one gate whose inputs are
exactly the three check registers, then the backward cone of the D pins of
``stage_data[54]`` and the four ``segment_pass`` registers, up to registers
and ties. The cone holds 41 cells, and the nand3 is the only one that reads a
check register, so its output is the only net that carries the pass into
those five registers. A forward walk from the three check registers then
finds the 11 register pins and ports they reach, and of those only the five
read all three checks, so no other register or port can hold a copy of the
pass (the others are the found, index and amplitude bits of the staging word
and scan inputs). The stage stops if any of this is not so, or if the gate is
not a nand3, and ``make check-eco-edit`` shows it stopping on two bad
databases, one with a second reader in the cone and one with a register
outside it taking not pass.

The new logic
~~~~~~~~~~~~~

Not pass becomes ``clipped ? 1 : not pass``, which one spare ``sg13g2_mux2_1``
forms with its A1 left on the set's high tie: A0 takes ``u_report._0340_``, S
takes ``u_report.check_clipped``, and X drives a new net,
``u_report.segment_fail``, to both loads. A nor2 and an inverter would do the
same with two cells and one more net. The stage takes the free spare
multiplexer that needs the least wire (clip register, nand3 and both loads,
by Manhattan distance):

=====================  ===========  ===========  ========================================
Spare                  Group        Wire (um)    Distances (um)
=====================  ===========  ===========  ========================================
``spare_core_ctrl_8``  core_ctrl    696          478 to the clip register, 76 to the
                                                 nand3, 68 and 74 to the two loads
``spare_ingress_8``    ingress      1,095
``spare_report_17``    report       1,144
=====================  ===========  ===========  ========================================

The pass logic sits at x = 500 um in the bottom band and the clip register at
x = 940 um, while the report group's own sets lie at x = 80 and 350 um, so the
core control's only set wins. The core control keeps its other gates (two
inverters, a buffer, two nand2, two nor2, an xor2).

Connections cut and made:

======================================  ===========================  ===========================
Pin                                     Cut from                     Made to
======================================  ===========================  ===========================
``spare_core_ctrl_8/A0``                ``spare_core_ctrl_high_0``   ``u_report._0340_``
``spare_core_ctrl_8/S``                 ``spare_core_ctrl_low_0``    ``u_report.check_clipped``
``spare_core_ctrl_8/X``                 (open)                       ``u_report.segment_fail``
``u_report._1682_/A2``                  ``u_report._0340_``          ``u_report.segment_fail``
``u_report._2482_/A``                   ``u_report._0340_``          ``u_report.segment_fail``
======================================  ===========================  ===========================

The stage checks that A1 is driven by a ``sg13g2_tiehi``, that A0 and S come
off ties, and that the clip register and the found register hang on one clock
net, so that the flag loads with the checks it qualifies. So five nets
change: the three named in the table's right column and the two ties, which
each lose one input. No cell is added, removed, moved or resized,
and the spare and its ties stay dont_touch. The sign-off goals hold
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0
and ``nets_rerouted`` at 5.

Routing and masks
~~~~~~~~~~~~~~~~~

The router loads the wires already in a design and may move them to make way,
so the stage holds every other net. Each one's wire is detached and its
shapes stand in as special wires, which the router keeps to; after the route
the copies go and the original wires are attached again. The five nets lose
their old wires and are routed on Metal1 to Metal3, and the global router's
own gcell grid is replaced by the start's. In the run on the 2.0 database
(``flow/eco_metal_route.tcl``), 45,669 nets were held with 741,880 shapes, and
the five nets took 740 um of wire with no violation of the router's rules and
no antenna violation:

================================  ==========  ==========  =====================================
Net                               2.0 (um)    2.1 (um)    Layers in 2.1
================================  ==========  ==========  =====================================
``u_report.check_clipped``        54          547         Metal3 mostly, Metal1 and Metal2
``u_report.segment_fail``         (new)       86          Metal2
``u_report._0340_``               16          74          Metal2
``spare_core_ctrl_high_0``        17          17          Metal1 and Metal2
``spare_core_ctrl_low_0``         15          17          Metal1 to Metal3
================================  ==========  ==========  =====================================

The stage stops if an old wire of a changed net lies above Metal3, and here
they all lay on Metal1 to Metal3. So the masks that change are Metal1, Via1,
Metal2, Via2 and Metal3; Via3 and everything above it, and every layer below
Metal1, stay those of 2.0. Sign-off's frozen check holds Via3 to TopMetal2
shape for shape and the cells and fill cells in place, and
``make check-base-layers`` adds an XOR of the two GDS files on every layer,
which must find no shape below Metal1.

The block carries no metal fill. The flow runs no density fill, and the
block's DRC does not check density, which is left to the chip: its fill over
the block must be made again on Metal1 to Metal3 for 2.1. The fill cells are
base-layer cells and stay where they are.

The count of rerouted nets is the five above. The spare's output had no net
in 2.0, so ``segment_fail`` is new; both ties keep loads (seven inputs each),
so neither goes; and the held nets get their own wires back. Sign-off's goal
is therefore ``nets_rerouted`` of at most 5, and its frozen check, which
compares every net's wires with 2.0's, counted exactly 5.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The multiplexer adds a gate after the nand3, and the clip flag now runs
547 um from its register to the spare. Its ``sg13g2_sdfrbpq_1`` then drives
0.133 pF, with a slew of 0.69 ns on the falling edge of the worst path at the
slow corner. Sign-off's electrical check holds every slew to Liberty's limits. ``make eco-paths`` times the worst path
through each changed net at each grade, mode and corner, in 2.0 and in 2.1,
with sign-off's extraction. In the functional mode:

=================================  =========  =============  =============  ===========  ===========
Worst path through                 Release    Setup 6.009    Setup 7.011    Hold slow    Hold fast
=================================  =========  =============  =============  ===========  ===========
``_0340_`` (not pass)              2.0        +2.271         +3.273         +0.972       +0.350
``_0340_`` and ``segment_fail``    2.1        +1.802         +2.804         +1.274       +0.456
``check_clipped``                  2.0        +4.631         +5.633         +0.584       +0.202
``check_clipped``                  2.1        +2.216         +3.218         +1.135       +0.359
=================================  =========  =============  =============  ===========  ===========

Setup is at the slow corner. The worst setup path of 2.1 runs from
``check_found`` through the nand3, the multiplexer, the or2 and the o21ai to
``segment_pass[3]``. It arrives later than the path from the clip flag,
because ``check_found`` also drives 0.124 pF and the nand3 adds 0.50 ns before
the multiplexer. In 2.0 the clip flag's worst setup path ended at
``stage_data[53]``. The worst hold path through the clip flag ends on the scan
input of ``check_segment[1]``, which the flag drove in 2.0 too, and the longer
wire adds 0.16 ns to it at the fast corner. The shift mode gives the same hold
slacks in 2.1 and setup slack over 35 ns. The ties carry no timed path.

Scan, equivalence, simulation and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The multiplexer is combinational, so the chains, their order and the shift
paths stay those of 2.0, and every chain is shifted through on the 2.1 netlist
(``make check-scan``). The project has no capture patterns, so whether a test
set reaches the new gate is not shown, and A1 stuck at 1 cannot be tested
behind its tie. No register is added or renamed, so the equivalence checks
compare the same registers as in 2.0, now against the patched synthesis and
RTL; no constraint or check names the spare cells. In gate-level simulation
the kit's models give A1 a constant 1 from its tie. With S unknown and A0 at
0 the output is unknown, which the four-state reset check on the 2.1 netlist
would show if a word read it before ``check_clipped`` loads.

The change adds no state. ``check_clipped`` loads with the same take as
``check_found``, and a pass is read only on a segment push, so after an abort
or a core reset no stale clip flag can reach a word: a segment is pushed only
after its own result has loaded all four check registers, and ``segment_pass``
clears at each start.

RTL freeze
----------

The RTL is frozen at ``NUM_TAPS`` = 96. The first synthesis counted 41,563
logic cells at 128 taps and 35,760 at 96, the value in range nearest the
planned 33,000 cells. The outline is frozen with it: core 2358.72 x 1179.36
um, die 2378.88 x 1202.04 um. Later RTL changes need a reason from a report, a
review finding or a failing test.

The second review of the plan (``design_review.rst``, DR-13 and DR-16) changed
the RTL after the freeze: underrun beats now count, and the amplitude check
squares the Ipatov amplitude. The outline stayed as frozen. The scan-swapped
cells now take 719,764 um2 (34,991 logic cells), so the core is at 53.56%.

Release 2.0 keeps the outline. The stages of the 166.4 MHz grade take the
floorplan utilization to 54.02%, and the spare cells the placed design to
54.10%, 0.1 point over the band of the freeze. The floorplan check now holds
the design in the frozen outline between 52% and 55%.

Release 3.0: power and area
---------------------------

Release 3.0 is a new layout of the release 2.1 function at both grades, in
the frozen outline, that draws less power and needs fewer cells. Ports, pins,
pin order, outline, protocols, latencies, both grades and the testbench stay
as they are. This section plans the changes from the power split of the
routed 2.1 layout (``runs/20_power_split.rst``) and from main's sources
through the 2.0 flow to global routing (``runs/21_baseline_3_0.rst``). Power
is at the typical corner in the testbench's workload run, at 6.009 ns unless
a figure names 7.011 ns, and every saving below is an estimate until a 3.0
run measures it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The split gives 21.05 mW at 6.009 ns and 18.83 mW at 7.011 ns, within 0.6%
of sign-off's 21.17 and 18.94 mW. The timing tool weighs each bank access
with the square of its probability, because each bank ties MEN to REN on one
port and to WEN on the other and the tool takes the pins as independent.
Counted edge by edge from the simulation, the eight banks draw 5.99 mW and
not 0.65 mW, so the block draws about 26.4 mW at 6.009 ns (23.6 mW at 7.011
ns). Sign-off's figure carries the same shortfall. The tool also adds a
flop's unconditioned clock-pin table at full weight to its conditioned ones,
so it counts a sum flop's clock pin at 0.0361 pJ a cycle where the kit's
tables, state by state, give 0.0216 pJ. Over the run the registers' clock
pins draw about 3.04 mW rather than the 5.12 mW that the tool gives, which
takes the physical figure to about 24.3 mW at 6.009 ns (21.8 mW at 7.011 ns).
The figures below are as the tool counts, as sign-off will measure 3.0,
unless they say otherwise.

=============================  ========  =====  ====================================================
Part                           mW        Share  Note
=============================  ========  =====  ====================================================
clock network                  12.05     57%    tree from the root 4.84 (buffers and wires 3.70,
                                                188 ungated flops 1.14), 284 gates 0.93, below the
                                                gates 6.10 (register clock pins 3.94)
tap accumulators               9.16      44%    2,304 sum flops, 96 gates, 471 leaf buffers,
                                                13,882 cells of add logic, share of the root tree
slices, all                    14.09     67%    eight slices, 1.66 to 1.89 mW each
banks, counted edges           5.99      n/a    the tool gives 0.65 mW; 111 to 113 reads and 96
                                                or 97 writes a segment
ingress                        1.42      7%     0.24 of it on the beat pins' buffers, mostly from
                                                the testbench's data between beats
=============================  ========  =====  ====================================================

Inside the beats the accumulators work as tightly as the function allows:
the tap gates are open in 18.5% of the cycles, the beat rate at the slices,
and the flops, leaf buffers and add logic spend 2% or less of their power in
cycles without a beat. What runs in every cycle is the tree from the root to
the gates, the gates' own clock pins and the 188 ungated flops. The workload
runs beats in 43.8% of the cycles of its beat phase (7 in 16) and none in
the 1,805 cycles before it and the 1,436 after it, and some gate of each
slice is open in 43.5% of all cycles but in 92.2% of the beat phase
(``scripts/plan_activity.py``). A saving in the tree above the slices' gates
therefore comes from the cycles between measurements, while one in the
accumulators' flops comes from the beats themselves.

The power differs strongly between the phases of the run (mW, the banks
counted at 6.009 and 7.011 ns in the last column):

============================  ========  ========  ===================
Phase, cycles at 6.009 ns     6.009 ns  7.011 ns  banks counted
============================  ========  ========  ===================
before the first beat, 1,805  7.34      6.44      7.36, 6.46
beat phase, 2,340             38.23     32.83     48.18, 41.35
after the last beat, 1,436    10.71     9.44      13.74, 12.15
whole run, 5,581              21.05     18.83     26.38, 23.65
============================  ========  ========  ===================

In the beat phase, at the sustained rate of 7 beats in 16 cycles, the clock
network draws 18.9 mW and the tap accumulators 19.3 mW. Static IR drop scales
with the current: from sign-off's 0.06% at 21.17 mW, the beat phase would
give about 0.10% (0.13% with the banks counted, 0.10% for the cells alone,
since the banks' current enters at their own pins), far inside the 3% per
rail. That is an estimate from the total; 3.0 runs the grid check at the
beat phase's activity.

Slice branch gates
~~~~~~~~~~~~~~~~~~

Each slice gets a branch gate in its part of the tree, above its 21 gates.
Its enable is the OR of those 21 gates' enables and nothing else, so the
branch is open in every cycle in which a gate below it opens, by
construction: the core reset and the abort's clear reach the slice's
registers through the restart gate's enable, which already holds them, as
it does in 2.1. A registered enable, formed a cycle ahead, would be a cycle
late for the first beat after a gap, for a stage valid and for a one-cycle
abort, so none is used. The slice's 12 ungated flops (the stage valids, the
clear and the add decisions with the 24 copies of ``entry_continue``) stay on
the ungated tree, because they load in every cycle and have no enable that
the branch could follow. The bank's clock pins stay on ungated taps too,
because a bank must see every edge. An assertion in ``krx_tap_slice`` checks
in every testbench run that no lower enable is set while the branch enable is
clear, which the OR makes true unless the RTL leaves a gate out of it.

Timing at 6.009 ns. The lower gates' enables have their worst setup slack at
the slow corner on the 2.1 layout at the restart gates (+1.187 ns), then the
command (+1.920), beat (+2.381), request (+2.671) and tap gates (+2.753 ns),
timed at the gates' own clock pins, which see the clock at 1.74 to 1.92 ns.
The OR of 21 enables takes about three levels (about 0.35 ns at slow) and the
branch gate sees the clock earlier than the gates below it by its own delay
and the buffers between them. The branch gate therefore sits where the
slice's tree sees the clock no more than about 0.6 ns before the lower gates,
about the level of the bank's tap (1.32 ns on slice 0), and the restart
enable keeps about 0.2 ns. Loaded, the gate's own delay is 0.26 to 0.33 ns
at slow, not its unloaded 0.15 ns. The tree builder balances every
``clk_core`` sink within its skew bound, so the branch's delay is absorbed in
the tree and moves neither the mean arrival nor the port registers, and the
bank taps are chosen against the capture registers after the tree is built,
as in 2.0. No timing gain is claimed for the bank read, whose +0.355 ns at
global routing and +0.096 ns at sign-off (2.1) include the 5% OCV of the
SDC. Paths between the slices and the other units (the broadcast, the
commands, the detector's and the readback's reads) and between slices in
shift get 0.3 to 0.5 ns more of clock path that they do not share, about 15
to 25 ps more pessimism at 5% OCV, and any hold buffers that this needs are
counted at the 3.0 global routing against the baseline's 549.

Scan. The branch gate is a ``krx_clock_gate``, whose test enable is
``scan_en``, so every branch is open in shift. It adds no flop, so the chains
are unchanged, and the functional property holds with ``scan_en`` low.

Saving. The branch is open in 43.5% of the workload's cycles (45.9% at
7.011 ns), the union of its gates. Below it stop the lower gates' share of
the tree from the root, 1.37 mW in all (0.84 of it the tap gates'), of which
the part below the branch point is not known before the 3.0 tree: 44 to 70%,
0.60 to 0.96 mW, shut in 56.5% of the cycles, 0.34 to 0.54 mW. The 168 lower
gates' own clock pins draw 0.41 mW by the kit's tables and 0.55 mW as the
tool gives them, which saves 0.23 to 0.31 mW. Less the eight branch gates,
about 0.03 mW, the saving is 0.55 to 0.8 mW at 6.009 ns and about 0.5 to
0.7 mW at 7.011 ns. It comes from the cycles between measurements: in the
beat phase the branches are open in 92.2% of the cycles and the saving is
under 0.1 mW. Eight gates and about 170 cells of OR trees.

Accumulator upper halves
~~~~~~~~~~~~~~~~~~~~~~~~

A live beat clocks all 24 bits of a tap (a 12-bit I and a 12-bit Q sum), but
bits 6 to 11 of a sum change in only 14.4% of the loads, and bits 6 to 11 of
either sum of a tap in 22.7% (``scripts/plan_activity.py``). Each tap's gate
is therefore split in two. The lower gate clocks bits 0 to 5 of both sums
with today's enable. The upper gate clocks bits 6 to 11 of both and is
enabled only with the lower gate, on a restart or clear (every term of the
lower enable that is not the beat's add), or when the carry out of bit 5 of
either add differs from its addend's sign:
``upper = lower and (restart or carry_i != sign_i or carry_q != sign_q)``.
For an addend of either sign the upper half is then unchanged exactly when
the gate is shut. Without the AND, the entry registers' last sample would
open the upper gate in idle cycles and add stale carries (a sum at 63 after
a +1 would gain 64 in each idle cycle). The add is written as a 6-bit lower
add with its carry and an upper add, so the carry is a net of the adder and
the enable costs about four cells a tap. Assertions in ``krx_tap_slice``
check in every run that the upper enable implies the lower one and that bits
6 to 11 of the next sum equal the present ones whenever the upper gate is
shut.

Saving. The sum flops draw 2.57 mW at their clock pins as the tool gives
them (1.53 mW by the kit's tables, see above), 1.29 mW in the upper halves. The
workload's samples load the upper half in 22.7% of a tap's loads; full-scale
samples would load it in up to about 44%. That saves 0.73 to 1.0 mW at the
flops. The leaf buffers and wires below the tap gates draw 1.43 mW, and the
half below the upper gates toggles as seldom, 0.40 to 0.55 mW. The 96 new
gates' clock pins cost 0.14 mW below open branches (0.31 mW with every
branch open), and the tree that reaches them up to 0.26 mW more. Net 0.55 to
1.4 mW at 6.009 ns, about 1.0 mW with the workload's samples, and 0.5 to 1.2
mW at 7.011 ns. In the beat phase, where the taps load 2.4 times as often,
1.5 to 3.2 mW. By the kit's tables the flops' part is 40% smaller, and the
saving 0.3 to 1.0 mW over the run and 1.2 to 2.5 mW in the beat phase.
Glitches in the restructured add are not counted, as sign-off does not count
them.

Cost at 6.009 ns. The upper enable leaves the entry registers through the
polarity XOR and the lower six bits of the add, about 1.3 ns of logic, to the
gate's clock pin, which sees the clock about 0.52 ns before the tap's flops
(1.879 against 2.403 ns at slow, tap 0 of slice 0 on the 2.1 layout), so it
has about 4.8 ns. The path stays inside one tap, and the accumulate loop
keeps its 2.5 ns. The gate's latch holds the enable through the clock's high
phase, so glitches on it do not reach the flops. 96 gates and about 384
cells, about 6,400 um2, and the leaf buffers below the tap gates fall from
471 to about 384 (two below each gate of 12 flops, the kit's fanout of 8).

Beat broadcast and accumulators without a beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split counts each part's toggles in cycles without a beat (81.7% of the
workload's cycles at the port, 63.3% at the taps). The broadcast's 28
repeaters (0.047 mW) and the slices' entry sample registers (0.267 mW)
toggle only with beats, the accumulator flops spend 0.081 of their 4.01 mW
without a beat (all of it restarts) and the add logic 0.005 of 2.37 mW. What
is paid without a beat is the tap gates' own clock pins (0.30 of 0.51 mW) and
their share of the tree (0.53 of 0.84 mW), which the branch gates take, and
0.23 mW in the beat pins' buffers and the port register's data inputs,
because the testbench drives random data on ``beat_data`` whenever
``beat_valid`` is low. A front end that holds its data between beats does
not cause that, and the block cannot stop its pins, so nothing is planned
for the broadcast and that 0.23 mW is not counted as a saving.

Ungated registers and low-duty gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside the slices, 77 ``clk_core`` flops have no gate (27 in the ingress,
16 in the detector, 15 in the core control, 10 in the report and readback,
8 in the STS generator, the reset register) and draw about 0.48 mW at their
clock pins. The flush command and select, the drain counters and the
detector's and readback's stage valids get gates (about eight). Each gate's
enable must hold in every cycle in which one of its flops' D differs from its
Q (for a stage valid, the valid or its input; for a counter, counting or
loading), and an assertion in the unit checks exactly that in every run. How
often these flops change outside the beats is not in the split, so the
saving is given as 0.1 to 0.4 mW until the 3.0 split measures it. The reset
register stays ungated.

Two families of gates cost more in their share of the tree than in what they
clock: the STS generator's 16 state-byte gates (2.0% duty, 0.13 mW of root
share against 0.06 mW below) and the ring interface's 43 register gates on
``clk_ring`` (0.1% duty, 0.06 against 0.03 mW). Each family gets one branch
gate above it whose enable is the OR of the family's enables, as for the
slices, which saves 0.15 to 0.2 mW with the same 44 to 70% of the root share
below the branch. The slices' read request, clip flag and
flush command gates have the same pattern and are covered by the slice
branch gates.

Clock tree
~~~~~~~~~~

The tree's buffers, with the wires they drive, draw 5.92 mW. The kit allows
a fanout of 8 on clocks, and sign-off takes 150 ps of clock-pin slew at the
typical corner (2.1: 74.6 ps), so the leaf clusters stay at eight sinks
(``-sink_clustering_size 8``) and the skew bound at 0.25 ns, which keeps the
port registers inside sign-off's 300 ps of the mean and the hold buffers
down. What shrinks the tree is its sinks: with the branch gates, the trunk
reaches 8 slice branches, 16 bank pins, two family branches and about 100
gates and flops of the other units, against about 490 sinks now. The saving
is counted in the items above. A looser skew bound would save trunk buffers
at the cost of hold buffers and the port register bound, so it stays.

Bank accesses
~~~~~~~~~~~~~

Per segment, each bank takes 96 writes (eight windows of 12 taps), 84
read-modify-write reads (every window but the first), 12 detector reads, 2
to 4 reads of the detector's backward pass and 12 readback reads. The window
partition is part of the function, since saturation acts after each window,
the detector must read every tap, and the readback is the software's. No
access can go, so the banks keep their 5.99 mW (counted), and 3.0 reports
the counted figure beside the tool's.

Hold buffers
~~~~~~~~~~~~

The baseline has 549 hold buffers (383 in 2.0, 176 of them on the banks'
``B_DIN`` and 141 on the beat inputs): 249 on the banks' ``B_DIN``,
61 on their addresses and 132 on the beat and Ipatov inputs, classed by
``flow/hold_report.tcl`` on placement estimates, and the rest scattered.

* Banks. A bank's ``B_DIN`` hold is 0.94 to 1.20 ns at the slow corner
  (0.33 to 0.37 ns at fast), with a negative setup, and its address hold is
  0.78 to 0.89 ns, against a clock to Q of about 0.4 ns. The bank's early
  clock pays most of it, and the banks clocked only 0.58 to 0.74 ns ahead of
  their registers carry the buffers. A later write clock would make this
  worse, since data from the write registers would then have to be held
  longer after their own edge. In 3.0 ``B_CLK`` gets its own ungated tap, 1.05
  to 1.2 ns (slow) ahead of the write registers' mean clock, and ``A_CLK``
  keeps the 0.8 to 1.2 ns window that the read path needs, so the two never
  lie more than 0.4 ns apart. After 5% OCV the write data keeps about 0.09 ns
  of hold at slow and 0.08 ns at fast, and ``B_WEN`` about 3.2 ns of setup.
  The SRAM resolves no collision between its ports, and its Liberty has no
  arc between its two clocks. A tap is read again by the read-modify-write 32
  beats after its write, and the detector and the readback read a segment
  only after its last write. An assertion in ``krx_cir_bank`` checks in every
  run that no address is written and read in the same or the next cycle, and
  the runs give the shortest distance seen. That should remove about 310
  buffers, for 8 clock buffers.
* Beat and Ipatov inputs. Their minimum input delay stays 0 ns: the locked
  limits give 0 to 2.8 ns (beat) and 0 to 3.15 ns (Ipatov), the
  specification gives only the maximum and the integration notes give no
  launch time of the front end from which a larger minimum could be taken.
  The hold that this asks for goes into the pin buffer: each input's pin
  buffer becomes the delay cell that covers its own hold need, taken pin by
  pin from the hold report, in place of a ``sg13g2_buf_1`` and a hold cell.
  ``sg13g2_dlygate4sd1_1`` is only 0.11 to 0.14 ns slower than
  ``sg13g2_buf_1`` at slow, so most pins will need a slower delay cell
  (``sg13g2_dlygate4sd3_1`` takes 0.71 to 0.74 ns at slow), which costs up
  to 0.6 ns of the inputs'
  setup slack (``beat_data`` +1.275, ``ipatov_index`` +1.012,
  ``ipatov_amplitude`` +1.024 ns at 6.009 ns). ``beat_valid`` (+0.777 ns)
  keeps its buffer. That saves up to 131 cells.
* Outputs. The report and readback outputs count their hold from the
  registers' mean clock arrival, as the SDC's budgets do, so a 0 ns minimum
  output delay asks clock to Q and the pin buffer to cover the output
  register's lead over the mean plus 50 ps. On the 2.1 layout
  ``report_data[7]`` meets it by 0.183 ns at fast with no hold cell. The 45
  buffers that the baseline's report puts between the report unit and its
  outputs come from placement estimates, and are named from the 3.0 global
  routing before anything is planned for them.

Together about 440 fewer cells and about 3,800 um2 less. The power is about
0.1 mW, most of it the input cells' toggling on the testbench's data between
beats, so no power is counted for this item.

Tie cells
~~~~~~~~~

The 2.1 layout has 3,162 tie cells. Of these, 1,901 tie the banks' constant
pins (bit masks, BIST inputs, delay and unused enables), one tie to each pin,
238 a bank, while the flops' ``RESET_B`` pins share theirs eight at a time.
In 3.0 each bank's constant pins of one value share a tie per eight pins
along its pin edge, about 30 a bank: about 1,660 fewer cells and 12,100 um2
less in the band under the banks, with no timing cost.

Utilization
~~~~~~~~~~~

The floorplan figure (the scan-swapped synthesized cells and the banks over
the core) is 53.99% in the baseline, inside 53 +- 1% by 0.01 point. The
changes above add about 9,000 um2 of logic (0.32 point): the branch gates and
their OR trees, the upper gates and their enables, and the new gates of the
other units. On today's count the figure would be 54.31%, outside the band.
The figure also counts the synthesized netlist's 2,217 fanout buffers (about
19,000 um2, 0.68 point), which placement removes before it starts (2,224 in
the baseline) and buffers again on placed wires. In 3.0 synthesis leaves
fanout buffering to placement, so that the figure counts what placement
starts from: about 53.6% with the changes. Because that changes what the
figure counts, every 3.0 placement reports both figures, the old count
beside the new, and the check keeps its band on the new one. The placed
design loses about 1,660 ties and 440 hold buffers (about 15,800 um2, 0.57
point of the core) and gains the 9,000 um2 above, so it fills about 0.25
point less of the core than the baseline's.

Estimated total
~~~~~~~~~~~~~~~

Each saving is given as its range and, in the total, at the middle of it, as
the tool counts. The workload is the testbench's, with 58% of its cycles
outside the beat phase. The branch gates save in those cycles, the upper
halves mostly in the beats.

=================================  ===============  ===============  ==================
Change                             6.009 ns (mW)    7.011 ns (mW)    Cells
=================================  ===============  ===============  ==================
baseline (2.1 layout, tool)        21.05            18.83            46,158 (baseline)
slice branch gates                 -0.55 to -0.8    -0.5 to -0.7     +178
accumulator upper halves           -0.55 to -1.4    -0.5 to -1.2     +480, -87 buffers
ungated registers                  -0.1 to -0.4     -0.1 to -0.35    +24
family branch gates                -0.15 to -0.2    -0.15 to -0.2    +20
hold buffers                       not counted      not counted      -440
tie cells                          0                0                -1,660
3.0 estimate (tool)                about 19.0       about 17.0       about 44,670
3.0 estimate, physical             about 22.7       about 20.3
beat phase, 2.1 (tool)             38.23            32.83
beat phase, 3.0 estimate (tool)    about 35.7       about 30.6
=================================  ===============  ===============  ==================

That is about 10% less power in the workload as the tool counts it, and
about 1,490 fewer cells (3.2%). The physical row counts the banks edge by
edge and the flops' clock pins by the kit's tables (2.1: 24.3 and 21.8 mW),
with the savings on flop clock pins 40% smaller, about 7% less. In the beat
phase the saving is about 2.5 mW, most of it from the accumulator upper
halves. The 3.0 runs measure each item with ``make power-split`` on the
routed layout, over the whole workload and over each phase, and give the
tool's figure, the banks counted, and the flops by the tables beside
sign-off's.

Release 3.0 as built
--------------------

The layout follows the section above except where this one says otherwise.
Each departure was made for a reason found in a 3.0 run, and each has its
own record in ``runs/``.

Gates of the other units
~~~~~~~~~~~~~~~~~~~~~~~~

The readback has no ungated register left that changes, so its stage valids
were not gated. Six gates hold 50 flops instead, each with an assertion that
no flop changes with its gate shut and one that the gate opens only for the
causes below (``!rst_n`` is a cause of every one):

==================================  ======  =============================================
Gate                                Flops   Opens on
==================================  ======  =============================================
ingress ``u_flush_gate``            17      a beat, an abort, draining
ingress ``u_drain_gate``            9       an abort, a start, a segment's end, draining
detector ``u_valid_gate``           10      a pass's powers, a launch, a take, a valid set
report ``u_step_gate``              4       an abort, a start, the Ipatov word taken, the
                                            product busy, the offset loaded
report ``u_valid_gate``             6       a take, a valid set
core control ``u_gate_pulse``       4       a taken command, the settle state, a pulse set
==================================  ======  =============================================

``report_ready`` reaches none of these enables, as in 2.0. The detector's
phase and raise halves, the core control's state, synchronizers and crossing
sources, and the ingress's port valid stay ungated (18 flops), because each
either loads in nearly every cycle or has no enable that is not a deep
decode. So do the STS generator's eight control flops (``local_rst_n``,
``local_abort``, ``mix_pending``, ``block_load``, ``engine_busy``,
``block_done``, ``buffered``, ``pol_ready``) and the reset register.

Synthesis
~~~~~~~~~

Synthesis takes the kit's default fanout limit of 8 as the design's, and a
limit in the constraints can only lower it. It now reads a copy of the cells'
Liberty with that default lifted, made in its output folder at each run, and
builds no fanout trees. Placement repairs against the kit's library as before.

The floorplan figure therefore counts what placement starts from, and the
53 +- 1% band holds on that count: 53.41% on the final RTL. The 2.x count,
with synthesis's fanout trees, needs a second synthesis with the old setting;
run once on the final RTL it gives 54.18% (2,322 buffers, 19,545 um2), which
is outside the band.

Bank ties
~~~~~~~~~

Each bank's constant pins of one value share a tie per eight pins, 33 a bank,
placed in the row under the bank's halo below the middle of their pins, before
the first global placement. They are kept from repair, which would split them
again.

Bank clocks
~~~~~~~~~~~

Both pins of a bank hang from one ungated tree net. ``B_CLK`` gets a chain of
buffers under the bank, lengthened until it lands 1.05 to 1.2 ns (slow)
before the mean clock of the slice's write registers, and ``A_CLK`` shares
that chain's last buffer when both pins then land in their windows, or gets
a chain of its own. A chain that both pins share is trimmed for both. On the
extracted final layout ``make check-bank-clocks`` lists each pin's lead and
fails when a bank's two pins lie more than 0.4 ns apart, which sign-off
cannot see because the SRAM has no arc between its clocks. A tap more than
250 um from the bank feeds the chain through a trunk of ``sg13g2_buf_8``, one
every 800 um. No tree net near the middle and
right columns arrives early enough, so five banks take taps 600 to 1,230 um
away. A last pass times each pin again and moves it by a buffer.

Tree buffer sizes
~~~~~~~~~~~~~~~~~

The tree builder sizes its buffers for the slew of its longest wires, and
many of them drive one gate or a short net with a size 8 or 16 buffer. After
the banks have their taps, each tree buffer is taken down a size at a time,
from the root down, while its output at slow stays within 20 ps of its first
arrival on the built tree and its slew under 0.12 ns. Only the buffer's own
output is held, so the sinks below a smaller buffer can move further: on the
first 3.0 layout's placement, 123 registers moved more than 40 ps at slow
and the fast corner was not judged. The skew figure stayed within 0.278 to
0.289 ns, and hold is repaired after the pass. This made 107 buffers smaller
and took sign-off's power from 17.44 to 17.30 mW at 7.011 ns and from 19.42
to 19.27 mW at 6.009 ns.

Report valid registers
~~~~~~~~~~~~~~~~~~~~~~

The report's new valid gate put its six registers, three of which read
``report_ready`` beside the 64 data registers, about 0.1 ns ahead of them.
The tree stage feeds that gate's clock pin through a buffer at a time until
its registers are no more than 0.03 ns ahead of the data registers, with no
bound on the late side, so the port's valid and data registers are clocked
together.

The slow timing model read the hold of ``report_ready`` 38 ps worse than the
block, and the buffer was first meant to close that. It bought 4 ps, and the
cause lay elsewhere. The output multiplexer of each data bit
(``sg13g2_a22oi_1``) takes ``report_ready`` on two inputs. The layout tool's
timer reads inputs that carry one signal as switching together and takes a
faster conditional arc there (50 ps against the default arc's 84 ps at
slow), while sign-off's timer takes the default arc. The model is written by
the layout tool, so every data bit's path was 38 ps shorter in it. The model
sessions now time each input on its own, as sign-off does, and the models
agree with the block within 3.2 ps at slow and 2.6 ps at fast on every port.
Which reading is closer to the silicon was not measured. The layout's own
hold repair used the faster one, and the port keeps 0.55 ns of hold slack
at slow and 0.19 ns at fast under either reading.

Setup and hold
~~~~~~~~~~~~~~

The tree stage repairs setup only. Hold is repaired on a full global route
in up to three rounds: each end below the margin gets a delay cell in front
of its pin, the fastest that lifts it over the margin at both corners, so an
end can take up to three, and no cell goes on a ``dont_touch`` net or where
even the fastest would take its setup below 0. Setup is repaired to 0.25 ns
at the tree stage and after global routing. At 0.1 ns the enables of the
upper accumulator gates became the block's nearest ends (+0.007 ns at
sign-off): their path runs from the entry registers through the pick and the
6-bit add, 4.5 ns of logic, and the gate is clocked 0.7 ns before the
registers that launch it, against the 0.52 ns that the plan took. A carry
taken from the stored sum rather than the restarted base would shorten it
without changing the logic; it was not made, since the RTL had passed its
bench, coverage and mutants. The beat and
Ipatov pin buffers are chosen with 0.3 ns of hold on the built tree, which
global routing and routing then erode.

Branch gates
~~~~~~~~~~~~

Each branch gate is placed at the centroid of the gates it feeds before the
tree is built. The tree then puts it 0.48 to 0.67 ns ahead of its gates at
slow, against the planned 0.6 ns; the restart enables keep their slack. The
STS generator's and the ring interface's branch gates are built and placed
the same way.

Bank check
~~~~~~~~~~

The bank has no reset or scan port, so its same-address assertion also runs
through reset, and skips a cycle only when an enable is unknown. The
testbench holds ``scan_en`` low and the shift simulation runs on the netlist,
which has no assertions, so the check is never exercised in shift.

Compact derivative
------------------

Parts that ship at 96 taps use 48 of each bank's 256 words. The compact
derivative is the released 3.0 block on eight 64-word banks, in a smaller
outline of its own. Its ports, pin order and edges, protocols, latencies,
bit-exact function, clocks, modes, uncertainties, port budgets, scan and
clock gating are those of 3.0, and the testbench and its cases run on it
unchanged. It is built for 6.009 ns and signed off at both grades on one
layout, as 3.0 is. The module keeps the name ``korcula_rrx``, which the
testbench instantiates. The sign-off levels are ``korcula_rrx_compact``
(7.011 ns) and ``korcula_rrx_compact_166`` (6.009 ns), and ``make
BLOCK=korcula_rrx_compact`` builds it in ``build/korcula_rrx_compact``.

Memory
~~~~~~

Each bank is the kit's two-port ``RM_IHPSG13_2P_64x32_c2``, 702.83 x 74.87 um
(52,621 um2 against 96,267 um2). It has no bit masks and no BIST pins, and its
pins lie on its bottom edge at the places of the 256-word macro's pins of the
same name, so the tile's pin side, capture strip and clock pins carry over.
Its timing is close to the larger bank's. The figures below are at clock
slews of 0.1 to 0.2 ns, which the tree gives the bank pins:

=================================  ===============  ===============  ===============
Figure                             64 words, slow   256 words, slow  64 words, fast
=================================  ===============  ===============  ===============
clock to ``A_DOUT`` (rise)         5.21 to 5.52 ns  5.26 to 5.57 ns  1.86 to 2.02 ns
``B_DIN`` hold                     1.00 to 1.03 ns  1.04 to 1.07 ns  0.34 to 0.40 ns
``A_ADDR``, ``B_ADDR`` hold        0.91 to 1.01 ns  the same         0.28 to 0.34 ns
=================================  ===============  ===============  ===============

The ``ADDR``, ``MEN``, ``WEN`` and ``REN`` tables are those of the larger
bank. The simulation model of the 64-word macro instantiates
``SRAM_2P_behavioral`` from ``RM_IHPSG13_2P_core_behavioral_ideal.v``, not the
``bm_bist`` core of 3.0's, so the derivative's file lists name that core
(``FLOORPLAN_SRAM_CORE_MODEL``). Its views are the kit's LEF, GDS, CDL,
Verilog model and Liberty at the slow, typical and fast corners.

The constant pins are ``A_WEN``, ``A_DIN``, ``B_REN`` (low) and ``A_DLY``,
``B_DLY`` (high). Shared a tie per eight pins of one value along the pin edge
as in 3.0, that is five low ties and one high tie a bank, 48 in all against
264 in 3.0.

Address map and tap range
~~~~~~~~~~~~~~~~~~~~~~~~~

The slices, the detector and the readback address the banks as in 3.0: tap
k = 8q + j of segment s lies in bank j, and its 8-bit address is ``{s, 1'b0,
q[4:0]}``. The derivative's wrapper (``rtl/krx_cir_bank_compact.sv``, module
``krx_cir_bank``) gives the SRAM ``{s, q[3:0]}``, that is 16s + q. Bit 5 of
the 8-bit address is always zero, and bit 4 is zero for q < 16, so the
derivative holds 96 to 128 taps, the planned 128 included. The slice passes
its tap count a segment (``NUM_TAPS / 8``) to the wrapper, which refuses more
than 16 at elaboration, and the top refuses a ``NUM_TAPS`` that is not a
multiple of eight (``TAP_GROUPS`` reports the count in groups of eight), so
a build of 129 taps or more stops in synthesis, in the simulator and in
Verilator (``make check-taps``). The 3.0 wrapper takes the same parameter and
refuses more than 32 a segment. Both checks act at elaboration only, and a
build of 3.0 from an empty build folder at this RTL gave the release's final
DEF byte for byte (SHA-256 a664024ad3bdce3f...).

The hardened derivative is built at 96 taps, as 3.0 is, and its outline is
derived at 96 taps. A build at 128 taps is elaborated and simulated (the
verdict run) but not laid out, since its slices would hold a third more tap
logic than the outline was sized for.

The wrapper asserts on every enabled access that bits 5 and 4 of the address
are zero, since the SRAM drops them and would read or write another tap's
word (at q = 16, tap 8 x 16 + j lands on tap j's word of the same segment),
and keeps the same-address check (DR-52) on the SRAM's own 6-bit addresses: no
address is written and read in the same or the next cycle. The registers
that only carried address bits 5 and 4 (six a slice and four in the detector
and readback) drive nothing in the derivative and are removed by synthesis,
so it has 6,622 flops against 3.0's 6,674. The RTL differs from 3.0 only
behind the wrapper and the parameter, and ``make BLOCK=korcula_rrx_compact``
takes ``designs/korcula_rrx_compact.json`` and its 166 twin, which list the
new wrapper in place of ``krx_cir_bank.sv``.

Outline
~~~~~~~

The outline is derived as 3.0's is: a rectangle at 2:1 with the bottom edge
long, at 53% utilization counted on what placement starts from (the
synthesized cells with every flop as a scan flop, less the 19 fanout buffers
that placement removes) plus the eight banks, over the core. The
derivative's synthesis at 96 taps gives 711,927 um2 of cells and 420,967 um2
of banks, 1,132,894 um2 in all, so the core needs 2,137,536 um2, which is
2067.6 x 1033.8 um at 2:1. The height is rounded to the nearest multiple of four
rows (15.12 um), as in 3.0, so that the width lies on the site grid: 1028.16
um (53.58%), against 1043.28 um (52.04%) one step up. The core is 2056.32 x
1028.16 um and exactly 2:1. The 10 um margins are snapped to the site grid,
10.08 um at the sides and 11.34 um at the bottom and top, so the die is
2076.48 x 1050.84 um (2,182,048 um2, 2.18 mm2 against 2.86 mm2 for 3.0), as
3.0's die is 2378.88 x 1202.04 um around its 2:1 core. The outline is
frozen with the RTL (``FLOORPLAN_CORE_HEIGHT`` in
``flow/floorplan_compact.mk``), and both sign-off levels hold the die to it.

Floorplan
~~~~~~~~~

Three banks no longer fit across (3 x 702.83 = 2,108.5 um), so 3.0's tile
rows do not carry over. The banks stand in two columns of four tiles, flush
with the core's left and right edges, bank 2r on the left and bank 2r + 1 on
the right of tile row r, counted from the top. Each bank is in R0 with its
pins down, and its slice lies in the band under it, with the DOUT capture
strip (three rows) right under the pins, as in 3.0. The middle column between
the banks is 650.66 um wide and holds the detector and the STS generator,
with the ring interface at its foot. The bottom band, 90.72 um tall, holds
the report, the readback, the core control and the ingress, with the port
registers in a strip of six rows under their pins, as in 3.0.

With a bottom band like 3.0's, four tiles leave 234.36 um a tile, so the band
under a bank is 147.4 um tall (155.0 um in the last row). A slice holds
54,914 um2 of cells (scan flops counted), which would fill 53% of a band 703
um wide, against 37% in 3.0's 215 um band. The 3.0 plan found a 150 um band
too dense for the band that carries every bank connection. Each band
therefore reaches 150 um past its bank's inner edge into the middle column,
852.83 um in all, and the middle column keeps 350.66 um between the bands
and its full width beside the banks.

=============================  ==============  ===================================
Region                         Cells (um2)     Fill on the synthesized cells
=============================  ==============  ===================================
slice band, rows 0 to 2        54,914 each     43.7% of 852.83 x 147.4 um
slice band, row 3              54,914 each     41.5% of 852.83 x 155.0 um
middle column                  198,124         46.3% (detector 89,977, STS
                                               generator 77,577, ring 30,570)
bottom band                    73,902          39.6% of 2056.32 x 90.72 um
=============================  ==============  ===================================

Placement adds buffers, the clock tree and the spare cells to these, about
10% more in 3.0.

The beat broadcast starts at the ingress, which stands in the bottom band at
the foot of the left bands' inner edge (x = 863 um), at the right end of the
beat pins. Its nets climb beside the left column's bands and cross the
middle column to the right column's, 550 to 1,610 um from the ingress to the
middle of each band (3.0: up to about 1,700 um). Each slice needs only its
sample, the valid, one polarity bit and a few controls, as in 3.0. The
detector reads all eight banks. From the far end of a capture strip to the
middle of the middle column is 1,110 to 1,420 um, against up to 2,000 um
from 3.0's outer banks to the free third.

The banks block Metal1 to Metal4 and Metal5 runs horizontally, so every
vertical route past a bank row runs in the middle column, which is 642.66 um
wide between the bank halos. Inside a column the bands carry the vertical
routes between a bank's capture strip and its slice. Nothing crosses the
left or right column past a bank, so no channel is needed at the core's
edges. The ring's byte-wide port and ``clk_ring`` run along the bottom band
to the left-edge pins, which lie from 14 to 148 um above the core's bottom
edge, in the bottom band and the last row's band.

Two other arrangements were considered. With the bands only under the banks
(no reach), each slice fills 53% of its band, which the 3.0 plan found too
dense, and the middle column would be emptier than it needs to be. With the
two columns of banks moved together into the middle (x from 325 to 1,731
um) and the logic in two side columns of 325 um, the detector would sit
beside one column and read the other column's far ends over about 1,700 um,
the beat broadcast would have to cross the banks' column pair, and the
vertical routes past the bank rows would run in two side channels beside
the die's edge rather than through the logic's own column. The chosen
floorplan keeps the banks' reads, the broadcast and the vertical routes in
one column between them.

Inside the middle column the placer is left to order the units: in the first
pass the detector took the top, next to the upper banks, the STS generator
the middle and lower part above the ring interface. The middle column's
vertical capacity is about 2,700 tracks on Metal2 and Metal4 between the
bank halos (0.48 um tracks), against an estimated few hundred nets that cross
a bank row (the capture strips' reads, the broadcast, the scan chains and the
tree). The scan chains
are stitched by location, so a chain may step from one band to the next one
in its column through the middle column. The bank origins are (10.08, y) on
the left and (1363.57, y) on the right, with y = 964.63, 730.27, 495.91 and
261.55 um, which leaves at least 4.5 um between every bank and the nearest
row of its own or the next band.

The far end of the broadcast is the outer end of the top right band, about
2,090 um from the ingress (1,607 um to the band's middle), against about 2,040
um in the arrangement with the banks in the middle. Its valid and the slices'
gate enables have a whole cycle from their registers in the ingress.

Pins keep 3.0's order and edges along the shorter bottom edge, 8.83 um
apart, and the left edge from the bottom up. Nothing lies on the top and
right edges.

Power grid
~~~~~~~~~~

The grid follows 3.0's: Metal1 rails, TopMetal1 straps every 75.6 um as the
block's supply pins, and Metal5 straps every 10 um over each bank, which meet
the bank's Metal4 supply pins (``VDD!`` up to 47.0 um, ``VDDARRAY!`` from 53.4
to 74.9 um and ``VSS!`` over the full height) and TopMetal1. On the
shorter bank the straps lie at fixed places relative to the bank: ``VSS`` at
5, 25, 45 and 65 um and ``VDD`` at 15, 35 and 55 um above its bottom edge, so
``VDD`` meets ``VDD!`` twice and ``VDDARRAY!`` once. Static IR drop is held to
3% on each rail, at the beat phase too (``make power-ir``). 3.0 kept 0.089%
at the beat phase, and the derivative's bands are about 1.2 times as dense,
so the drop stays two orders of magnitude under the bound.

Bank clocks
~~~~~~~~~~~

The bank clock windows stay as in 3.0: ``B_CLK`` 1.05 to 1.2 ns (slow) ahead
of the write registers' mean clock, and ``A_CLK`` 0.8 to 1.2 ns ahead of the
capture registers', with a bank's two pins within 0.4 ns of each other. The
smaller bank's clock to DOUT is 0.04 ns shorter and its ``B_DIN`` hold 0.04
ns shorter, so the windows keep the same margins. The taps are found by the
same query as in 3.0.

Left to choose its cells, the tree builder made this outline's tree of
inverter pairs, 1.43 to 1.70 ns deep at slow. Its nets near the root already
arrive about 0.6 ns after the clock, while ``B_CLK`` must arrive 1.05 ns
before the write registers' mean of about 1.75 ns, so five banks found no tap
early enough (0.83 to 1.03 ns ahead). The derivative's tree is therefore
built of buffers alone (``sg13g2_buf_2`` to ``sg13g2_buf_16``), as 3.0's
happened to be. It is 2.02 to 2.31 ns deep, and every bank's pins landed in
their windows when their chains were fitted, from taps 100 to 880 um away.
Timed again at the end of the tree stage they lie ``B_CLK`` 1.09 to 1.18 ns
and ``A_CLK`` 1.13 to 1.22 ns ahead, bank 7's ``A_CLK`` 0.02 ns past its
window (``runs/28_compact_first_pass.rst``).

What stays as in 3.0
~~~~~~~~~~~~~~~~~~~~

Everything in front of the bank wrapper: the RTL, the constraints of both
modes and the grade file (the port budgets count from the registers' mean
clock arrival, so a deeper tree does not take from them), the scan chains (nine, stitched by location), the
clock gates, the spare cell sets (1% of the cell area, one group a unit),
the tree buffer sizing, the report valid registers' clock, and the repair
margins and rounds of placement, the tree stage and global routing.
