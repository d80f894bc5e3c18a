Closure of release 2.0 at 166.4 MHz
===================================

The RTL changes of the 166.4 MHz grade (``doc/plan.rst``, 166.4 MHz grade)
were built unit by unit on the layout of ``12_grade_trial.rst`` and then
together. Each run below is the whole flow from synthesis at 6.009 ns on 4 to
8 threads (about 12 minutes to GDS), and the figures of each stage come from
its report's path classes.

Units
-----

Each unit was placed on its own with the rest of the 1.1 RTL, and each class
brought to positive slack at placement where the unit's logic allowed. The
same RTL moved by 0.2 to 0.3 ns from one placement to the next, because
synthesis aims at what it can reach (it takes the clock as missed by 1.0 to
1.25 ns by its own estimate of wires and the tree) and placement repair stops
at zero slack.

============================  ==============  ===============  ===============================================
Class (placement, 6.009 ns)   1.1 RTL         2.0 RTL          Change
============================  ==============  ===============  ===============================================
bank read                     -0.311          -0.229           none in the RTL (ideal clocks, see below)
detector squarer, threshold   -0.295, -0.181  -0.025, over +1  products, sums and compares each from registers
report index check            -0.178          over +1          range formed once, result captured then checked
STS state, block counter      -0.149, -0.150  +0.299, over +1  S-box stage registered, counter by bytes
tap accumulators              -0.089          +0.180           add and restart decisions registered on entry
clip flag, write data         -0.060, -0.030  over +1          12-bit add, top bits and clamp after the write
                                                               register
``report_ready``              -0.221          +0.051           ends in the port registers' data selects
``readback_ready``            +0.144          +0.200           the same, in the port strip
readback data                 +0.548          over +1          five-word queue as the register stage
``report_data`` out           +0.233          over +0.7        port registers in a strip under their pins
============================  ==============  ===============  ===============================================

The ready inputs are the closest classes at placement: each reaches 67 and
34 registers through a tree that placement repair builds from small buffers,
and they come out at +0.447 and +0.453 ns once the tree is built and global
routing has repaired them.

Bank clocks with the 2.0 RTL
----------------------------

With the detector, slice and STS changes in, two banks found no tree net in
their window and took leaf nets only 0.36 and 0.44 ns ahead of their capture
registers, since the fallback took the nearest net. The fallback now takes
the net whose arrival, with 0.5 ps/um for the wire to the bank, comes nearest
the middle of the window. Global routing went from +0.063 to +0.204 ns, with
the banks 0.37 to 0.96 ns ahead of their capture registers at the clock tree.
On the release 2.0 layout below they are 0.58 to 0.99 ns ahead, two of them
from the fallback.

On that layout, with the report and readback of release 1.1, sign-off's
slack and electrical checks passed at 6.009 ns::

   PASS  electrical   19 of 19 items passed, 130 s
   PASS  slack        30 of 30 items passed, 131 s
   figures: period_ns=6.009 setup_slack_ns=0.060032 hold_slack_ns=0.062161

A whole sign-off of that layout passed every check up to LVS and was stopped
during the extra DRC rules, when the report and readback changes landed.

The release 2.0 layout
----------------------

With every unit in, synthesis counts 38,203 cells (6,674 registers), and the
floorplan utilization is 54.02% (54.10% placed with the spare cells), over
the 53 +- 1% band of the freeze. The outline stays as frozen, and the
floorplan check now holds the design between 52% and 55% (DR-29).

==========================  ===============  ===============  ===============
Stage, slow corner          Setup WNS (ns)   Hold WNS (ns)    Notes
==========================  ===============  ===============  ===============
placement (ideal clocks)    -0.229           n/a              bank reads only
clock tree                  +0.351           +0.100 (fast)    226 hold buffers
global route                +0.355           +0.060 (fast)    2 gcell edges over
post-route, before          -0.032           +0.126           one path
post-route, round 1         +0.074           +0.103           1 cell resized, 4 nets
post-route, round 2         +0.096           +0.126           no change
==========================  ===============  ===============  ===============

Detailed routing took 0.39 ns from the global route's figure on one path,
which the post-route stage mended by one resize. Global routing left two
gcell edges over capacity, which detailed routing cleared.

The post-route stage now runs round after round in the functional and the
shift mode, and reroutes every net that the setup repair left without wires:
in one earlier run a round that changed no cell had left 426 nets open, and
the final report's extraction stopped on them (RCX-0577).

Sign-off at 6.009 ns
--------------------

``signoff run signoff/korcula_rrx_166.toml -j 8 --record`` on this layout
(built from commit 01da688, whose layout inputs no later commit changes) took
58 minutes, most of it in the extra DRC
rules::

   PASS  slack        30 of 30 items passed, 535 s
   PASS  clocks       16 of 16 items passed, 847 s
   PASS  rtl          7 of 7 items passed, 918 s
   PASS  drc          3 of 3 items passed, 3470 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=21.166 period_ns=6.009 setup_slack_ns=0.095634 hold_slack_ns=0.080832
   SIGNOFF PASS korcula_rrx_166: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs inside the readback, from its queue's read pointer
to an output register (+0.096 ns), and the worst hold is at the fast corner
(+0.081 ns). The static IR drop is 0.06% (0.69 mV on ``VSS``), the clock tree
2.254 ns at slow with a skew figure of 0.286 ns, and the workload's power
21.17 mW at the typical corner. The DRC ran the kit's 862 rules with no
marker, and LVS is clean. Sign-off's RTL comparison proves 6,643 of 6,674
registers' next states and takes the rest (the detector's cross products) by
20,000 random cycles. ``make equivalence-final`` proves all 3,423 compare
points of the final netlist.

The own checks on the same layout, from ``make signoff``'s list::

   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 54.02%, placed 54.10%, 6674 scan flops
   floorplan check: 704 spare cells in 64 sets, 7316 um2 (planned 7275 um2), placed 53.84% without them
   compare points 3423 of 3423 UNSAT
   scan_en: 6958 SCE pins, arrival 3.404 to 26.535 ns, largest slew 0.445 ns
   chain 1: 940 flops, 256 bits compared, 0 wrong      (and chains 0 to 8 alike)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   PASS gated flops 6486 of 6674 (97.2%), least 75%
   PASS corner slow: largest difference +5.3 ps, hold of scan_out[3]
   sdc 166 func: PASS corner slow: largest difference -0.4 ps, setup of ring_out_data[3]
   every view check failed on its bad input

Sign-off at 7.011 ns
--------------------

``signoff run signoff/korcula_rrx.toml -j 6 --record`` on the same layout,
with the specification's period, took 56 minutes::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=18.938 period_ns=7.011 setup_slack_ns=0.98781 hold_slack_ns=0.080832
   SIGNOFF PASS korcula_rrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup gains the full 1.002 ns of the longer period, and hold is the same as
at 6.009 ns. It ran beside the end of the 6.009 ns run, during that run's
DRC, on 6 of the 15 cores. Both runs ran the kit's 862 DRC rules on the same
GDS with no marker.

=============================  ============  ============  =============
Figure                         6.009 ns      7.011 ns      1.1, 7.011 ns
=============================  ============  ============  =============
setup slack                    +0.096 ns     +0.988 ns     +0.260 ns
hold slack (fast)              +0.081 ns     +0.081 ns     +0.078 ns
power, workload, typical       21.17 mW      18.94 mW      18.53 mW
static IR drop                 0.06%         0.05%         0.08%
cell area                      809,513 um2   809,513 um2   809,770 um2
=============================  ============  ============  =============
