Release 2.1 sources: a clipped segment fails
============================================

Up to release 2.0 a segment passes when found, the index check and the
amplitude check are set, whether or not its CIR was clamped at a rail. From
release 2.1 the clipped bit must be clear as well (``doc/interface.rst``,
Report port). The change is one term of the report unit's pass::

   assign passed = check_found && check_index_ok && check_amplitude_ok && !check_clipped;

Bit 54 of the segment word, the verdict's bits 59:56 and 55 and
``STATUS.pass`` all come from ``passed``, so nothing else in the RTL changes.
Release 2.1 is a metal-only change of the 2.0 layout, so main keeps the 2.0
sources and the 2.1 sources are ``eco/clip_fail.patch``. ``make eco-sources``
applies it to a copy in ``build/korcula_rrx_eco/src``. The patch changes
``krx_report.sv``, the model's ``passed``, the model's tests, the case
generator, the cases and the testbench with their notes. ``design.json`` and
``designs/korcula_rrx_166.json`` are unchanged, because the list already
holds the twelve runs that sign-off allows.

Cases
-----

The generator writes four new cases of 17 units of 64 beats a segment, the
least length in which a tap can clamp, with their paths steered on tap 30 or
45 and the Ipatov index one tap behind the path. Of the existing cases only
``saturate`` changes, in its report file: its segment passes both checks at
their boundaries and now fails on the clipped bit. The other files come out
byte for byte as before, ``overflow`` included, whose clipped segment already
failed on found. From the generator, segment words and then the verdict::

   saturate      1280 beats  13a0001a80000000 200003ff00010000
   clipfail      1088 beats  13a01e1e768097c1 200003780000dc50
   clipcheck     2176 beats  12a01e1e7fff0001 17202d2d3fff04ca 201002e70000ddb3
   clipmix       4352 beats  13c01e1e3a352e54 17a01e1e40001ae9 1bc01e1e117b82dd 1fc01e1e3a3f3e99 2d3001170000549f
   railpass      1088 beats  13c01e1e7fff0001 218000500000e4f8

==============  ==============================================================
Case            What it shows
==============  ==============================================================
``clipfail``    a clipped segment whose checks all hold fails, and so does the
                measurement
``clipcheck``   clipped segments that also fail the index check (segment 0)
                or the amplitude check (segment 1)
``clipmix``     one clipped segment among four, all passing their checks:
                pass bits ``1101``, measurement failed
``railpass``    tap 30 lands exactly on -32,768 in I and +32,767 in Q without
                a clamp, so the segment is not clipped and passes
==============  ==============================================================

The whole set is now 911,077 bytes, against the limit of 1,000,000 in the
model's tests. The model's tests gained a clipped segment that passes its
checks on real samples, a clipped segment with each check set or clear, and
a verdict with one clipped segment among four. With the patch applied,
``make eco-model-test`` passes 107 tests.

Testbench
---------

Every compared report now also goes through the pass rule: bit 54 of each
segment word against bits 57:53, and the verdict's bits 59:55 against the
segment words. In the rule's cases bits 57:53 and 59:55 are also compared
with fixed values (``tb/README.rst``, Field checks), so these checks do not
rest on the model's words alone. The cases run as follows:

* limits: ``clipfail`` and ``clipcheck``;
* b2b: ``railpass`` started right behind the verdict of ``clipmix``;
* abort: abort with the clipped word of ``clipmix`` segment 1 offered and the
  detector still at work, then ``railpass``;
* core_reset (both seeds): a core reset in the same place, with a readback
  command whose data byte is sampled in the first core cycle out of reset,
  refused at the ring, then ``railpass``;
* registers: a core reset with the only word of ``clipfail`` offered, with a
  write to ``READBACK_SEG`` in the first core cycle out of reset, accepted and
  read back, then ``clipfail`` again.

The bench picks the release of the reset from the ring clock's phase and
checks both the edge at which the data byte was sampled and the predicted
core edge 1. In the sign-off runs the byte landed 4.1 to 4.7 ns after core
edge 1 at 7.011 ns and 2.9 to 3.4 ns after it at 6.009 ns, for example::

   access after a core reset: command 04, 3.431 ns after core edge 1: header 6b
   access after a core reset: write of 02 to 27, 2.910 ns after core edge 1: header 4b

The runs got longer in simulated time. At 7.011 ns core_reset ends at
427.0 us (363.8 us before), limits at 422.0 us (366.7 us), abort at 289.0 us
(212.4 us), registers at 172.6 us (142.9 us) and b2b at 145.2 us (90.8 us),
against the watchdog's 500 us. At 6.009 ns the longest is limits at 389.4 us.

Results at both grades
----------------------

``make eco-model-test ECO_PATCH=eco/clip_fail.patch
ECO_CONFIG=signoff/korcula_rrx_eco.toml`` laid the patched copy and passed.
The two sign-off runs of ``make eco-bench`` were then started by hand with
``-j 4`` and folders of their own::

   signoff run signoff/korcula_rrx_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/clippatch_bench
   signoff run signoff/korcula_rrx_166_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/clippatch_bench_166

Both end in SIGNOFF PARTIAL with the five checks passed. Before is the 2.0
sources with the threshold overflow case (``15_threshold_case.rst``).

=========================  ================  ================  ================  ================
Figure                     7.011 ns, 2.0     7.011 ns, 2.1     6.009 ns, 2.0     6.009 ns, 2.1
=========================  ================  ================  ================  ================
Bench runs                 12 pass           12 pass           12 pass           12 pass
Lines                      1,135 of 1,136    1,135 of 1,136    1,135 of 1,136    1,135 of 1,136
Branches                   616 of 619        616 of 619        616 of 619        616 of 619
Mutants, all               30 of 30          30 of 30          30 of 30          30 of 30
Mutants, control           20 of 20          20 of 20          20 of 20          20 of 20
Beat rate                  62.42 MHz         62.42 MHz         72.83 MHz         72.83 MHz
Verdict latency            343 cycles        343 cycles        343 cycles        343 cycles
Simulation, twelve runs    11.06 s           12.49 s           12.96 s           11.83 s
=========================  ================  ================  ================  ================

The simulation times come from a shared machine and differ by more than the
added work between runs. The twelve runs also pass in the simulator of
``make sim`` at both periods, in a copy of the tree with the patch applied.

Mutants and the fault
---------------------

Sign-off draws its mutants from each expression's own text, and the change
leaves every other expression as it was, so it drew the same 30 and 20
mutants as for release 2.0 at both grades, with the same one set aside. None
of them lies on the pass. Four lie in the report unit's file, on the
multiplier's gate, the underrun count, the product's phase and the staging
word's valid, and one lies on the OR of the slices' clip flags in
``korcula_rrx.sv``.

Both ECO configurations therefore carry a ``[[fault]]``:
``tests/faults/clip_term_removed.patch`` removes ``&& !check_clipped`` from
the patched copy, which is release 2.0's pass, and the bench must fail::

   signoff run signoff/korcula_rrx_eco.toml -j 4 --only faults --out build/signoff/clippatch_faults
   PASS  faults       1 of 1 items passed, 268 s
   signoff run signoff/korcula_rrx_166_eco.toml -j 4 --only faults --out build/signoff/clippatch_faults_166
   PASS  faults       1 of 1 items passed, 272 s

With the fault, 10 of 16 bench items pass at each grade. The b2b, abort,
limits, registers and both core_reset runs fail, the first at::

   fail run/test=b2b,cases=: ... case clipmix: report word 1 is 17e01e1e40001ae9, expected 17a01e1e40001ae9

On the 2.0 RTL
--------------

The patched testbench and cases were run on main's ``rtl/`` in a scratch
copy of the tree, whose sources are those of commit f548b9f::

   git archive HEAD | tar -x -C build/clippatch/scratch20
   cd build/clippatch/scratch20 && patch -p1 < eco/clip_fail.patch
   git archive HEAD rtl | tar -x -C build/clippatch/scratch20     (from the project root, main's rtl/ back)
   make sim TEST=limits CORE_GRADE=142                              (and the other eleven runs)

Six runs end with a non-zero exit, the same six as with the fault, and the
workload, both stalls, both ring_reset and the underrun runs pass. The first
lines of limits, b2b and registers, and the one error of abort and of each
core_reset run::

   ERROR: tb/korcula_rrx_tb.sv:655: case saturate: report word 0 is 13e0001a80000000, expected 13a0001a80000000
   ERROR: tb/korcula_rrx_tb.sv:655: case saturate: report word 1 is 218003ff00010000, expected 200003ff00010000
   ERROR: tb/korcula_rrx_tb.sv:673: case saturate: segment word 13e0001a80000000 breaks the pass rule
   ERROR: tb/korcula_rrx_tb.sv:719: case saturate: segment 0 bits 57:53 are 11111, expected 11101
   ERROR: tb/korcula_rrx_tb.sv:726: case saturate: verdict bits 59:55 are 00011, expected 00000
   ERROR: tb/korcula_rrx_tb.sv:747: STATUS 10000110 after the verdict, expected 10000010
   ERROR: tb/korcula_rrx_tb.sv:655: case clipmix: report word 4 is 2fb001170000549f, expected 2d3001170000549f
   ERROR: tb/korcula_rrx_tb.sv:726: case clipmix: verdict bits 59:55 are 11111, expected 11010
   ERROR: tb/korcula_rrx_tb.sv:1092: clipfail: clipped word of segment 0 not offered (valid 1, 13e01e1e768097c1)
   ERROR: tb/korcula_rrx_tb.sv:1092: clipmix: clipped word of segment 1 not offered (valid 1, 17e01e1e40001ae9)

The limits run gives twelve errors, six for ``saturate`` and six for
``clipfail``. ``STATUS.pass`` is set where the 2.1 rule clears it.

Not run
-------

Gate-level simulation of the patched copy (sign-off's gatesim) and its whole
sign-off were not run, nor the layout of the change. The faults check ran
only on its own with ``--only faults``. ``make eco-bench`` was not run as a
target, since its two sign-off commands take neither ``-j`` nor another
folder; the commands above are its own with those two options. The runs on
the 2.0 RTL were made at 7.011 ns only.
