Synthesis without fanout buffers and shared bank ties
=====================================================

Two sources of cells that the layout only throws away or multiplies were taken
out of the 3.0 flow, and the floorplan now counts what placement starts from.
We ran main's sources at commit 9f0cb73 (which holds the new clock gates of the
ingress, detector, report and core control, not yet those of the slices)
through the flow to global routing in ``build/h_synth`` and timed it with
``make grt-timing``, as the baseline was (``runs/21_baseline_3_0.rst``).

Fanout buffers
--------------

Synthesis built buffer trees on every net with more than eight loads, because
it takes the kit's ``default_max_fanout`` of 8 as the design's limit. A design
limit in the constraints only lowers it (a limit of 4 gave 6,070 buffers, one
of 10,000 changed nothing), and the tool has no switch that leaves the trees
out. Global placement removed them before it started (2,224 in the baseline)
and buffered the nets again on placed wires. Synthesis now reads a copy of the
cells' Liberty with that default lifted, made in its output folder at each
run, and keeps its timing-driven mapping otherwise. Placement repairs against
the kit's own library as before.

On the same RTL the two settings give:

===========================  ==============  ==============
Synthesis                    fanout limit 8  no limit
===========================  ==============  ==============
cells                        38,182          35,401
buffers                      2,251           27
logic cells                  35,913          35,356
area, um2                    1,404,315       1,383,662
estimated miss at 6.009 ns   1.04 ns         0.64 ns
worst path, ideal clocks     -1.404 ns       -1.414 ns
===========================  ==============  ==============

The worst paths are the same detector cross products in both. Placement then
buffers and repairs as it did: the first repair added 704 buffers, setup repair
414 and hold repair 508 at placement (785, 563 and 444 in the baseline). The placed
netlist is equivalent to the RTL (3,441 of 3,441 compare points).

Utilization
-----------

``flow/floorplan.py`` counts the netlist as synthesized, as 2.x did, and what
placement starts from, without the buffers on no port, which are those that
it removes. The check holds the 53 +- 1% band on the second and lets the first
reach the 55% ceiling. With synthesis no longer building the trees, the first
count equals the second within 0.02 point, and the 2.x figure on today's RTL
can only come from a second synthesis with the old setting, run once:

======================================================  ========
Count                                                   Figure
======================================================  ========
2.x count, netlist with synthesis's fanout buffers      53.96%
the same netlist without them                           53.29%
3.0 count, what placement starts from                   53.20%
3.0 netlist as synthesized                              53.22%
placed netlist cells, spares and bank ties              54.02%
placed, without the spares                              53.76%
======================================================  ========

Bank ties
---------

The floorplan's tie repair gives every constant pin its own tie. Placement's
first repair then merges ties whose loads lie side by side, as it does for the
flops' ``RESET_B`` pins, but leaves the banks' pins one to a tie, and splits
any tie that it finds serving several of them. ``flow/bank_ties.tcl`` runs
before the first global placement: each bank's constant pins of one value
(188 at 0 and 66 at 1) share a tie per eight pins, ordered along the bottom
edge, fixed in the row under the bank's halo beneath the middle of their pins,
and kept from repair. The one-per-pin ties go. Each bank has 33 ties, 264 in
all, and they are still there after global routing. The longest tie net spans
163 um and the largest carries 0.066 pF, against the kit's 0.3 pF, and no tie
net breaks a slew, load or fanout limit on the globally routed database.

The floorplan check counts each bank's ties against one per eight pins of a
value and their place, and fails on the baseline's placement (2,032 ties).

Spare cells keep their share in every unit: 1.00% in each slice, 0.97% in the
detector and the STS generator, 1.01% in the ring interface, 1.05% in the
readback, and 0.81 to 0.83% in the report and the ingress and 1.46% in the
core control, which round to whole sets.

Figures
-------

===============================  ======================  ======================
Figure                           3.0 baseline            this run
===============================  ======================  ======================
synthesis cells (logic cells)    38,082 (35,831)         35,401 (35,356)
setup, 6.009 ns, func, slow      +0.355 ns               +0.242 ns
setup, 6.009 ns, shift, slow     +1.805 ns               +2.515 ns
setup, 7.011 ns, func, slow      +1.357 ns               +1.244 ns
hold, func, fast (sign-off SDC)  +0.029 ns               +0.053 ns
cells after global routing       46,158                  43,869
cell area after global routing   811,824 um2             797,235 um2
tie cells                        3,189                   1,419 (264 at banks)
buffers and delay cells          3,279                   3,518
hold buffers                     549                     449
clock tree cells                 1,763                   1,700
other logic                      37,378                  36,783
overflow, gcell edges            11                      1
===============================  ======================  ======================

The worst setup path at 6.009 ns is again a bank read
(``gen_phase[5].u_slice.u_bank.u_sram`` to ``capture_word[3]``), set by the
bank's read clock tap::

    grt timing: 166-func-slow setup_wns 0.242 setup_tns 0.000 hold_wns 0.150 ...
    grt timing: 166-func-fast setup_wns 1.262 setup_tns 0.000 hold_wns 0.053 ...
    grt timing: 166-shift-slow setup_wns 2.515 setup_tns 0.000 hold_wns 0.150 ...
    grt timing: 142-func-slow setup_wns 1.244 setup_tns 0.000 hold_wns 0.150 ...

The one edge over capacity is horizontal in the bottom band at 698 um, among
the report unit's stage data and two scan enable nets.

The RTL differs from the baseline's by the new gates, so the layout figures
are not the changes of this run alone. The synthesis table above and the ties
(-1,770) are.

Open
----

* Nine ties drive nothing after scan stitching, in the baseline too. They held
  the scan outputs' port buffers until the chains were joined to them.
* The stage inputs in the Makefile do not list ``flow/bank_ties.tcl``, so an
  edit of it alone does not rerun placement.
* The clock tree ran from the committed ``flow/pre_cts.tcl`` and
  ``flow/post_cts.tcl``, since the working copies stopped on a port buffer
  under dont_touch. Hold buffers were not classed by cause.
* Not run: detailed routing and sign-off.
