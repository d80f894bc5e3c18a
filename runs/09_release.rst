Release 1.0
===========

Release 1.0 of Korcula-RRX was built from commit fbfbfe1 in a fresh clone of
the repository, with ``build/`` linked to an empty folder, by::

   make release THREADS=8

The target runs the model's tests, the verdict runs at 128 and 160 taps, and
then ``make signoff`` with ``--release``: synthesis, the floorplan, placement,
clock tree, global and detailed routing, the post-route stage, fill and GDS,
the hand-off views, the own checks on the final layout, and the whole
``signoff`` run, which fails on any open item. The run took 20 minutes 52 seconds, 15 minutes
of it in sign-off.

The release build gave the same layout as the recorded run of
``08_closure.rst``: its final DEF has the same SHA-256 as that run's
(``c7bbdd368664...``), and the post-route stage changed nothing again. The two
GDS streams have the same size and differ in 1,482 bytes, the first of them in
the stream's date fields. They were not compared further.

Own checks
----------

From the release log::

   83 passed in 2.92s
   FIGURE verdict_latency_cycles 397      (128 taps, 62.42 MHz)
   FIGURE verdict_latency_cycles 465      (160 taps, 62.42 MHz)
   summary: overflow_edges 0
   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 53.56%, placed 53.37%, 6651 scan flops
   floorplan check: all 645 passed
   PASS corner slow: largest difference -4.8 ps, setup of report_data[50]
   PASS corner fast: largest difference -3.2 ps, setup of scan_out[8]
   compare points 3381 of 3381 UNSAT
   scan_en: 6921 SCE pins, arrival 3.369 to 26.145 ns, largest slew 0.507 ns
   scan_en: 6921 SCE pins, arrival 1.292 to 22.362 ns, largest slew 0.205 ns
   chain 0: 783 flops, 256 bits compared, 0 wrong      (and chains 1 to 8 alike)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   every own check failed on its bad input
   PASS gated flops 6521 of 6651 (98.0%), least 75%

Sign-off
--------

``signoff run signoff/korcula_rrx.toml -j 8 --release``::

   PASS  slack        30 of 30 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 535 s
   PASS  lvs          10 of 10 items passed, 780 s
   PASS  drc          3 of 3 items passed, 895 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=18.424 period_ns=7.011 setup_slack_ns=0.60091 hold_slack_ns=0.077501 ...
   SIGNOFF PASS korcula_rrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lies within 2% of ``runs/signoff.csv``, which the recorded run
wrote. Nothing is open: there is no ``signoff/pending``, and ``tb/pending`` is
empty.

In a release of over 10,000 cells sign-off runs the kit's main DRC deck
alone (590 rules) and leaves the extra rules out, as its note says. The
recorded run of ``08_closure.rst`` ran both decks (862 rules) on the same
layout with no marker.

Not run
-------

The release does not route a top against the abstract, and it does not run
the stricter antenna deck. CI runs ``make ci`` only, which stops at
placement; the layout stages, views and sign-off run in ``make signoff`` and
``make release``.
