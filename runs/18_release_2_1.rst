Release 2.1
===========

Release 2.1 is built from a fresh clone of the repository, with ``build/``
linked to an empty folder, by::

   make release THREADS=8

The target runs the model's tests and the verdict runs at 128 and 160 taps,
the patched model's tests, and then ``make eco-metal-signoff`` with the
release settings: release 2.0 from synthesis to GDS with its views, the
patched copy and its synthesis, the clip rule in metal on the 2.0 database,
the views of 2.1, the change's own checks, and the whole sign-off of
``korcula_rrx_166_eco`` and then ``korcula_rrx_eco`` with ``--release``, which
fails on any open item.

First run, commit b5b4744
-------------------------

The first run stopped after 25 minutes, in the change's own checks::

   compare points 3423 of 3423 UNSAT
   Error: cannot read file .../build/korcula_rrx/views/korcula_rrx_fast.spef.
   make[2]: *** [Makefile:210: eco-paths] Error 123

``make eco-paths`` times the rewired nets in the start as well, from the
start's views, and a build from nothing had made the 2.0 layout but not its
views (the working build had them from earlier runs). Everything before it
had passed as in ``17_clip_rule_eco.rst``: the stage gave the same report
line for line, and the floorplan and spare check, the XOR of the base
layers, the query's bad inputs, the view checks and the equivalence of the
final netlist passed. The change now builds the start's views before its
own (commit b3a3209).

Second run, commit b3a3209
--------------------------

The second run, on a fresh clone and an empty build folder, passed in 73
minutes 21 seconds. The 2.0 final DEF came out with the SHA-256 of release
2.0 (``e64c405aa979...``) and the 2.1 final DEF with that of the layout of
``17_clip_rule_eco.rst`` (``c53ff072717d...``). From the release log::

   97 passed in 4.44s                                  (model, main)
   FIGURE pulse_rate_mhz 72.83 / FIGURE verdict_latency_cycles 411      (128 taps)
   FIGURE pulse_rate_mhz 72.83 / FIGURE verdict_latency_cycles 479      (160 taps)
   107 passed in 6.35s                                 (model, patched copy)
   floorplan check: all 724 passed
   base layers: every layer below Metal1 is equal
   base layers: the checks failed on their bad inputs
   eco: the change's query stopped on both bad inputs
   PASS corner slow: largest difference +5.3 ps, hold of scan_out[3]
   PASS corner fast: largest difference -3.1 ps, setup of scan_out[5]
   sdc 142 func: PASS corner slow: largest difference +0.6 ps, setup of beat_data[19]
   compare points 3423 of 3423 UNSAT
   chain 1: 940 flops, 256 bits compared, 0 wrong      (and chains 0 to 8 alike)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   every own check failed on its bad input
   PASS gated flops 6486 of 6674 (97.2%), least 75%

Sign-off, with the kit's main DRC deck alone, as at every release of over
10,000 cells (the extra rules passed on the same layout in
``17_clip_rule_eco.rst``)::

   PASS  slack        30 of 30 items passed, 305 s
   PASS  frozen       15 of 15 items passed, 351 s
   PASS  lvs          10 of 10 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  faults       1 of 1 items passed, 265 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=21.166 period_ns=6.009 setup_slack_ns=0.095554 hold_slack_ns=0.080832
   SIGNOFF PASS korcula_rrx_166_eco: 32 passed; not applicable: rebuilt, levels

   PASS  slack        30 of 30 items passed, 296 s
   PASS  frozen       15 of 15 items passed, 340 s
   PASS  lvs          10 of 10 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  faults       1 of 1 items passed, 261 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=18.938 period_ns=7.011 setup_slack_ns=0.98768 hold_slack_ns=0.080832
   SIGNOFF PASS korcula_rrx_eco: 32 passed; not applicable: rebuilt, levels

Every figure equals the recorded runs'. The frozen check counts 0 cells
added, removed, moved or resized and 5 nets rerouted at both levels.

Not run in the release: the whole sign-off of release 2.0 (``make signoff``),
whose layout is the start and whose final DEF is release 2.0's, the kit's
extra DRC rules, and ``make extraction-corners``.
