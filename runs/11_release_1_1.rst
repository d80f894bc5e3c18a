Release 1.1
===========

Release 1.1 of Korcula-RRX was built from commit 07304cc in a fresh clone of
the repository, with ``build/`` linked to an empty folder, by::

   make release THREADS=8

The target runs the model's tests of both releases and the verdict runs at
128 and 160 taps, and then ``make signoff`` with ``--release``: release 1.0
from synthesis to GDS, its views, its own checks and its whole sign-off, then
the patched sources, their synthesis, the ECO stage on the 1.0 database, the
repair rounds, fill, GDS and views, the ECO's own checks and its whole
sign-off. A release run fails on any open item. The run took 52 minutes 29 seconds.

Both layouts came out as recorded. The final DEF of release 1.0 has the same
SHA-256 as in ``08_closure.rst`` and ``09_release.rst`` (``c7bbdd368664...``),
and the ECO's final DEF the same as the recorded run of
``10_eco_clip_flag.rst`` (``07d898656b69...``).

Own checks
----------

From the release log, release 1.0 first and the ECO second::

   83 passed in 3.53s
   FIGURE verdict_latency_cycles 397      (128 taps, 62.42 MHz)
   FIGURE verdict_latency_cycles 465      (160 taps, 62.42 MHz)
   96 passed in 6.50s                     (the patched model)
   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 53.56%, placed 53.37%, 6651 scan flops
   floorplan check: all 645 passed
   compare points 3381 of 3381 UNSAT
   chain 3: 795 flops, 256 bits compared, 0 wrong      (and chains 0 to 8 alike)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   every own check failed on its bad input
   PASS gated flops 6521 of 6651 (98.0%), least 75%

   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 53.56%, placed 53.62%, 6684 scan flops
   floorplan check: all 645 passed
   PASS corner slow: largest difference -4.8 ps, setup of ring_out_data[2]
   PASS corner fast: largest difference -3.2 ps, setup of scan_out[8]
   compare points 3381 of 3381 UNSAT
   scan_en: 6954 SCE pins, arrival 2.186 to 26.220 ns, largest slew 0.511 ns
   chain 3: 803 flops, 256 bits compared, 0 wrong      (and chains 0 to 8 alike)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   every own check failed on its bad input
   PASS gated flops 6554 of 6684 (98.1%), least 75%

Sign-off
--------

::

   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS korcula_rrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS korcula_rrx_eco: 31 passed; not applicable: rebuilt, levels, faults

At this size a release runs the kit's main DRC deck alone. The extra rules ran
on the same two layouts in the recorded runs, with no marker.
