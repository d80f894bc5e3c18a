Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Each row gives the failing case
that was shown, its severity, the change made to the plan, and the test or run
that covers it. Test names are runs of the top-level testbench (``tb/``).

A second review of the plan, after the first layout, gave DR-11 to DR-16. Each
was worked against the design as it stood. Two needed a change of the design
(DR-13 and DR-16) and one a correction of the plan's wording (DR-15). The
other three were already settled in the specification. Each got a directed
test.

The release 1.1 change (the clip flag, ``plan.rst``, Clip flags and Release
1.1 ECO) was reviewed in the same way, from the requirements, the change
request and the plan alone. It gave DR-17 to DR-23. The flag logic itself held
in every mode change worked (abort in the drain, in detection and while words
are offered, core reset, one to four segments, ``SEG_LEN`` 1, underruns, back
to back measurements, refused starts and readback). The faults were in the
ECO's procedure and its estimate.

Release 2.0 (the 166.4 MHz grade and the spare cells, ``plan.rst``, 166.4 MHz
grade and Spare cells) was reviewed in the same way, from the requirements,
the change request and the changed plan alone, with the kit's Liberty files to
recompute the budgets at both corners. It gave DR-24 to DR-32. The input
budgets, the ring, the crossings' bound, the DOUT capture hold at the fast
corner and the verdict bound (about 700 of 1,200 cycles) held.

Release 2.1 (a clipped segment fails, in metal on the 2.0 layout,
``plan.rst``, Release 2.1 ECO) was reviewed from the requirements, the change
request and that plan section alone, with the kit's Liberty and LEF files. It
gave DR-33 to DR-45. The multiplexer's truth table (not pass when S is 0, a
fail when S is 1), its drive of the two loads, the untouched verdict
underrun term of bit 54 and the zero cell count held.

The release 3.0 power and area plan (``plan.rst``, Release 3.0: power and
area) was reviewed from the requirements, the change request, the power
split of 2.1 and that plan section alone, with the kit's Liberty and the
SRAM's Liberty, LEF and datasheet. It gave DR-46 to DR-58. The diagnosis
(the beat path spends 2% or less without a beat), the bank access count and
energy, the earlier write clock, the 0 ns minimum input delay, the upper-half
carry rule once qualified, the tie sharing and the plan's arithmetic held.

Where the 3.0 layout departed from that section (``plan.rst``, Release 3.0 as
built), the departures were reviewed from the requirements, the change
request and the new section alone, with the sources, the run records and the
trial builds to test each claim. It gave DR-59 to DR-71. The six gates of the
other units (their flop counts, causes and fault patches), the slice branch
and upper enables, the branch gates' leads, the tie sharing and the frozen
core held. The tree buffer sizing, the report valid registers' clock and the
changed bank clock paragraph were reviewed the same way after them and gave
DR-72 to DR-75; the power, the port-register bound, hold and the bank pins'
spread held on the sized trial.

The compact derivative's plan section (``plan.rst``, Compact derivative) was
reviewed from the requirements, the change request and that section alone,
with the kit's SRAM and cell views, after the trial placement and alongside
the first pass's routing. It gave DR-76 to DR-91. The macro's size and pins,
the address map (one to one for four segments of 16 words), the flop count,
the ties, the outline's arithmetic, the band and column figures, the pins'
span and the bank grid's reach of all three supply pin groups held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The ring raises a start and locks the registers, and the core is reset
       before the ring sees the acknowledge. With each side waiting for the
       other to go low, the registers stay locked until a ring reset. A short
       acknowledge cut by a core reset can also fall between two ring edges
       and leave a stale request.
     - serious
     - The core drives a ready level, low in reset, for 12 core cycles after
       it and until it sees the request low. The ring raises a request only
       while ready is high, and withdraws it, unlocks and flags it refused
       when ready falls.
     - ``core_reset``: a core reset at each handshake phase, resets released
       in both orders, each followed by a start that completes bit-exact.
   * - DR-2
     - A core reset in mid-segment leaves gated accumulators holding a partial
       sum (for example +97), because a synchronous reset acts only on an edge
       that the gate blocks. The next measurement's first flush adds it in.
       An abort does the same.
     - serious
     - Every clock gate's enable includes its domain's reset, every
       accumulator is cleared in the cycle a start is taken, and data-only
       registers (the DOUT capture among them) carry no reset.
     - ``core_reset`` and ``abort``: a reset and an abort in mid-segment,
       each followed by a full measurement checked bit-exact. Sign-off's gate
       simulation from random starts covers power-up.
   * - DR-3
     - With ``report_ready`` registered at its pin, the output stage learns
       ready one cycle late. Ready 1, 1, 0, 1 around words S1 to S3 delivers
       S0, S1, S3, S3. The readback port has the same fault.
     - serious
     - Each ready drives its output register's load enable directly (2.95 ns
       from the pin), with one skid word behind it.
     - ``stalls``: random ready stalls on both ports, single-cycle drops and
       long lows, checking every word exactly once and in order.
   * - DR-4
     - A ring reset between the start request and the core's copy of the
       measurement registers (up to about 47 ns) lets the copy take reset
       values, or bits as they switch.
     - serious
     - The measurement registers have no reset, so a ring reset changes the
       request and the lock but never the values being copied. A start in
       flight is either taken with the written values or not at all.
     - ``ring_reset``: ``rst_ring_n`` asserted at each of several ring cycles
       around a start; each attempt is bit-exact or not taken.
   * - DR-5
     - Busy, done and the error flags, each through its own synchronizer, can
       show busy and done both low for one ring cycle, or done before its
       error flag.
     - minor
     - Status crosses as one word through a continuous four-phase handshake.
     - A testbench assertion on every ``STATUS`` read in every run that the
       word is one of the legal combinations.
   * - DR-6
     - Counting tie cells (about 2,000 on the banks' tied pins) and hold
       buffers (about 800) moves the tap count for cells that do no work,
       while the verdict bound is stated at 128 taps.
     - minor
     - Cells are counted as sign-off's ``logic_cells``. The latency is given
       as a formula in taps, and the workload run measures it at the built
       tap count.
     - The first synthesis record in ``runs/`` gives the count at 128 taps
       and the chosen ``NUM_TAPS``.
   * - DR-7
     - Sized at 53% on the netlist before the scan swap, the 2:1 core comes
       out about 2,230 um wide, short of three banks and two 80 um channels
       (2,268.5 um).
     - serious
     - 53% is taken on the scan-swapped netlist with the macros. The outer
       banks sit flush with the core's edges, and each channel is
       (core width - 2,108.5)/2, at least 40 um.
     - The floorplan check in CI (``scripts/check_floorplan.py``) asserts the
       channel width, macro orientation and that every macro lies inside the
       core.
   * - DR-8
     - Gating only the accumulators, key, polarity buffer, detector and
       register file covers about 4,060 of 6,020 flops (67%).
     - serious
     - The slice sample register and polarity history are gated by the beat
       valid, the flush, read and write stages by their valids, the port data
       registers by their valids and the AES state by its round enable.
     - The gating-fraction script on the synthesized and final netlists, at
       least 75%.
   * - DR-9
     - A slice of about 64,000 um2 fills 61% of a 150 um band before the
       clock tree and 70 to 76% after, boxed in by bank pins above and the
       next bank below.
     - serious
     - Slice bands about 190 um tall, sized from the first placement.
     - The trial placement's density in each slice region and a global route
       without overflow, recorded in ``runs/``.
   * - DR-10
     - Hold on B_DIN at the slow corner is 1.03 to 1.20 ns and on ADDR 0.85 to
       1.38 ns across slews, and MEN, WEN and REN need about 0.4 ns. The plan
       budgeted 1.03 ns on DIN and ADDR only.
     - minor
     - The budget is 1.15 ns on DIN and ADDR and includes the control pins,
       about 800 delay cells.
     - Hold at the slow and fast corners after clock tree and repair, with
       the delay-cell count, recorded in ``runs/``.
   * - DR-11
     - The Ipatov port has no valid. Software starts the block before frame N
       arrives, while the port still shows frame N-1's index (40). Frame N's
       preamble then gives 55. A block that copies the port at the start
       compares the STS path at 55 with 40 and fails a good frame, and one
       that samples at report time needs the correlator to hold its result
       for about 640 cycles.
     - serious
     - Already settled in the specification: the port is taken in the cycle
       of the measurement's first beat and held until the next start. Now
       also stated for a first beat that is an underrun, and with the
       front-end's duty to present the new result in that cycle.
     - Every run drives a fresh random value on the Ipatov port in every
       cycle except the first beat's. ``underrun`` checks the capture when
       the first beat is an underrun.
   * - DR-12
     - With a noise-like CIR (mean noise power 1,000, M = 8.0, peak 5,000 at
       tap 40) the threshold is 8,000 and no tap lies above it. A backward
       search that starts at the peak returns tap 40, which may pass the
       index and amplitude checks although no path was found.
     - serious
     - Already settled in the specification: the segment word carries a found
       bit, the first-path field then holds the peak index, and a segment
       passes only when found is set.
     - ``limits`` runs the ``nopath`` case, in which the index and amplitude
       checks pass, found is clear and the segment and verdict fail.
   * - DR-13
     - The amplitude check compared the peak power I^2 + Q^2 with the Ipatov
       amplitude in a fixed linear ratio. At magnitude 1,000 on both
       correlators the values are 1,000,000 and 1,000, and at twice the level
       4,000,000 and 2,000, so no setting serves both levels. The index had no
       stated origin either.
     - serious
     - The amplitude is the Ipatov first-path magnitude. The check is
       ``Pmax >= (amplitude^2 x A) >> (8 + S)``, with the new ``AMP_SHIFT``
       register for S, formed exactly by a serial multiplier in the report
       unit in at most 105 cycles. The index counts chips, and ``WIN_START``
       gives the Ipatov index of STS tap 0.
     - ``level`` and ``doublelevel`` give the same checks at two signal
       levels where a linear rule would not. Model tests of the formula and
       of its level independence.
   * - DR-14
     - A start sent while a measurement waits for beats that never come: if
       the core acknowledged only accepted starts, the request and the lock
       would stay up and the abort could not be sent. A start accepted while
       a readback waits on ``readback_ready`` would let new flushes overwrite
       the banks in mid-stream.
     - serious
     - Already settled in the specification: the core answers every command at
       once and refuses a start while measuring or streaming. The rule that a
       refused start never holds up an abort is now stated.
     - ``busy``: a second start refused by a waiting core, then an abort that
       takes effect, then a clean measurement; a start refused during a
       stalled readback, whose words all come from one measurement.
   * - DR-15
     - The plan put the domain's reset into every clock gate's enable. A gated
       register without a reset then loads its input when reset opens the
       gate, so a ring reset 26 ns after a start request, before the core's
       copy at 28 ns, would overwrite the key and seed with the ring's data
       byte.
     - serious
     - Only gates in front of registers with a reset include the reset. The
       measurement registers' gates open on a register write alone, and the
       write is held low while ``rst_ring_n`` is low. The RTL already did
       this, and the plan's wording was corrected.
     - ``ring_reset_registers``: ring resets at several phases of a packet in
       flight, then every readable register read back and a measurement with
       the old key checked bit-exact. ``ring_reset`` covers starts in flight.
   * - DR-16
     - An underrun beat had no defined effect on the beat count and the
       polarity. Left out of the count, the last segment ends short and the
       core stays busy, which is what the design did. Counted without its
       polarity, every later pulse is late, and a path at tap 40 appears 24
       chips early.
     - serious
     - Every underrun beat counts as a beat and a pulse, adds nothing, and
       leaves a dead entry in the polarity history, so no tap adds through
       its pulse. The polarity generator reads its buffer at a pulse index
       that counts the underrun beats too, and the verdict fails.
     - ``underrun``: beats from the start on, the count read from the verdict
       word, and the report and CIR compared with the model's result for that
       count. Model tests of the dead pulses.
   * - DR-17
     - Each of the nine clock gates with new registers gets its own
       ``scan_en`` buffer, and all nine hang on the one new buffer beside the
       tree's root, a fanout of 9 against the limit of 8.
     - medium
     - The design repair after legalization works on every new net, the new
       trunk included, and splits it.
     - Sign-off's electrical check (fanout on every net, clocks and
       ``scan_en`` included) on the ECO layout.
   * - DR-18
     - The plan put the fill back before the incremental route and the
       post-route repair, so a hold or setup buffer of the repair found no
       free site next to the locked start cells.
     - medium
     - The fill stays out through every repair round. Only then does the start
       fill go back under its own names where no new cell stands, and the
       final stage fills the gaps.
     - The repair rounds and the fill count in the ECO's run record, and the
       frozen placement check.
   * - DR-19
     - The estimate did not add up from its own items: about 1,285 new cells
       give as many new nets, so about 1,845 nets are rerouted (not 1,800),
       and one fill cell for each new cell removes at least 1,285 cells (not
       1,200).
     - minor
     - Estimate recounted (1,300 cells removed, 1,850 nets rerouted). The
       bounds of 2,500 stand.
     - The goals of the ECO's sign-off configuration (commit c55a785).
   * - DR-20
     - The change request says that a core reset or a start clears every
       flag. The plan keeps a segment's flag through an abort, a core reset
       and a start, and clears it with the segment's first-window writes.
       No word can carry a stale flag, so nothing differs at the ports.
     - minor
     - No change of the design. The specification states the flag at the
       ports (only the current measurement counts), and the plan says in
       which cycle each flag is cleared and why no word comes earlier.
     - ``abort`` and ``core_reset``: an abort and a core reset eight beats
       before the end of a measurement in which every segment has clamped,
       then ``lateclip``, whose segments 0 to 2 must read clear. ``b2b``:
       ``clean`` right after ``phases``.
   * - DR-21
     - The ECO did not run the scan shift through the chains at their new
       lengths, and its repair loop timed the functional mode alone, while
       the new chain links are timed in the shift mode.
     - minor
     - ``make eco-signoff`` runs the scan shift, the reset check and the
       other own checks on the ECO's netlist, and each repair round times
       the functional and then the shift mode.
     - ``check-scan`` on the ECO netlist (nine chains at their new lengths),
       sign-off's slack check in both modes.
   * - DR-22
     - The plan gave the banks' hold at DIN and ADDR as up to 0.96 ns at the
       slow corner in one section and 1.15 ns in the budget.
     - minor
     - The text now gives the Liberty's 1.03 to 1.20 ns on DIN at the slow
       corner against the budget of 1.15 ns (DR-10).
     - Document only.
   * - DR-23
     - The slices' cones read the DOUT capture and window-sum registers, and
       21 of those start nets went over the fanout limit of 8 in the first
       run of the ECO stage, because the design repair held every start net.
     - medium
     - Start nets that gain new loads are released to the design repair,
       which buffers them. Every other start net and every start cell stays
       held.
     - Sign-off's electrical check on the ECO layout.
   * - DR-24
     - A bank clocked 0.6 ns ahead (the plan's first window) keeps 0.545 ns
       after OCV, so DIN hold at the slow corner (1.011 ns) misses by 0.21 ns
       once the delay cells are gone. The search also allowed a net below a
       clock gate, where a bank would miss the edges of idle cycles, and three
       of eight banks had found no net in the trial.
     - serious
     - Banks take only nets that reach the clock port through buffers, in a
       window 0.8 to 1.2 ns ahead of their capture registers, widened by 0.3
       ns and to 800 um for a bank that finds none. Hold repair pads what the
       advance leaves, and the plan no longer says the delay cells go.
     - The bank lines of the clock tree log and the hold report in
       ``runs/``, sign-off's hold at both corners, and the bench on the final
       netlist (gate simulation), which a bank on a gated clock fails.
   * - DR-25
     - The plan gave the report and readback outputs 2.16 ns, leaving out the
       0.21 ns of uncertainty. At 1.95 ns, release 1.1's ``report_data``
       path (2.13 ns) misses by 0.18 ns.
     - serious
     - The budget is 1.95 ns. The output registers stand under their pins
       and drive the pin buffers alone.
     - Sign-off's slack and port checks at 6.009 ns.
   * - DR-26
     - The slices' flush select (+0.601 ns at 7.011 ns) and the clip flag's
       clamp (+0.260 ns) would miss by 0.40 and 0.74 ns at 6.009 ns, and a
       clamp from the signs still waits on the carry of the top bit.
     - medium
     - The add and restart decisions of the taps are registered on entry,
       the flush tap also comes one-hot from a register, and the
       read-modify-write adds 12 bits before the write register, with the
       top bits, the clamp and the clip flags after it.
     - Path classes at placement in ``runs/``, sign-off's slack, the
       ``saturate``, ``rebound``, ``rail`` and ``phases`` cases.
   * - DR-27
     - With one period in the grade file, the 142.63 MHz sign-off and its
       views' SDC would be timed at 6.009 ns, or the layout built at 7.011 ns.
     - medium
     - The grade file holds both periods, each sign-off level names its
       grade, the views carry the SDC of each grade and mode, and the view
       check compares each with the block's own.
     - ``make check-views`` (every port's slack with the written SDC against
       the block's, each grade and mode), and both whole sign-offs.
   * - DR-28
     - The spares hold no flop, so a 2.x change that needs state cannot be
       made in metal, and a slice's share (about 9 MUX2) cannot take a 32-bit
       change of its saturated word.
     - medium
     - No change. The spares serve small fixes of gates, and the plan says
       so. A flop with a tied clock would stand as an unclocked register, and
       one on a live leaf would need scan, equivalence and the register
       comparison of sign-off to treat an extra register, which release 2.0
       does not show.
     - The plan's Spare cells section and the integration notes.
   * - DR-29
     - The new registers, copies and spares take the utilization past 54%,
       the top of the frozen 53% plus one, and the plan gave no figure.
     - medium
     - The slices lost a read stage (-184 flops) against the new stages of
       the detector, the STS generator, the report and the readback (6,684
       flops to 6,674). The floorplan utilization is 54.02% and the placed
       54.10% with the spares, 0.1 point over the freeze's band. The outline
       stays as frozen, and the floorplan check now holds the utilization
       between 52% and a ceiling of 55%.
     - ``make check-floorplan``.
   * - DR-30
     - The spares go in after the last global placement, so a CI run that
       stops at global placement would have none to count.
     - minor
     - CI's placement runs through detailed placement and repair, after the
       spares go in, and the floorplan check counts them there.
     - ``make ci`` (``check-floorplan`` on the placed DEF).
   * - DR-31
     - The plan said the reset and scan port budgets follow the period, and
       that shift keeps its 40 ns, and the reset budget changes with the
       grade without a word to the top.
     - minor
     - In the functional mode the reset and scan ports take half of the
       ``clk_core`` period of the grade, in the shift mode half of 40 ns. The
       integration notes give the reset budget of each grade.
     - Sign-off's sdc check at both grades, and the integration notes.
   * - DR-32
     - The kit's fast SRAM model is at -55 C against the cells' -40 C.
     - minor
     - The plan marks its fast-corner bank figures as estimates.
     - Document only.
   * - DR-33
     - The stage proves only that the five pass registers get the pass through
       one net. A copy ending elsewhere (a verdict bit or ``STATUS.pass`` formed
       from the three check registers, or a readable copy of the last segment
       word) would keep the 2.0 rule: bits 59:56 = 0111 and bit 54 = 0 for a
       clipped segment 3, but bit 55 = 1.
     - serious
     - The stage also walks forward from the three check registers to every
       register pin and port they reach (11), and stops if any other than the
       five pass registers reads all three checks. The final netlist is proved
       against the patched RTL.
     - ``make check-eco-edit`` (stops on a database whose ``stage_data[57]``
       takes not pass); ``make equivalence-final`` and sign-off's equiv and
       rtl checks on 2.1.
   * - DR-34
     - The clip flag's wire grows from 54 to 547 um on an x1 flop output
       (0.133 pF). Its other loads, the bit 53 logic and the scan input of
       ``check_segment[1]``, get the later edge, and no slack of 2.0 against
       2.1 is given.
     - minor
     - None needed: the plan gives the wire in both releases and the worst
       slack through each changed net in both, at both grades, modes and
       corners. The worst through the flag in 2.1 is +2.216 ns setup at 6.009
       ns and +0.359 ns hold.
     - ``make eco-paths`` (2.0 and 2.1); sign-off's slack and electrical
       checks on 2.1.
   * - DR-35
     - The timing table gives slow setup and fast hold in the functional mode
       only, and its clip-flag row looks early: by the Liberty tables the path
       through S should arrive later than the one through A0.
     - minor
     - ``make eco-paths`` now times setup and hold at both corners in both
       modes. The A0 path is the later one because ``check_found`` also drives
       0.124 pF and the nand3 adds 0.50 ns, as the path report shows.
     - ``make eco-paths``; sign-off's slack check in both modes.
   * - DR-36
     - The 547 um flag wire on Metal3 could break the antenna rule at the
       multiplexer's S gate, and no diode, repeater or higher metal may cure it.
     - minor
     - The stage checks the antenna rule on the five nets and stops on any
       violation; the router cures only with metal on Metal1 to Metal3.
     - ``flow/eco_metal_route.tcl`` (0 antenna violations); sign-off's antenna
       check on 2.1.
   * - DR-37
     - The polarity is right only if A1 is on a high tie and the flag and the
       checks are the true outputs. With A1 on a low tie every clipped
       segment would pass.
     - minor
     - The stage stops unless A1 is driven by a ``sg13g2_tiehi`` and A0 and S
       come off ties. The check registers' Q pins are found by query.
     - ``eco/clip_fail.tcl``; the patched testbench's clipped cases on the
       final netlist (sign-off's gatesim).
   * - DR-38
     - The abort and reset claims rest on ``check_clipped`` loading with the
       checks. A flag set on a clip and cleared only at a start would fail
       segment 0 of the next measurement after an abort. Reset values of the
       pass state and a read right after a core reset are not covered.
     - minor
     - The stage stops unless the clip and found registers hang on one clock
       net. The patch's cases abort and reset a measurement with a clipped
       segment and access the block in the first cycle after the reset.
     - ``eco/clip_fail.tcl``; the abort and reset cases of
       ``eco/clip_fail.patch``.
   * - DR-39
     - The claim that the old wires lay on Metal1 to Metal3 is not checked; a
       2.0 route of the flag on Via3 or Metal4 would change a mask said to
       stay.
     - minor
     - The stage stops if an old wire of a changed net lies above Metal3. The
       frozen layers of sign-off are Via3 to TopMetal2, and the XOR lists every
       layer.
     - Sign-off's frozen check; ``make check-base-layers``.
   * - DR-40
     - The block's DRC passing without fill suggests density is left to the
       chip. If so, the chip's fill over the block on Metal1 to Metal3 must be
       made again for 2.1, which nothing says.
     - minor
     - The plan and the integration notes say that the block's DRC does not
       check density and that the chip's fill over it is redone on Metal1 to
       Metal3.
     - Document only.
   * - DR-41
     - ``nets_rerouted`` = 5 holds only if the new net counts, both ties keep
       loads and the held nets come back exactly. Otherwise a correct change
       fails sign-off.
     - minor
     - The plan derives the count and the goal is at most 5.
     - Sign-off's frozen check (5 nets, 0 cells).
   * - DR-42
     - Scan claims rest on no run: capture is not simulated, A1 stuck at 1 is
       untestable, and the flag's shift path is longer.
     - minor
     - Chains are shifted on the 2.1 netlist and shift-mode slack is given.
       The missing capture patterns are listed as not checked.
     - ``make check-scan`` on 2.1; ``make eco-paths`` (shift mode).
   * - DR-43
     - Tools could treat cells named ``spare_*`` specially (black boxes,
       disabled arcs), and an unknown S with A0 at 0 gives an unknown output.
     - minor
     - No constraint or check names the spares. The equivalence proof covers
       the multiplexer, and the four-state reset check runs on 2.1.
     - ``make equivalence-final`` and ``make check-reset`` on 2.1.
   * - DR-44
     - The new wire couples to its neighbours, so the whole block's slack may
       move.
     - note
     - The whole-block slack of 2.1 is compared with 2.0's at both grades.
     - Sign-off of both grades on 2.1 (``runs/17_clip_rule_eco.rst``).
   * - DR-45
     - The wire total (739 against 741 um), the 2.0 length of the flag, the
       spares left in each group and the XOR's bad input are missing.
     - note
     - Totals and lengths corrected (740 um from the database), the spares
       left are listed in the integration notes, and the XOR check fails on a
       GDS with a poly shape added.
     - ``make check-base-layers``.
   * - DR-46
     - A branch gate enabled from a flop loaded a cycle ahead opens a cycle
       late: the first beat after a gap reaches the port register at edge 0,
       the flop sets at edge 1, which the shut branch blocks, and the beat
       is gone at edge 2. Stage valids, a one-cycle abort and the first
       reset edge are lost the same way, in every slice.
     - serious
     - The branch enable is the OR of the slice's 21 gate enables, which
       already hold the reset and the clear, and nothing registered. Its
       timing is planned against the worst lower enable (restart, +1.187 ns
       at 6.009 ns slow), with the branch gate no more than about 0.6 ns
       above the lower gates. The family branch gates are formed the same
       way.
     - Assertion in ``krx_tap_slice`` (no lower enable with the branch
       shut) in every run; ``abort`` (aborts in detection and while idle,
       then a measurement), ``core_reset`` (2-cycle resets right after a
       start, beats in the three cycles after release), every bit-exact case.
   * - DR-47
     - The 12 ungated flops of a slice (stage valids, clear, add decisions)
       have no enable, so under the branch a command or restart in an idle
       cycle would leave them at their old value and the next beat would add
       where 2.1 restarts.
     - serious
     - They stay on the ungated tree. Flops of the other units that get new
       gates take enables that hold whenever their D differs from their Q,
       checked by an assertion in each unit.
     - The assertions in every run; ``core_reset``, ``abort``, ``stalls``.
   * - DR-48
     - An upper-half enable that is not qualified by the tap's load adds the
       entry registers' last carry in idle cycles: a sum at 63 after a +1
       gains 64 in each idle cycle, 576 after 9 of 16.
     - serious
     - The upper enable is the lower enable AND (restart or clear, or a
       carry out of bit 5 that differs from the addend's sign, for I or Q).
     - Assertions in ``krx_tap_slice``: the upper enable implies the lower,
       and bits 6 to 11 stay when the upper gate is shut; every bit-exact
       case, ``rail`` and ``saturate`` with full-scale samples.
   * - DR-49
     - The plan gives no power at the sustained rate. The beat phase (7
       beats in 16 cycles) draws far more than the workload's average, and
       static IR drop is checked only at the average.
     - serious
     - Measured on 2.1: the beat phase draws 38.2 mW at 6.009 ns and 32.8
       mW at 7.011 ns as the tool counts (48.2 and 41.4 mW with the banks
       counted), against 21.05 and 18.83 mW over the run. Scaled from
       sign-off's drop, static IR would be about 0.10% (0.13% with the banks
       counted), inside 3%. The plan gives every item per phase.
     - ``make power-split`` with a window over the beat phase
       (``runs/20_power_split.rst``); a 3.0 IR run at the beat-phase power.
   * - DR-50
     - The branch gate's delay is 0.26 to 0.33 ns loaded, not 0.15 ns, and
       the plan claimed a bank-read gain that a balanced tree does not give;
       hold into the slices and port-register skew were not planned.
     - minor
     - The tree builder balances every sink; no gain is claimed, the bank
       taps are chosen after the tree, 15 to 25 ps more OCV is planned on
       paths between the slices and the other units, and hold buffers are
       counted at 3.0 global routing against the baseline.
     - 3.0 clock-tree latency report, sign-off's port-register bound, hold
       at both corners and modes, ``make grt-timing``.
   * - DR-51
     - If the bank read's +0.355 ns lacked OCV, 5% of the 5.3 ns access and
       the clocks (about 0.48 ns) would make it fail.
     - minor
     - The figure is with the SDC's 5% derates (``make grt-timing`` reads
       the sign-off SDC), and 2.1 signs off at +0.096 ns; no gain is
       claimed from the branch gates.
     - Sign-off setup with OCV at 6.009 ns.
   * - DR-52
     - Separate taps for ``A_CLK`` and ``B_CLK`` with no bound between them
       let a same-address read and write cross; the SRAM has no collision
       handling and no arc between its clocks.
     - minor
     - ``B_CLK`` 1.05 to 1.2 ns ahead, ``A_CLK`` 0.8 to 1.2 ns, never more
       than 0.4 ns apart; an assertion in ``krx_cir_bank`` that no address is
       written and read in the same or the next cycle, with the shortest
       distance reported.
     - The assertion in every run; each bank's clock latencies in the 3.0
       tree report.
   * - DR-53
     - ``sg13g2_dlygate4sd1_1`` is only 0.11 to 0.14 ns slower than
       ``sg13g2_buf_1`` at slow, so it cannot replace a buffer and a hold
       cell, and the 0.4 ns setup cost fits ``sd3``.
     - minor
     - The delay cell is chosen pin by pin from the hold report (most will
       need ``sd3``, up to 0.6 ns of setup), ``beat_valid`` keeps its
       buffer, and the Ipatov inputs' slack is given.
     - Sign-off hold at slow and fast; the 3.0 cell count.
   * - DR-54
     - With a 0 ns minimum output delay the 45 buffers between the report
       unit and its outputs cannot be output hold buffers.
     - minor
     - The outputs' hold counts from the mean clock arrival;
       ``report_data[7]`` meets it by 0.183 ns at fast with no hold cell on
       2.1. The 45 come from placement estimates and are named at 3.0 global
       routing; nothing is planned for them.
     - ``flow/hold_report.tcl`` on the 3.0 global routing.
   * - DR-55
     - Scan through gated branches: the new gates' test pins, hops between
       branches in shift, and the property in test mode.
     - minor
     - Branch gates are ``krx_clock_gate`` with ``scan_en`` as test enable,
       they add no flop, the chains are unchanged, and the property is
       checked with ``scan_en`` low.
     - ``make check-scan`` through every chain; sign-off hold in shift mode.
   * - DR-56
     - Savings rest on the activity source and on unsupported factors: the
       branch gates save only between measurements, the upper halves depend
       on sample size, the share of the root tree below a branch was assumed
       70%, the gates' pins differ between the tool and the kit's tables,
       the new gates' tree was left out, and one duty was not cited.
     - minor
     - Every saving is a range per phase: the root share 44 to 70%, the
       gates' pins by both figures, upper loads from 22.7% (workload) to
       about 44% (full scale), the new tree up to 0.26 mW, the ungated
       registers 0.1 to 0.4 mW until measured.
     - ``make power-split`` over both phases on 3.0;
       ``scripts/plan_activity.py`` for the upper gates' duty.
   * - DR-57
     - The split implies 0.036 pJ a cycle at a sum flop's clock pin, where
       the kit's table gives about 0.021 pJ, so the savings on flop clock
       pins may be about 40% lower.
     - minor
     - Worked by hand on one sum flop: the tool adds the unconditioned
       clock-pin table at full weight to the conditioned ones (0.0361 pJ a
       cycle, exactly its figure), where the states of the cell give 0.0216
       pJ. The plan keeps the tool's figures, as sign-off counts, and gives
       the physical ones beside them (register clock pins about 3.04 rather
       than 5.12 mW over the run).
     - ``runs/20_power_split.rst`` (one flop by hand).
   * - DR-58
     - The testbench locks now, and the cases for DR-46 to DR-48 and DR-52
       were not named: an abort with the slices idle, a shortest reset then
       beats, a command in an idle cycle, the shortest write-to-read
       distance.
     - minor
     - Named from the locked testbench: ``abort`` aborts in mid-segment,
       in detection with the slices idle, with the verdict offered and
       while idle, each followed by a measurement or a readback;
       ``core_reset`` sweeps 2- to 8-cycle resets after a start, with beats
       in the three cycles after each release; every command reaches the
       core from the ring in a cycle of its own; the write-to-read distance
       is fixed by the design and the assertion of DR-52 reports it. No case
       is added.
     - ``abort`` and ``core_reset`` at both grades.
   * - DR-59
     - The upper accumulator gates' enables became the block's nearest setup
       ends at 6.009 ns: 4.5 ns of logic from the entry registers through the
       pick and the 6-bit add, and the gate clocked 0.7 ns before its launch
       registers. A trial layout signed off at +0.007 ns, so a clean rebuild
       could fail.
     - serious
     - Setup is repaired to 0.25 ns at the tree stage and after global
       routing (a trial at 0.1 ns: +0.007 ns and 19.38 mW at sign-off; at
       0.25 ns: +0.078 ns and 19.09 mW). A carry from the stored sum would
       shorten the path without a change of logic and was not made, since the
       RTL had passed bench, coverage and mutants.
     - Sign-off setup at 6.009 ns on the 3.0 layout
       (``runs/26_release_3_0.rst``).
   * - DR-60
     - The bank clock trim could not shorten a chain shared by both pins, and
       ``A_CLK``'s load on ``B_CLK``'s buffer was not timed back on ``B_CLK``:
       a trial left slice 0's ``B_CLK`` 0.007 ns short of its window.
     - minor
     - ``A_CLK`` shares the buffer only when both pins then land in their
       windows, and the trim shortens a shared chain for both.
     - The tree stage's report (every pin in its window on the 3.0 layout).
   * - DR-61
     - The windows and the 0.4 ns bound between a bank's pins are reported
       only on placement estimates, and the SRAM has no arc between its
       clocks, so sign-off cannot see the bound on the released layout.
     - minor
     - ``make check-bank-clocks`` (in ``make signoff``) times both pins
       against their registers on the extracted final layout at both
       corners, lists each lead and fails above 0.4 ns, with a bad input.
     - ``make check-bank-clocks`` on the 3.0 layout.
   * - DR-62
     - The beat and Ipatov pin cells were chosen for 0.3 ns of hold, but
       global routing took up to 0.26 ns more than allowed and
       ``beat_data[1]`` ends at +0.042 ns at fast, under the flow's 0.1 ns
       margin, with nothing after global routing to restore it.
     - minor
     - No change: sign-off's hold at both corners and modes is the bound,
       and the pins keep over 1 ns of setup if a slower cell is needed.
     - Sign-off hold on the 3.0 layout.
   * - DR-63
     - A hold cell may take its end's setup down to 0 while setup is
       repaired to a margin, and the three repair rounds can stack three
       cells on one end, which the section did not say.
     - minor
     - The section states the three rounds. Setup is repaired after the
       hold cells at the post-route stage, in both modes.
     - Sign-off setup and hold on the 3.0 layout.
   * - DR-64
     - The 2.x utilization count is no longer produced, and with the slice
       gates it would be about 54.2%, outside 53 +- 1%.
     - minor
     - Measured once on the final RTL with the old setting: 54.18%, outside
       the band. The band holds on what placement starts from (53.41%), as
       the plan says, and both are given in the section and the README.
     - ``scripts/check_floorplan.py`` in ``make ci`` and ``make signoff``.
   * - DR-65
     - The clock tree grew from 1,443 to 1,639 buffers and 284 to 396 gates,
       against the plan's claim that fewer sinks shrink it, so the slice
       branch and upper-half items may fall short of their ranges.
     - minor
     - The power split measures each item against its range.
     - ``make power-compare`` (``runs/26_release_3_0.rst``).
   * - DR-66
     - Several departures have no run record, and the run table lacks the
       rows of runs 22 and 23.
     - minor
     - ``runs/26_release_3_0.rst`` records the gates of the other units, the
       shared bank clocks and the setup margin; the rows are added.
     - ``runs/README.rst``.
   * - DR-67
     - The section's ungated flops leave out the STS generator's eight
       control flops and the reset register.
     - note
     - Named in the section.
     - ``plan.rst``.
   * - DR-68
     - The bank check's claim that it runs in shift is never exercised: the
       testbench holds ``scan_en`` low and the shift simulation runs on the
       netlist.
     - note
     - Reworded.
     - ``plan.rst``.
   * - DR-69
     - The bank ties sit in the capture strip's top row, beside the DOUT
       capture registers of the block's worst path in run 22.
     - note
     - Watched: the bank read's slack is in the sign-off report.
     - Sign-off setup at 6.009 ns.
   * - DR-70
     - The integration notes still give the 2.x bank clock leads, and the
       pin delay cells change the abstract's input arcs and capacitance.
     - note
     - ``integration.rst`` updated for 3.0.
     - ``make check-views`` on the 3.0 views.
   * - DR-71
     - The new gates are shown to hold only on the states the testbench
       reaches; no proof covers every state.
     - note
     - Not done: a register-matched equivalence of the 2.1 and 3.0 RTL
       would need the tool to model the gates' hold. The final netlist is
       proved equal to the 3.0 RTL.
     - ``make equivalence-final``; open.
   * - DR-72
     - Only each resized tree buffer's own output is held to 20 ps, so the
       sinks below move further: one buffer from size 8 to 2 moved its own
       output 18 ps and its 24 flops 65 ps; 123 registers moved over 40 ps
       at slow, and the fast corner was not judged.
     - minor
     - The plan's claim that the shifts do not add up is withdrawn. Nothing
       fails on the trial (skew 0.278 to 0.289 ns, setup +0.247 ns, hold
       +0.097 ns, hold repaired after the pass). Judging every clock pin below
       a buffer at both corners is left for the next change of the stage.
     - Sign-off clocks, slack and hold on the 3.0 layout.
   * - DR-73
     - The sized trial was signed off for power and slack only; its bank
       clock check and views were copies of the earlier build's, and five
       bank pins end past their windows on the early side on extraction.
     - minor
     - The whole sign-off, ``make check-bank-clocks`` and ``make
       check-views`` run on the clean build of the sized flow.
     - The recorded runs of ``runs/26_release_3_0.rst``.
   * - DR-74
     - The report valid registers' buffer has no late bound and is set on
       estimates: on the trial they became the port's latest capture clock,
       and moving them bought only 4 ps of the model's 38 ps.
     - minor
     - The plan states both. The remaining difference was then traced to
       the model session, whose timer read the two ``report_ready`` inputs
       of each data bit's output multiplexer as switching together; the
       sessions now time each input on its own.
     - ``make check-views`` on the 3.0 layout: within 3.2 ps at slow and
       2.6 ps at fast.
   * - DR-75
     - Both pins of a bank can sit inside their windows and still lie 0.45 ns
       apart when its capture mean trails its write mean (0.05 ns on slice
       7), and the tree stage only flags it.
     - minor
     - ``make check-bank-clocks`` fails above 0.4 ns on the extracted layout;
       fitting ``A_CLK`` inside ``B_CLK`` +- 0.4 ns at the tree stage is left
       for the next change of the stage.
     - ``make check-bank-clocks``.
   * - DR-76
     - The compact derivative's bank pins land on the edges of their windows
       at the tree stage (``B_CLK`` 1.05 ns ahead on one bank, ``A_CLK``
       1.19 ns on another), and an 880 um tap net can move a pin by about
       0.1 ns once extracted. At a 1.05 ns lead and 0.3 ns of clock slew
       the write port's hold at slow would miss by 0.03 to 0.08 ns on a
       register 0.145 ns below the mean, about 40 hold cells a bank.
     - serious
     - Not changed in the first pass: the windows and the chain fit stay as
       in 3.0, and the first pass measures how far the pins move. Aiming the
       chains at the middle of each window is left to the closing pass.
     - ``make check-bank-clocks`` on the extracted layout: ``B_CLK`` 1.10 to
       1.23 ns ahead, ``A_CLK`` 1.14 to 1.25 ns, pins of a bank together, so
       the pins moved earlier and none below its window; nine pins lie up to
       0.05 ns past an upper end. Sign-off hold at both corners and both
       grades and ``make hold-report`` (no hold cell on a bank pin).
   * - DR-77
     - The derivative's SRAM hold figures were read at clock slews near
       zero, the falling ``A_DOUT`` edge and the fast corner were not given.
     - minor
     - The plan's table gives the figures at the tree's 0.1 to 0.2 ns slews
       at slow and fast.
     - Sign-off slack and hold on the bank pins at both corners.
   * - DR-78
     - ``A_ADDR`` has the hold table of ``B_ADDR`` but a window that starts
       0.25 ns lower, so at a 0.8 ns lead its hold could be about zero.
     - minor
     - None: the read address and enables come from the slice's entry and
       flush registers, and the pins landed 1.14 to 1.25 ns ahead.
     - Sign-off hold on the ``A_*`` pins at both corners.
   * - DR-79
     - The wrapper refuses ``NUM_TAPS / 8 > 16``, so 129 to 135 taps pass,
       and q = 16 aliases onto tap j's word of the same segment, not another
       segment's as the plan said.
     - minor
     - The top refuses a ``NUM_TAPS`` that is not a multiple of eight at
       elaboration, and the plan's sentence is corrected.
     - ``make check-taps``: 100 and 132 refused with the top's message, 136
       and 160 with the wrapper's, 96 and 128 accepted, in synthesis, the
       simulator and Verilator, and both refusals removed on copies.
   * - DR-80
     - The slice passes its tap count to the wrapper, so the RTL differs in
       front of the wrapper, and the plan did not show that 3.0 still
       rebuilds.
     - minor
     - The change request allows a parameter; 3.0's synthesized netlist is unchanged
       and a build of 3.0 from an empty build folder gave the release's
       final DEF.
     - SHA-256 a664024ad3bdce3f... of the final DEF at commit 1857f22.
   * - DR-81
     - The margins are 10.08 and 11.34 um, not 10, the die is 1.976:1 and
       the rounding rule was not stated.
     - minor
     - The plan states the rounding (nearest four rows), the margins, that
       the core is the 2:1 rectangle as in 3.0, and the die area.
     - Sign-off goals on the die's width, height and area; ``make
       check-floorplan``.
   * - DR-82
     - The outline is derived at 96 taps, while the plan said the block holds
       96 to 128 taps.
     - minor
     - The plan states that the hardened build is at 96 taps, as 3.0's is,
       and 128 taps is elaborated and simulated only.
     - ``make verdict`` at 128 taps; ``make check-taps``.
   * - DR-83
     - The plan gave the middle column's width but not the demand of the
       vertical routes, and the reach splits the column into eight pieces.
     - minor
     - The plan gives the capacity against the nets that cross a bank row
       and where the units went.
     - Global routing: 0 overflow edges after its extra iterations; the
       layout picture.
   * - DR-84
     - The beat phase's IR drop was asserted, not estimated, with bands 1.2
       times as dense as 3.0's.
     - minor
     - Measured.
     - ``make power-ir`` on the first pass at 6.009 ns: VDD 0.068%, VSS
       0.078% with the banks counted.
   * - DR-85
     - The 64-word model uses another behavioural core, and the views'
       folder was not named.
     - minor
     - The plan names the core file, the integration notes the folder.
     - Sign-off bench, equivalence and LVS at both levels.
   * - DR-86
     - The buffer tree is about 0.6 ns deeper than the inverter tree, which
       could take from the output budgets and add clock power.
     - note
     - None: the budgets count from the registers' mean clock arrival.
     - Sign-off port timing at both grades; clock network power in ``make
       power-phases``.
   * - DR-87
     - The broadcast's far end is about 2,090 um from the ingress, not the
       1,607 um to the band's middle.
     - note
     - The plan gives the far end.
     - Sign-off setup at 6.009 ns.
   * - DR-88
     - Row 3's bank seemed to have 4.51 um below it, under the 4 um halo on
       both sides.
     - note
     - None: 4.51 um is more than the halo, and every bank keeps at least
       4.5 um to the nearest row.
     - ``make check-floorplan``: no row or cell inside a bank's keep-out.
   * - DR-89
     - Straps laid on a core grid would shift by 14.36 um a tile row and could
       miss the ``VDD!`` and ``VDDARRAY!`` pins.
     - note
     - None: the bank grid is laid relative to each bank.
     - The final DEF: ``VSS`` at 5, 25, 45, 65 um and ``VDD`` at 15, 35, 55
       um above every bank's edge; sign-off grid and LVS.
   * - DR-90
     - Chains stitched by location can step across a bank through the middle
       column.
     - note
     - None.
     - Shift-mode timing in sign-off; ``make check-scan``.
   * - DR-91
     - The comparison of floorplans gave no figures for the alternative and
       nothing of the clock tree or global routing.
     - note
     - The plan gives the alternative's broadcast and read lengths.
     - The first pass's global routing and tree report.

Release 3.0 against DR-46 to DR-58
----------------------------------

Each finding of the 3.0 plan's review, with the 3.0 check that covers it and
its result on the released 3.0 layout (``runs/27_release_3_0_signoff.rst``),
the first 3.0 layout (``runs/26_release_3_0.rst``) or main's RTL (runs 22 to
25).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - 3.0 check
     - Result
   * - DR-46
     - Assertions in ``krx_tap_slice`` that the branch enable equals the OR
       of the 21 gate enables, both ways, in every testbench run;
       ``assert_slice_branch_shut`` and ``assert_slice_branch_open`` in
       ``make check-assertions``; ``abort`` and ``core_reset`` at both grades.
     - No assertion fires in the 12 runs at either grade; both patches fail
       their assertion; sign-off bench 16 of 16 at both grades.
   * - DR-47
     - The slice's 12 flops stay on ``clk`` (RTL); the other units' six gates
       each have a hold and a bound assertion with a fault patch.
     - 22 of 22 patches fail their assertion; bench 16 of 16.
   * - DR-48
     - Assertions that the upper enable implies the lower, that bits 6 to 11
       stay with the upper gate shut, and that it opens only on a restart or
       a change of those bits, with a patch each.
     - No assertion fires in any run; the patches fail them; bench bit-exact.
   * - DR-49
     - ``make power-phases`` and ``make power-ir`` on the 3.0 layout.
     - Beat phase 36.04 mW (6.009 ns) and 30.94 mW (7.011 ns) as the tool
       counts on the released layout; IR at most 0.089% (VDD, 6.009 ns).
   * - DR-50
     - The tree report's branch leads; sign-off clocks, slack and hold.
     - Leads 0.59 to 0.67 ns (slices) at slow; sign-off clocks passed and
       hold +0.097 ns at both grades on the released layout.
   * - DR-51
     - Sign-off setup with the SDC's 5% OCV at 6.009 ns.
     - +0.247 ns on the released layout (+1.068 ns at 7.011 ns).
   * - DR-52
     - The same-address assertion in ``krx_cir_bank``; ``make
       bank-distance``; the tree report and ``make check-bank-clocks``.
     - Shortest distances 18 cycles write to read and 3 read to write; the
       fault patch collides; pins within 0.17 ns at both corners.
   * - DR-53
     - Sign-off hold; the pin cells and hold buffers by cause.
     - Eight hold buffers on the beat and Ipatov inputs on the released
       layout (132 in the baseline); hold met.
   * - DR-54
     - ``flow/hold_report.tcl`` on the 3.0 global routes.
     - No buffer between the report unit and its outputs.
   * - DR-55
     - ``make check-scan`` on the final netlist; sign-off hold in shift.
     - Every chain shifts; sign-off slack passed in both modes.
   * - DR-56
     - ``make power-compare`` by plan item and phase.
     - Every item inside or above its range; the items overlap, see the run
       record.
   * - DR-57
     - The flops' clock pins by the kit's tables in every split.
     - Released layout: 17.59 mW against the tool's 19.14 mW at 6.009 ns.
   * - DR-58
     - ``abort`` and ``core_reset`` at both grades.
     - Pass at both grades.

The review of release 1.1 also named risks without a failing case. A chain may be joined
where it leaves a clock gate's group, and a new leaf buffer hung from a
higher net of a gate's tree is clocked earlier than its neighbours: both are
timed in the repair rounds and by sign-off in both modes. The copied cones
read no port, so no load sits ahead of a port buffer. A register that the
patched netlist reads and the 1.0 netlist lacks stops the ECO stage, and the
equivalence of the final netlist with the patched RTL catches any register
whose function changed unnoticed. The repair loop stops after three rounds.
The incremental route of the ECO ended with no violation in the channels.

The review of release 2.0 also named risks without a failing case. A verdict
taken one cycle later by the core control meets an abort in a new order, and
a longer readback path needs one more entry of credit. The ``abort`` run
aborts at several points of a measurement and the ``stalls`` run stalls both
ports at random on the new RTL, but neither aims at those exact cycles. Register copies could be merged by
synthesis, which keeps every register by name. Current rises with the clock,
so static IR drop is checked again by sign-off at the 166.4 MHz activity. The
fast corner's extraction is the nominal one scaled, as sign-off's own.
