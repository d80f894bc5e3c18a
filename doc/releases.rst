Releases
========

This page keeps the figures and build notes of the releases before 3.1. Each
release is rebuilt from its own commit (see the README, Releases), and the
records of its runs are in ``runs/``.

Release 3.0
-----------

Release 3.0 is the 2.1 function, pins and protocols in a new layout that
draws less power and needs fewer cells (``plan.rst``, Release 3.0: power and
area). It is rebuilt from commit 5e8b6a8 with ``make release``, which gave
SIGNOFF PASS with ``--release`` at both grades in 74 minutes and the final DEF
whose SHA-256 begins ``a664024ad3bdce3f`` (``../runs/27_release_3_0_signoff.rst``).
In a core reset its ``STATUS`` kept the core's word from before the reset
until the core's first word after it, which release 3.1 corrects. The figures
below come from that release run and from the project's own scripts on its
build.

.. list-table::
   :header-rows: 1

   * - Target
     - 3.0 at 166.4 MHz
     - 3.0 at 142.63 MHz
     - Source
   * - Power in the workload run, at most 19.5 / 17.4 mW
     - 19.266 mW
     - 17.303 mW
     - sign-off power
   * - Power split: tool, banks counted, flops by the kit's tables
     - 19.135, 24.467, 17.590 mW
     - 17.189, 22.006, 15.821 mW
     - ``make power-phases``
   * - Beat phase, tool (banks counted)
     - 36.04 mW (45.99)
     - 30.94 mW (39.46)
     - ``make power-phases``
   * - Static IR drop at the beat phase, at most 3% per rail
     - VDD 0.089%, VSS 0.086%
     - VDD 0.077%, VSS 0.073%
     - ``make power-ir``
   * - Placed cells, at most 45,000
     - 44,407
     - the same layout
     - sign-off size
   * - Hold buffers, at most 150
     - 44 (scan 22, beat and Ipatov inputs 8, other ports 7, between registers 6, bank address 1)
     - the same
     - ``make hold-report``
   * - Floorplan utilization 53 +- 1% on what placement starts from
     - 53.41%
     - the same
     - ``scripts/check_floorplan.py``
   * - Setup at the slow corner with OCV, hold
     - +0.247 ns, +0.097 ns
     - +1.068 ns, +0.097 ns
     - sign-off slack
   * - Flops behind clock gates, at least 75%
     - 97.9% (6,536 of 6,674)
     - the same
     - ``scripts/gating_fraction.py``
   * - Bank clocks on the extracted layout
     - pins within 0.17 ns, five pins 0.01-0.05 ns past the upper end of their windows
     - the same
     - ``make check-bank-clocks``
   * - Bit-exact bench, coverage, mutants
     - 16/16, lines 99.9%, branches 99.5%, mutants 30/30 and 19/20
     - the same
     - sign-off bench, coverage, mutants
   * - Hand-off models within 20 ps of the block
     - slow within 3.2 ps, fast within 2.6 ps
     - the same views
     - ``make check-views``

Release 2.1
-----------

Release 2.1 changes one rule of release 2.0: a segment passes only when it was
found, its index and amplitude checks hold and its clip flag (segment word bit
53) is clear. Bit 54, the verdict's bits 59:56 and 55 and ``STATUS.pass`` follow
(``interface.rst``). Ports, protocols, latencies, the
other fields and both grades are unchanged. The change is made in metal on
the routed 2.0 layout with one of its spare cells, so 2.1 reuses every base
mask of 2.0 (``plan.rst``, Release 2.1 ECO).

At commit 2af75b1 the 2.1 sources are the patch ``eco/clip_fail.patch`` on the
2.0 sources (RTL, model, testbench and cases), which make applies to a copy
in ``build/korcula_rrx_eco/src``; main now holds them in place. The layout
change is ``eco/clip_fail.tcl``, which finds by query the one gate that forms the pass in
the 2.0 netlist, proves that no other register or port carries a copy of it,
and wires a spare multiplexer between it and its loads, and
``flow/eco_metal_route.tcl``, which routes only the five changed nets on Metal1
to Metal3 while every other wire is held. No cell is added, removed, moved or
resized.

Release 2.1 was built from commit b3a3209 on a clean checkout with an empty
``build/`` by ``make release``, which ran the model's tests of main and of the
patched copy and the verdict runs, rebuilt release 2.0 from synthesis to GDS
with its views (final DEF equal to release 2.0's, SHA-256 ``e64c405aa979...``),
made the change, built the views of 2.1, ran the change's own checks, and
then the whole sign-off at each grade with ``--release``, which fails on any
open item. Both end in **SIGNOFF PASS** (32 checks passed each, every figure
equal to the recorded runs) in 73 minutes
(``../runs/18_release_2_1.rst``). The figures below
come from commit b3a3209: the release run, and the runs that recorded them
with DRC and LVS (the kit's extra rules included) in a run of their own on
the same layout (``../runs/17_clip_rule_eco.rst``).

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - 2.1 at 166.4 MHz
     - 2.1 at 142.63 MHz
     - 2.0 at 166.4 MHz
     - 2.0 at 142.63 MHz
     - Source
   * - Segment passes only when found, both checks and not clipped
     - yes
     - yes
     - no (clipped segments pass)
     - no
     - testbench cases ``clipfail``, ``clipcheck``, ``clipmix``, ``railpass``
   * - clk_core setup at the slow corner with 5% OCV, both modes
     - 6.009 ns: +0.096 ns
     - 7.011 ns: +0.988 ns
     - +0.096 ns
     - +0.988 ns
     - sign-off slack
   * - Hold at slow and fast, both modes
     - +0.125 ns slow, +0.081 ns fast
     - the same
     - the same
     - the same
     - sign-off slack
   * - Rewired nets, worst setup and fast hold
     - +1.802 ns, +0.359 ns
     - +2.804 ns, +0.359 ns
     - +2.271 ns, +0.202 ns
     - +3.273 ns, +0.202 ns
     - ``make eco-paths``
   * - Port budgets
     - all met; models within 5.3 ps, written SDC within 0.6 ps of the block
     - all met
     - all met
     - all met
     - sign-off sdc and slack, ``make check-views``
   * - Static IR drop at most 3% per rail
     - 0.06%
     - 0.05%
     - 0.06%
     - 0.05%
     - sign-off ir
   * - Power in the workload run
     - 21.17 mW (6.93 mW clock)
     - 18.94 mW (6.08 mW clock)
     - 21.17 mW
     - 18.94 mW
     - sign-off power
   * - Base masks unchanged
     - cells, places, orientations and fill cells as 2.0; every layer below Metal1 equal
     - the same layout
     - n/a
     - n/a
     - sign-off frozen, ``make check-base-layers``
   * - ECO size
     - 0 cells added, removed, moved or resized; 5 nets rerouted
     - the same layout
     - n/a
     - n/a
     - sign-off frozen and goals
   * - DRC and LVS of the kit, no waiver
     - no marker, LVS clean
     - the same layout
     - no marker, LVS clean
     - the same layout
     - sign-off drc, lvs
   * - Bit-exact against the reference model
     - 12 runs pass, 99.9% lines, 99.5% branches, mutants 30/30 and 20/20, the 2.0 rule planted as a fault is caught
     - the same
     - 12 runs pass, the same coverage and mutants
     - the same
     - sign-off bench, coverage, mutants, faults
   * - Final netlist equal to the RTL
     - 3,423 of 3,423 compare points against the patched RTL
     - the same netlist
     - 3,423 of 3,423
     - the same netlist
     - ``make equivalence-final``
   * - Scan: every chain shifts
     - 9 chains, 608 to 940 flops and 400
     - the same netlist
     - the same chains
     - the same netlist
     - ``tests/scan/scan_shift_tb.sv`` on the final netlist
   * - Outline, pins, pin order, clock tree
     - those of 2.0
     - the same layout
     - as frozen
     - the same layout
     - sign-off frozen


Masks: Metal1, Via1, Metal2, Via2 and Metal3 change, on five nets in the
bottom band; Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2 and every layer below Metal1 are those of 2.0. The block has no
metal fill, so the chip's fill over it must be made again on Metal1 to Metal3
(``integration.rst``).

.. list-table::
   :header-rows: 1

   * - Nets
     - 2.0 wire (um)
     - 2.1 wire (um)
   * - ``u_report.check_clipped`` (clip flag, now also to the spare)
     - 54
     - 547
   * - ``u_report.segment_fail`` (new, spare to the two loads)
     - none
     - 86
   * - ``u_report._0340_`` (not pass, now to the spare only)
     - 16
     - 74
   * - ``spare_core_ctrl_high_0``, ``spare_core_ctrl_low_0`` (ties)
     - 17, 15
     - 17, 17


Spares: one is used, ``spare_core_ctrl_8`` (``sg13g2_mux2_1``, core control's
only set, 68 to 76 um from the pass gate and its two loads). The core control keeps its other
eight gates, and the other 63 sets in 14 groups are untouched: 575 of 576
spare gates are left.

Release 2.0 is rebuilt from commit 2af75b1 by `make signoff
SIGNOFF_FLAGS=--release`: that commit's sources, constraints and flow are
those of 2.0, and the 2.0 layout built from them has the final DEF of release
2.0 (SHA-256 ``e64c405aa979...``) each time it was rebuilt in this work.


Release 2.0
-----------

Release 2.0 was built from commit b17d41b on a clean checkout with an empty
``build/`` by that commit's ``make release`` (at commit 2af75b1, `make signoff
SIGNOFF_FLAGS=--release` does the same), which ran the model's tests and the verdict runs,
rebuilt everything from synthesis to GDS, the views and the own checks, and
then the whole sign-off at each grade with ``--release``, which fails on any
open item. Both end in **SIGNOFF PASS** (30 checks passed each, every figure
equal to the recorded runs), with the same final DEF as the recorded runs, in
56 minutes (``../runs/14_release_2_0.rst``). The layout
is the one that ``make final`` builds from the sources of commit 01da688 (no
later commit changes an input of the layout), and the figures below come
from the whole sign-off runs with ``--record`` on it
(``../runs/13_grade_closure.rst``). At this size a
release runs the kit's main DRC deck alone; the extra rules ran in both
recorded runs on the same layout, with no marker.

Release 2.0 is a new layout of release 1.1's function (the clip flag
included), from synthesis to GDS, built for ``clk_core`` at 6.009 ns (166.4
MHz, the synthesizer divided by 6) and signed off on the one layout at both
6.009 ns (``signoff/korcula_rrx_166.toml``) and the specification's 7.011 ns
(``signoff/korcula_rrx.toml``). It drops in for release 1.1: ports, pin order
and every pin's place, outline, ``clk_ring``, scan shift, uncertainties and
port budgets are unchanged (``integration.rst``). The
period is set once, in ``constraints/korcula_rrx_grade.tcl``, and each
sign-off level names its grade.

To close 6.009 ns, each path class that release 1.1 left within 1 ns of
failing was fixed at its cause (``plan.rst``, 166.4 MHz grade;
``runs/12_grade_trial.rst`` and
``runs/13_grade_closure.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 RTL at 6.009 ns (placement, global route)
     - Cause
     - 2.0 (placement, global route)
   * - Bank read
     - -0.311, -0.165
     - clock to DOUT 5.61 ns derated; three banks without an early clock
     - -0.229 (ideal clocks), +0.355; every bank clocked 0.58 to 0.99 ns ahead from an ungated tree net
   * - Ready inputs
     - -0.221, -0.489
     - ready into clock gate enables and the core control
     - +0.051, +0.447; ready ends in the port registers' data selects
   * - Detector
     - -0.295, met
     - select, products, sums and compares in one cycle
     - -0.025, +0.391; each from registers
   * - Report index check and multiplier
     - -0.178, met
     - signed add and compare across the band; 58-bit carry
     - over +1 ns; range formed once, 11-bit thirds
   * - STS generator
     - -0.150, met
     - 32-bit increment, round control fanout
     - +0.299, met; S-box stage registered, counter by bytes
   * - Tap accumulators
     - -0.089, met
     - one entry register drives 288 loads
     - +0.180, met; decisions registered per group of taps
   * - Clip flag, write data
     - -0.060, met
     - 17-bit add, clamp and saturate in one cycle
     - over +1 ns; 12-bit add, clamp after the write register
   * - Readback data
     - +0.548, -0.253
     - capture register to output register across the die
     - over +1 ns; five-word queue as the register stage


.. list-table::
   :header-rows: 1

   * - Target (specification)
     - 2.0 at 166.4 MHz
     - 2.0 at 142.63 MHz
     - Release 1.1 (142.63 MHz)
     - Source
   * - clk_core, setup at the slow corner with 5% OCV, both modes
     - 6.009 ns: +0.096 ns
     - 7.011 ns: +0.988 ns
     - 7.011 ns: +0.260 ns
     - sign-off slack
   * - Hold at slow and fast, both modes
     - +0.125 ns slow, +0.081 ns fast
     - +0.125 ns slow, +0.081 ns fast
     - +0.193 ns slow, +0.078 ns fast
     - sign-off slack
   * - Port budgets: beat 2.8 ns, Ipatov 3.15 ns, report and readback 3.85 ns, ring 10.4 ns
     - all met, worst ``readback_ready`` +0.364 ns; models within 5.3 ps, written SDC within 0.4 ps of the block
     - all met, worst ``rst_core_n`` +0.993 ns
     - all met; ``report_ready`` +0.619 ns
     - sign-off sdc and slack, ``make check-views``
   * - No timing exception on the beat bus or its valid
     - none
     - none
     - none
     - ``scripts/check_beat_exceptions.py``
   * - Outline 2:1, bottom edge long, frozen at 53%
     - die 2378.88 x 1202.04 um kept; 54.02% at the floorplan, 54.10% placed with the spares
     - the same layout
     - the same outline; 53.62% placed
     - sign-off goals, ``scripts/check_floorplan.py``
   * - Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free
     - as specified
     - as specified
     - as specified
     - sign-off routing, ``make check-views``
   * - Static IR drop at most 3% per rail
     - 0.06% (0.69 mV on VSS)
     - 0.05% (0.59 mV on VSS)
     - 0.08% (0.94 mV on VDD)
     - sign-off ir
   * - At least 75% of flops behind clock gates
     - 97.2% (6,486 of 6,674)
     - the same netlist
     - 98.1% (6,554 of 6,684)
     - ``scripts/gating_fraction.py`` on the final netlist
   * - Sustained beat rate at least 62.4 MHz
     - 72.83 MHz at 96, 128 and 160 taps
     - 62.42 MHz at 96, 128 and 160 taps
     - 62.42 MHz at 96 taps
     - testbench workload run, ``make verdict``
   * - Verdict at most 1,200 cycles after the last beat (4 segments, 128 taps)
     - 343 cycles at 96 taps, 411 at 128, 479 at 160
     - the same cycles
     - 329 cycles at 96 taps
     - testbench workload run, ``make verdict``
   * - About 33,000 cells, taps 96 to 160
     - 35,960 logic cells at 96 taps (38,195 with buffers), 6,674 registers
     - the same netlist
     - 35,247 logic cells
     - sign-off size
   * - DRC and LVS of the kit, no waiver
     - no marker (862 rules), LVS clean
     - no marker (862 rules), LVS clean
     - no marker (862 rules), LVS clean
     - sign-off drc, lvs
   * - Bit-exact against the reference model
     - 12 runs pass, 99.9% lines, 99.5% branches, mutants 30/30 and 20/20
     - the same
     - 12 runs pass, 99.7% lines, 99.3% branches, mutants 30/30 and 20/20
     - sign-off bench, coverage, mutants, run with the overflow case at each grade (``../runs/15_threshold_case.rst``)
   * - Final netlist equal to the RTL
     - 3,423 of 3,423 compare points proved
     - the same netlist
     - 3,381 of 3,381
     - ``make equivalence-final``
   * - Scan: every chain shifts
     - 9 chains, 608 to 940 flops on clk_core, 400 on clk_ring
     - the same netlist
     - 9 chains, 767 to 803 and 400
     - ``tests/scan/scan_shift_tb.sv`` on the final netlist
   * - No control output unknown after reset
     - none in 400 cycles
     - the same netlist
     - none in 400 cycles
     - ``tests/reset/reset_x_tb.sv``
   * - Clock tree
     - 2.254 ns latency at slow, 0.940 ns at fast, skew figure 0.286 ns, clock slew 74.6 ps at typical, port registers within 0.126 ns (functional, slow)
     - the same tree
     - 2.006 and 0.845 ns, skew figure 0.539 ns, 75.3 ps, within 0.113 ns
     - sign-off clocks
   * - Power in the workload run
     - 21.17 mW (6.93 mW clock)
     - 18.94 mW (6.08 mW clock)
     - 18.53 mW (6.05 mW clock)
     - sign-off power
   * - Global routing overflow
     - 2 gcell edges, cleared by detailed routing
     - the same layout
     - incremental route, no violation
     - ``make grt``
   * - Hold buffers
     - 383 (4,086 um2), 176 of them on bank DIN
     - the same layout
     - 693 (7,733 um2)
     - ``flow/hold_report.tcl``
   * - Spare cells, about 1% of cell area
     - 704 cells, 7,316 um2 in 15 groups
     - the same layout
     - none
     - ``scripts/check_floorplan.py``


Spare cells: 704 cells in 64 sets (two inverters, a buffer, two NAND2, two
NOR2, an XOR2 and a MUX2 with their tie cells) in 15 groups, one in every
unit's region, 7,316 um2 or 1% of the cell area, inputs tied, outputs open,
named ``spare_*`` (``plan.rst``, Spare cells). There are no
spare flops, so a 2.x change that needs state needs a base-layer change.

Releases 1.0 and 1.1
--------------------

Releases 1.0 and 1.1 are rebuilt from commit c55a785, which holds the 1.0
sources, the clip flag as the patch ``eco/clip_flag.patch``, the ECO's sign-off
configuration and its make targets. On a clean checkout of c55a785 with an
empty ``build/``, ``make release`` rebuilds release 1.0 from synthesis to GDS,
applies the ECO to it and signs both off in 52 minutes, with **SIGNOFF PASS**
at both (``../runs/11_release_1_1.rst``). Release 1.1 added the clip flag to
the routed 1.0 layout as a functional ECO (``../runs/10_eco_clip_flag.rst``);
its figures stand beside release 2.0's above, and its layout picture is
``layout_eco.png``.
