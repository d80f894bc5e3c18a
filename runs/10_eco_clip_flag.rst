Release 1.1 ECO: the clip flag
==============================

Release 1.1 adds the segment word's clip flag (``plan.rst``, Clip flags) as a
functional ECO on the routed database of release 1.0. The patch
``eco/clip_flag.patch`` is applied to a copy of the sources, the copy is
synthesized with the 1.0 script, and ``make eco-final`` then runs the ECO
stage on the 1.0 database, the repair rounds, the fill, the GDS and the views
in ``build/korcula_rrx_eco``. The start is the layout that ``make final``
rebuilds from the 1.0 sources (final DEF ``c7bbdd368664...``, the same as in
``09_release.rst``).

What the ECO did
----------------

The patched synthesis has 35,255 logic cells against 34,991. The cone script
found 33 new registers (four flags in each slice and ``check_clipped``) and two
changed ones (``report_data[53]`` and ``skid_data[53]``), and copied 999 cells
of their fan-in cones. From ``reports/eco_functional.txt`` and the frozen check
of the sign-off run::

   eco: added 1204 (registers 33, ties 33, repair buffers 120) removed 2 moved 0 rerouted_nets 1706
   cells_added 1204, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 1885

The 120 buffers came from the design repair of the new nets and of the start
nets that the slices' cones read (22 fanout and 4 capacitance violations).
The registers of each of the nine clock gates share a new leaf buffer
(``clkbuf_eco_0`` to ``8``) at their mean place, at most 80 um from each of
them. The new registers joined chains 0, 3, 5 and 7 as runs after a register
of the same gate, so those chains grew from 783, 795, 783 and 772 flops to
784, 803, 795 and 784. The incremental route left no violation after antenna
jumpers. Of the 102,769 fill cells, 1,523 stood where new cells went. The
others went back under their own names and the final stage filled the gaps,
so the frozen check counts no fill.

Against the estimate of ``plan.rst`` (Release 1.1 ECO), cells added (1,204)
and nets rerouted (1,885) came in under it. The 1,300 cells removed that it
expected were fill, which the frozen check does not count, so 2 were removed.

Timing
------

The first repair round changed nothing in either mode, so the stage took one
round. Figures from the round's extraction (setup and hold WNS in ns):

==================  =============  =============  =============  =============
Layout              Setup, slow    Hold, slow     Setup, fast    Hold, fast
==================  =============  =============  =============  =============
release 1.0         +0.600         +0.193         +2.031         +0.077
release 1.1 ECO     +0.259         +0.192         +2.030         +0.079
==================  =============  =============  =============  =============

The worst setup path is now a slice's flag: from the DOUT capture register
through the 17-bit add of the clamp test into ``clipped[s]``, the same add that
the write data takes, with the flag's update behind it.

What failed on the way
----------------------

The stage was first run by hand in a scratch folder. Each failure below was
fixed in the script before the next run.

* Three runs stopped on the database: a dead net freed twice during the sweep
  of the old bit 53 logic, every leaf full under slice 1's write gate (now a
  new leaf buffer), and ``scan_en`` nets marked dont_touch by the 1.0 flow
  (ODB-0373; the hold is now lifted for each new load). The ``scan_en`` tree
  had no leaf with room at all, so the new registers get buffers of their own
  from a trunk beside the root.
* The first complete run missed setup by 2.324 ns at the slow corner. Each new
  cell had been put at the mean place of all its neighbours, so the flags
  and their update logic were pulled towards the OR gates on the way to the
  report unit, and the flag's D logic drove 0.13 to 0.17 pF of wire. Now a new
  register follows its D logic alone and a unit's new cells follow cells of
  that unit, and setup came to +0.177 ns with no repair.
* The design repair held every start net, and 21 start nets that the cones
  read were left over the fanout limit of 8 (RSZ-9473). Start nets that gain
  loads are now released to the repair (DR-23).
* The first fill put back stood before the repair rounds, leaving a repair no
  site (DR-18). It now goes back after the last round. The restored cells
  first lacked the fill's source type, so the floorplan check counted them as
  logic (94.56% placed). They now get it, and the check reads 53.61%.
* The chain lengths came out short because a link may pass inverter pairs,
  buffers and delay cells on its way to the next SCD. The walk now goes
  through them.
* The first frozen check failed on the three new leaf buffers of that run,
  which were not listed under ``except``, and on a ``FILLER*`` entry that
  matched nothing, because the check does not count fill.
* The first whole sign-off run (stopped after LVS, with every check up to
  then passing but one) failed the clock slew limit at the typical corner:
  163.88 ps against 150 ps on 6 of 6,684 clock pins, at
  ``gen_phase[2].u_slice.clipped[3]``. The flags had been joined to the nearest
  leaf with room under the fanout limit, which lay up to 426 um away in slice
  2, and slices 1, 4 and 6, whose leaves were all full, had a new leaf buffer
  hung from the gate's own output. Now the registers of each gate share a new
  leaf buffer at their mean place, hung from the deepest net of the gate's
  tree with room, so they have as many buffers as their neighbours. The clock
  slew then read 75.3 ps, setup rose from +0.177 to +0.259 ns, and hold at
  the fast corner from +0.067 to +0.079 ns.

Own checks on the ECO
---------------------

From ``make eco-checks`` on the final layout::

   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 53.56%, placed 53.62%, 6684 scan flops
   floorplan check: all 645 passed
   PASS files: 0 faults, 10 view files in build/korcula_rrx_eco/views
   PASS corner slow: largest difference -4.8 ps, setup of ring_out_data[2]
   PASS corner fast: largest difference -3.2 ps, setup of scan_out[8]
   PASS lef: 0 faults, 273 signal pins against the DEF and 2 pin order files, 2 supply pins, ...
   PASS gds: 0 faults, compared with build/korcula_rrx_eco/final/korcula_rrx.gds, ... 8 SRAM instances, ...
   Verdict: EQUIVALENT (exit 0) ... scan_en=0 ...
   compare points 3381 of 3381 UNSAT
   scan_en: 6954 SCE pins, arrival 2.186 to 26.220 ns, largest slew 0.511 ns      (slow)
   scan_en: 6954 SCE pins, arrival 0.927 to 22.406 ns, largest slew 0.206 ns      (fast)
   chain 3: 803 flops, 256 bits compared, 0 wrong      (and chains 0 to 8 alike, at their new lengths)
   reset check finished: 400 cycles watched, 0 with an unknown control output
   every own check failed on its bad input
   PASS gated flops 6554 of 6684 (98.1%), least 75%

The equivalence check compares the final netlist with the patched RTL. Its
3,381 compare points are the block's outputs and the SRAMs' pins, bit 53 of
``report_data`` among them, with the registers free.

From ``make eco-bench`` (release 1.1's bench, mutants and coverage)::

   PASS  bench        16 of 16 items passed
   coverage lines 99.693 % (at least 90), 973 of 976 covered
   coverage branches 99.273 % (at least 90), 546 of 550 covered
   mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

One mutant of the draw fell in the new logic (a slice's flag inverted in the
OR over the phases) and was caught by the ``underrun`` run.

Whole sign-off
--------------

``signoff run signoff/korcula_rrx_eco.toml -j 8 --record`` on this layout
(commit 4662498) took 75 minutes, and its DRC deck with the extra
rules ended 71 minutes in. From its log and report::

   PASS  frozen       7 of 7 items passed        (ports, pins, pin_order, outline, placement, clock_tree: 0 changes)
   PASS  slack        30 of 30 items passed      setup/func/slow 0.25984 ns, gen_phase[7].u_slice.capture_word[16] to clipped[0]
   PASS  clocks       16 of 16 items passed      slew/func/typ 75.253 ps (at most 150)
   PASS  ir           2 of 2 items passed        VDD 0.07825 %, VSS 0.052417 %
   PASS  drc          3 of 3 items passed        deck ran 862 KLayout rules
   PASS  lvs          10 of 10 items passed      compared 147981 instances, 46154 nets and 275 ports
   PASS  goals        12 of 12 items passed      cells_added 1204, cells_removed 2, cells_moved 0, cells_resized 0, nets_rerouted 1885
   SIGNOFF PASS korcula_rrx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================  ===================  ===================
Figure              Release 1.0          Release 1.1 ECO
==================  ===================  ===================
Setup, slow         +0.601 ns            +0.260 ns
Hold, slow          +0.193 ns            +0.193 ns
Hold, fast          +0.078 ns            +0.078 ns
Setup, fast         n/a                  +2.071 ns
Cell area           797,068 um2          809,770 um2
Wire length         3.049 m              3.129 m
Power (workload)    18.42 mW             18.53 mW
IR drop, VDD        0.08%                0.08%
Clock skew figure   0.530 ns             0.539 ns
==================  ===================  ===================

The 37 compare points of sign-off's rtl check that rest on random cycles are
the detector's squarers, as in release 1.0. ``make eco-checks`` proves every
output of the final netlist equal to the patched RTL with the equivalence
checker.

Not checked
-----------

The ECO was not compared with a fresh build of the patched RTL, since its
purpose is to leave the 1.0 layout in place.
