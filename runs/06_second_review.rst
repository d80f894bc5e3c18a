Second plan review: RTL change and rebuild
==========================================

The second review of the plan (``doc/design_review.rst``, DR-11 to DR-16)
changed the RTL after the freeze. Underrun beats now count as beats and
pulses and add nothing (DR-16), and the amplitude check compares the peak
power with the squared Ipatov amplitude, scaled by ``AMP_RATIO`` and the new
``AMP_SHIFT`` register (DR-13). The other four cases needed tests only. The
outline stayed as frozen, and the whole flow and sign-off were run again.

Barrel shifter
--------------

The first version loaded the first polarity block into the pulse buffer
through a 128-bit left shift by the number of pulses already used. The flow
ran clean to GDS, but the floorplan check failed::

   FAIL floorplan utilization 54.08% is outside 53.0 +- 1.0%

Synthesis of the old and new RTL, module by module, showed where the area went:

===================  ============  ============  ============
Module (um2)         before        barrel        indexed read
===================  ============  ============  ============
``krx_sts_gen``      67,019        79,563        65,992
``krx_report``       28,850        27,995        27,884
whole design         1,396,029     n/a           1,393,430
===================  ============  ============  ============

The seven-stage shifter cost 12,500 um2, more than the rest of the change. The
buffer now only loads, and the next pulse's bit is picked at the pulse index
(which counts underruns too) into a register, so the broadcast still starts at
a flop. That costs one priming cycle, and the first block is ready 54 cycles
after the start instead of 52. The serial multiplier in the report unit is
smaller than the two 25 x 4 products that it replaced.

Rebuild
-------

The run with the indexed read (RTL of commit ab5be88) went from synthesis to
GDS and views in about two minutes on 8 threads.

=======================  ==================  ==================
Figure                   before (runs 3-9)   this run
=======================  ==================  ==================
logic cells              35,752              34,983
floorplan utilization    53.62%              53.56%
flops, scan chains       6,580; 8 x 773/774  6,651; 8 x 781/782
                         and 392             and 400
clock tree, slow WNS     +0.656 ns           +0.486 ns
global route, slow WNS   +0.587 ns           +0.725 ns
global route overflow    25 gcell edges      1 gcell edge
detailed route DRC       0                   0
=======================  ==================  ==================

The one gcell edge over capacity at global route has free tracks, and
detailed routing is clean.

Sign-off
--------

One whole run with ``--record`` (``-j 8``, 59 minutes) passed::

   PASS  slack        30 of 30 items passed, 394 s
   PASS  drc          3 of 3 items passed, 3505 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS korcula_rrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
slack                  setup +0.201 ns (func, slow, ``report_ready`` to the core
                       state), hold +0.053 ns (fast, a bank address)
clocks                 latency 1.89 ns, skew 0.278 ns at slow, slew 75.4 ps,
                       port skew 0.095 ns
ir, power              0.08% drop, 18.15 mW in the workload run
bench, coverage        12 runs; 99.7% lines, 99.3% branches
mutants                29 of 30 and 20 of 20; the same survivor as before, the
                       ready delay of 12 turned into 13 cycles
gatesim                24 of 24, twelve runs on the synthesized and final
                       netlists
rtl, equiv             pass; the RTL comparison rests on random cycles for 39 of
                       22,528 points in the detector's squarers, as before
lvs, drc               clean, the banks compared at their pins
=====================  ==========================================================

The own checks on the final netlist passed: floorplan and scan targets,
gating share 98.0% (6,521 of 6,651 flops), scan shift through all nine chains,
the reset check, and each check on its bad input. A clean checkout passed
``make ci`` in 5 minutes with an empty HOME.

Not run: a second whole sign-off of the same layout, since the ``record``
check compares only with the figures this run wrote.
