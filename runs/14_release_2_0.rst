Release 2.0
===========

Release 2.0 of Korcula-RRX was built from commit b17d41b in a fresh clone of
the repository, with ``build/`` linked to an empty folder, by::

   make release THREADS=8

The target runs the model's tests and the verdict runs at 128 and 160 taps,
and then ``make signoff`` with ``--release``: synthesis to GDS, the views,
the own checks, and the whole sign-off at 6.009 ns (``korcula_rrx_166``) and
then at 7.011 ns (``korcula_rrx``). A release run fails on any open item.
The run took 56 minutes 26 seconds.

The layout came out as recorded: the final DEF has the same SHA-256 as the
one of ``13_grade_closure.rst`` (``e64c405aa979...``). The GDS differs in
its stream header only, and sign-off holds each to its database.

Own checks
----------

From the release log::

   96 passed in 5.03s
   FIGURE pulse_rate_mhz 72.83 / FIGURE verdict_latency_cycles 411      (128 taps)
   FIGURE pulse_rate_mhz 72.83 / FIGURE verdict_latency_cycles 479      (160 taps)
   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 54.02%, placed 54.10%, 6674 scan flops
   floorplan check: 704 spare cells in 64 sets, 7316 um2 (planned 7275 um2), placed 53.84% without them
   floorplan check: all 722 passed
   PASS 11 exceptions read, 0 on the beat bus or its valid
   PASS corner slow: largest difference +5.3 ps, hold of scan_out[3]
   PASS corner fast: largest difference -3.1 ps, setup of scan_out[5]
   sdc 166 func: PASS corner slow: largest difference -0.4 ps, setup of ring_out_data[3]
   sdc 142 func: PASS corner slow: largest difference -0.4 ps, setup of ring_out_data[3]
   every view check failed on its bad input
   compare points 3423 of 3423 UNSAT
   scan_en: 6958 SCE pins, arrival 3.404 to 26.535 ns, largest slew 0.445 ns
   chain 1: 940 flops, 256 bits compared, 0 wrong      (and chains 0 to 8 alike)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   every own check failed on its bad input
   PASS gated flops 6486 of 6674 (97.2%), least 75%

Sign-off
--------

At this size a release runs the kit's main DRC deck alone. The extra rules
ran in both recorded runs on the same layout, with no marker (862 rules).

::

   PASS  slack        30 of 30 items passed, 303 s
   PASS  drc          3 of 3 items passed, 1161 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=21.166 period_ns=6.009 setup_slack_ns=0.095634 hold_slack_ns=0.080832
   SIGNOFF PASS korcula_rrx_166: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  slack        30 of 30 items passed, 289 s
   PASS  drc          3 of 3 items passed, 1261 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=18.938 period_ns=7.011 setup_slack_ns=0.98781 hold_slack_ns=0.080832
   SIGNOFF PASS korcula_rrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the recorded runs'. Sign-off's RTL comparison took 31 of
22,593 compare points (the detector's cross products) by random cycles in
this run, against 30 in the recorded one, and the equivalence check of the
final netlist proves all of them.

Not run in the release: the comparison of the kit's corner extraction rules
(``make extraction-corners``) and the views at 7.011 ns
(``make check-views CORE_GRADE=142``), which ran on the recorded layout.
