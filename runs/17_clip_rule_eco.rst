Release 2.1 ECO: the clip rule in metal
=======================================

Release 2.1 makes a clipped segment fail (``16_clip_rule_sources.rst``) as a
metal-only change of the routed 2.0 database, with one of its spare cells
(``plan.rst``, Release 2.1 ECO). The stage is ``eco/clip_fail.tcl`` (the
change: query, spare, connections) and ``flow/eco_metal_route.tcl`` (the route
of the changed nets with every other wire held), run by ``make
eco-metal-final`` with the release settings in ``build/korcula_rrx_eco``. The
start is the 2.0 database that ``make final`` rebuilds from main; its final
DEF has the SHA-256 of release 2.0 (``e64c405aa979...``) each time it was
rebuilt in this work.

What the stage did
------------------

From ``reports/eco_metal_edit.txt`` and ``reports/eco_metal_route.txt``::

   eco: pass gate u_report._1680_ (sg13g2_nand3_1), output u_report._0340_ carries not pass
   eco: the cone of 5 pass registers has 41 cells, and only the pass gate reads the checks
   eco: the checks reach 11 register pins and ports; only the five pass registers read all three
   eco: spare spare_core_ctrl_8 at (512.6, 96.4): 478 um from the clip register, 76 um from the pass gate, ...
   eco: cut spare_core_ctrl_8/A0 from spare_core_ctrl_high_0, made to u_report._0340_
   eco: cut spare_core_ctrl_8/S from spare_core_ctrl_low_0, made to u_report.check_clipped
   eco: cut u_report._2482_/A from u_report._0340_, made to u_report.segment_fail
   eco: cut u_report._1682_/A2 from u_report._0340_, made to u_report.segment_fail
   eco route: 45669 nets held with 741880 shapes
   eco route: 0 violations after the route
   eco route: u_report.check_clipped 546.8 um, Metal1 2 Metal2 14 Metal3 21 Via2_YX 17 Via1_XY 2 Via1_YY 3
   eco route: 0 antenna violations on the changed nets
   eco route: 0 wiring faults

The edit and the route take about a minute together, and the flow's final
report and GDS another minute. The final DEF differs from 2.0's only in the
five nets and the count of nets (``diff``), and keeps the start's gcell grid.

Masks
-----

``make check-base-layers`` compares the two GDS files layer by layer
(``reports/base_layers.txt``). Every layer below Metal1 is equal, fill cells
included; the XOR of the changed layers:

==========  ============  ===================
Layer       XOR shapes    XOR area (um2)
==========  ============  ===================
Metal1      9             2.8
Via1        17            0.6
Metal2      32            47.4
Via2        29            1.0
Metal3      14            106.7
==========  ============  ===================

Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 are equal, and the block
has no TopVia2 or TopMetal2. The same check fails on a copy of the 2.1 GDS
with one GatPoly shape added (``GatPoly.drawing 5/0``).

Own checks
----------

From ``make eco-metal-checks`` with the release settings::

   floorplan check: 1 spare cells wired by a change (spare_core_ctrl_8), 575 left unused
   floorplan check: all 724 passed
   base layers: every layer below Metal1 is equal
   eco: the change's query stopped on both bad inputs
   PASS corner slow: largest difference +5.3 ps, hold of scan_out[3]
   PASS corner fast: largest difference -3.1 ps, setup of scan_out[5]
   sdc 166 func: PASS corner slow: largest difference +0.6 ps, setup of beat_data[11]
   sdc 142 func: PASS corner slow: largest difference +0.6 ps, setup of beat_data[19]
   PASS gds: 0 faults, compared with build/korcula_rrx_eco/final/korcula_rrx.gds, ...

The floorplan check fails, as it must, on the 2.0 DEF with the same list of
used spares, whose multiplexer drives nothing there.

Timing of the rewired nets
--------------------------

``make eco-paths`` times the worst path through each changed net in 2.0 and
in 2.1, at both grades, in both modes, at both corners, with sign-off's
extraction. The table is in ``plan.rst`` (Timing of the new paths). The worst
setup slack through the five nets is +1.802 ns at 6.009 ns and +2.804 ns at
7.011 ns (2.0: +2.271 and +3.273 ns through ``_0340_``), and the worst fast
hold +0.359 ns (2.0: +0.202 ns), on the clip flag's scan link.

Sign-off
--------

DRC and LVS were run first, on the layout of the stage's first complete run
(its final DEF equals the one signed off below), with the kit's extra rules,
in a run of their own (``--only routing,antenna,drc,lvs``,
``build/signoff/eco21_layout``)::

   PASS  antenna      1 of 1 items passed, 104 s
   PASS  routing      6 of 6 items passed, 553 s
   PASS  lvs          10 of 10 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 4599 s

Every other check then ran at each grade with ``--record``, which wrote the
figures of ``korcula_rrx_166_eco`` and ``korcula_rrx_eco`` into
``signoff.csv``::

   PASS  frozen       15 of 15 items passed, 187 s
   PASS  slack        30 of 30 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 854 s
   PASS  faults       1 of 1 items passed, 277 s
   figures: ... power_mw=21.166 period_ns=6.009 setup_slack_ns=0.095554 hold_slack_ns=0.080832
   SIGNOFF PARTIAL korcula_rrx_166_eco (not signed off): 29 passed; not applicable: rebuilt, levels, record; not run: drc, lvs

   figures: ... power_mw=18.938 period_ns=7.011 setup_slack_ns=0.98768 hold_slack_ns=0.080832
   SIGNOFF PARTIAL korcula_rrx_eco (not signed off): 29 passed; not applicable: rebuilt, levels, record; not run: drc, lvs

Against release 2.0's recorded runs, the whole block's setup slack at 6.009
ns went from +0.095634 to +0.095554 ns (the same path, into a readback data
register, 0.08 ps less), and every other slack,
the power to the tenth of a milliwatt and the clock figures are unchanged.
The frozen check counts 0 cells added, removed, moved or resized and 5 nets
rerouted, with no change on Via3 to TopMetal2, the base layers, the pins, the
outline and the clock tree. The equivalence checks prove 6,674 of 6,674
registers against the patched synthesis; the RTL comparison rests on random
cycles for 31 of 22,593 compare points (the detector's cross products), as in
2.0. The fault (release 2.0's pass put back into the patched copy) is caught
by the bench. The release run of both levels, with DRC and LVS in it, is
``18_release_2_1.rst``.

What failed on the way
----------------------

* The first query of the check registers also matched the tie cell of a
  register's reset (``u_report.check_index_ok$_DFF_P__1207``). The query now
  takes registers only.
* The edit stopped on ODB-0370, a disconnect on a dont_touch spare. The stage
  lifts dont_touch on the spare and its ties for the edit and sets it again.
* Global routing wrote its own gcell grid (6.3 um for Metal1 to Metal3,
  against the start's 7.2 um), so the DEF differed outside the five nets. The
  stage now puts the start's grid back.
* The first count of the router's violations took the return value of
  ``detailed_route -check_only``, which is empty, so the test could not fail.
  It now counts the entries of the router's violation report, and stops if
  there is none.
* ``make check-views`` failed on the views' GDS after the stage ran again: the
  views were up to date by content, but their copy of the stream was the
  earlier one, whose header time differs. The views' GDS is now copied again
  whenever the final stage writes the stream.
* The review of the plan (``design_review.rst``, DR-33 to DR-45) added the
  forward query, the checks of the spare's ties and of the clip register's
  clock, the bound on the old wires' layers and the antenna check of the five
  nets, and two bad databases for the query.

Changes to ``tools/flow.mk`` reran the 2.0 post-route stage twice in this
work (its stamp holds that file). Each time the rounds gave the same figures
and the final DEF came out with the release 2.0 SHA-256.

Not checked
-----------

The project has no capture patterns, so no test set is shown to reach the new
gate. The stricter antenna deck (drivers joined only on a higher metal) was
not run. The chip's metal fill over the block is not part of the block.
