Threshold overflow case
=======================

The detector forms the first path threshold as the larger of the peak term,
(peak x PEAK_FRAC) >> 8, and the noise term, (noise floor x NOISE_MULT) >> 4.
The noise term can reach 36 bits, so the detector keeps the low word of the
threshold and a flag for the bits above it (``threshold_over``). With the
flag set, no peak term can raise the threshold and no tap lies above it, so
the search ends with found clear (``krx_detector.sv``, line 441).

The hole
--------

No case of release 2.0 forms a threshold of 2^32 or more. The largest one in
the set is 0x5a7eb3a1, in ``phases``. The coverage runs of release 2.0 listed
the flag's arm of ``threshold_mask`` as the only branch of the detector
reached by no run besides the state machine's default::

   rtl/krx_detector.sv:441  krx_detector  cond_then  assign threshold_mask = threshold_over ? 3'b001 : 3'b111;

The report's own overflow bit (bit 32 of ``amplitude_threshold``, which fails
the amplitude check) is not part of the hole. ``lateclip``, ``phases2``,
``rail`` and ``rebound`` have amplitude thresholds above 2^32, and in
``phases2`` every peak power lies above the low word of that threshold, so a
report unit that ignored the bit would pass the amplitude check there.

The case
--------

``overflow`` (``tests/cases/README.rst``) is one segment of 17 units of 64
beats, with ``NOISE_TAPS`` at 0, so that the noise floor is taps 0 to 7. Every
beat drives all eight phases at full scale in line with the polarity, so
those taps clamp: taps 0 to 6 on the positive rail and tap 7 on the negative
one, which makes it the peak at 2^31. With ``NOISE_MULT`` of 0x21 the noise
term is 4,428,948,482. Its low word, 133,981,186, and the peak term at
``PEAK_FRAC`` 0x40, 2^29, both lie below tap 0, so a detector that compared
only the low word, or let the peak term replace it, would report tap 0 as
found. The generator checks all of this. The Ipatov values agree with the
peak, so the segment fails on found alone::

   overflow      1088 beats  11a0070780000000 200000aa0002d413

The case runs in the limits run after ``nopath``, with its report words and
CIR compared exactly and the found, index, amplitude and clipped bits
asserted on their own. It also runs alone as ``make sim TEST=overflow``. Sign-off allows twelve
bench runs and the list in ``design.json`` already has twelve, so the case
did not get a run of its own and both design descriptions are unchanged. It
adds about 20 us to the limits run, which now ends at 366.7 us at 7.011 ns
(346.3 us before), against the watchdog's 500 us.

With the branch removed
-----------------------

In a copy of the RTL under ``build/tbhole/scratch``, line 441 was changed to
``assign threshold_mask = 3'b111;`` and the case was run on the copy in the
simulator. The bench's four errors, after which the run exits non-zero::

   make sim TEST=overflow CORE_GRADE=142 DESIGN_ROOT=build/tbhole/scratch/
   case overflow: report word 0 is 12a0000780000000, expected 11a0070780000000
   overflow: segment word 12a0000780000000 has found set
   overflow: segment word 12a0000780000000 fails the index or amplitude check
   overflow: first path 0, expected the peak index 7

The copy finds tap 0 and fails the index check. The limits run fails in the
same way on the copy, and so do both at 6.009 ns. The release's testbench,
run on the copy at 7.011 ns, passes all twelve of its runs, which is the
hole. On the real RTL the case passes at both periods::

   make sim TEST=overflow CORE_GRADE=142
   test overflow finished at 22.1 us after 0 background STATUS reads
   BENCH PASS

Sign-off
--------

Bench, mutants and coverage ran at each grade with ``--only
lock,design,bench,mutants,coverage -j 4`` (``build/signoff/tbhole_142`` and
``tbhole_166``). Both end in SIGNOFF PARTIAL with the five checks passed.
Before is the whole sign-off of release 2.0 at the same grade
(``13_grade_closure.rst``), on the same RTL.

=========================  ================  ================  ================  ================
Figure                     7.011 ns before   7.011 ns after    6.009 ns before   6.009 ns after
=========================  ================  ================  ================  ================
Bench runs                 12 pass           12 pass           12 pass           12 pass
Lines                      1,135 of 1,136    1,135 of 1,136    1,135 of 1,136    1,135 of 1,136
Branches                   615 of 619        616 of 619        615 of 619        616 of 619
                           (99.35%)          (99.52%)          (99.35%)          (99.52%)
Mutants, all               30 of 30          30 of 30          30 of 30          30 of 30
Mutants, control           20 of 20          20 of 20          20 of 20          20 of 20
Beat rate                  62.42 MHz         62.42 MHz         72.83 MHz         72.83 MHz
Verdict latency            343 cycles        343 cycles        343 cycles        343 cycles
Simulation, twelve runs    8.97 s            11.06 s           9.51 s            12.96 s
=========================  ================  ================  ================  ================

The RTL is unchanged, so sign-off drew the same 30 and 20 mutants as before,
with the same one set aside. None of them sits on the flag, which is why the
mutant figures did not show the hole. The branches still not reached are the
detector's default state, the empty else of the ingress's beat counter,
whose clock gate opens only for one of its other arms, and the underrun count
held at 255. No toggle figure is reported, because the RTL has no emitted
Verilog. The simulation times were taken on a shared machine, and the case
itself adds about 6% to the limits run's simulated time.

``make bench THREADS=4`` ran at the end and passed in 10 minutes 26 seconds.
It runs mutants and coverage at 7.011 ns only, and the bench at both grades.

Not run
-------

Gate-level simulation of the new case (sign-off's gatesim, which repeats
every run on the synthesized and final netlists) and the whole sign-off were
not run. The RTL and the layout are unchanged, and ``runs/signoff.csv``
holds no coverage or mutant figure, so it stays as recorded.
