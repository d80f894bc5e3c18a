# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. It is one flat hard block inside a 2:1 outline, at the
specification's 142.63 MHz and, from release 2.0, at its 166.4 MHz grade.
From release 2.1 a segment whose CIR was clamped at a rail fails the
consistency check.

Main holds the release 2.1 function on the release 2.0 flow. Its layout is
not a release: releases 2.1 and 2.0 are rebuilt from commit 2af75b1 (see
Earlier releases), and the next layout to be released is 3.0.

![Routed block of release 2.1 drawn from its cells: eight banks (dark blue) in three tile rows with their slices (light blue) below; the detector (dark violet), STS generator (light violet) and ring interface (green) in the free third; port logic (amber) along the bottom edge; the spare cell sets (crimson) in every unit; the one spare that release 2.1 wires (green, bottom band at x = 510 um) and the five nets it routes again (black), from the clip register at x = 940 um to the spare and on to the pass logic](doc/layout_2_1.png)

The picture is drawn from the cells of the routed block of release 2.1
(`make picture-metal-eco`), with the spare it wired and the nets it routed
again marked; fill, other routing and the power grid are left out. Release
2.0's picture is [doc/layout.png](doc/layout.png).

## Main

The RTL, model, testbench and cases on main are exactly the sources of
release 2.1: the patch that release 2.1's build applied to a copy of the 2.0
sources is now applied in place, and at commit edeac6c a diff against that
copy found nothing in `rtl/`, `model/`, `tb/` or `tests/cases/`. The
testbench has since gained its end line and the bad case `workload_bad`. The constraints and the flow
are those of release 2.0. `make final` builds a new layout of these sources,
which is not a release. Release 3.0 is planned as a new layout of the 2.1
function at both grades, in the frozen outline, that draws less power and
needs fewer cells ([doc/plan.rst](doc/plan.rst), Release 3.0: power and
area).

Main's sources through the 2.0 flow to global routing, commit 1f92765
([runs/21_baseline_3_0.rst](runs/21_baseline_3_0.rst)):

| Figure | Main at global routing | Release 2.0 layout |
|---|---|---|
| Setup, slow corner, functional mode | +0.355 ns at 6.009 ns, +1.357 ns at 7.011 ns | +0.355 ns at 6.009 ns |
| Hold, fast corner, as sign-off times it | +0.029 ns | +0.060 ns (flow's report) |
| Cells and cell area | 46,158 cells, 811,824 um2 | 45,845 cells, 809,495 um2 |
| Hold buffers | 549, 249 of them on the banks' `B_DIN` and 132 on the port inputs to the ingress | 383 (final) |
| Floorplan utilization, placed with spares | 53.99%, 54.06% | 54.02%, 54.10% |
| Global routing overflow | 11 gcell edges | 2 gcell edges |

Sign-off's mutant draw on main has no mutant on the clipped term of the pass
rule, so both grades' configurations plant release 2.0's pass as a fault
(`tests/faults/clip_term_removed.patch`), which the bench must catch. On
commit edeac6c, `make bench` passed at both grades: 12 runs (16 items),
lines 1,135 of 1,136, branches 616 of 619, mutants 30 of 30 and 20 of 20,
and the planted fault caught, with a pulse rate of 72.83 MHz at 6.009 ns and
62.42 MHz at 7.011 ns and a verdict 343 cycles after the last beat. With the
end line, the CI run on commit 02761f4 passed the same checks at both grades.

## Release 2.1

Release 2.1 changes one rule of release 2.0: a segment passes only when it was
found, its index and amplitude checks hold and its clip flag (segment word bit
53) is clear. Bit 54, the verdict's bits 59:56 and 55 and `STATUS.pass` follow
([doc/interface.rst](doc/interface.rst)). Ports, protocols, latencies, the
other fields and both grades are unchanged. The change is made in metal on
the routed 2.0 layout with one of its spare cells, so 2.1 reuses every base
mask of 2.0 ([doc/plan.rst](doc/plan.rst), Release 2.1 ECO).

At commit 2af75b1 the 2.1 sources are the patch `eco/clip_fail.patch` on the
2.0 sources (RTL, model, testbench and cases), which make applies to a copy
in `build/korcula_rrx_eco/src`; main now holds them in place. The layout
change is `eco/clip_fail.tcl`, which finds by query the one gate that forms the pass in
the 2.0 netlist, proves that no other register or port carries a copy of it,
and wires a spare multiplexer between it and its loads, and
`flow/eco_metal_route.tcl`, which routes only the five changed nets on Metal1
to Metal3 while every other wire is held. No cell is added, removed, moved or
resized.

Release 2.1 was built from commit b3a3209 on a clean checkout with an empty
`build/` by `make release`, which ran the model's tests of main and of the
patched copy and the verdict runs, rebuilt release 2.0 from synthesis to GDS
with its views (final DEF equal to release 2.0's, SHA-256 `e64c405aa979...`),
made the change, built the views of 2.1, ran the change's own checks, and
then the whole sign-off at each grade with `--release`, which fails on any
open item. Both end in **SIGNOFF PASS** (32 checks passed each, every figure
equal to the recorded runs) in 73 minutes
([runs/18_release_2_1.rst](runs/18_release_2_1.rst)). The figures below
come from commit b3a3209: the release run, and the runs that recorded them
with DRC and LVS (the kit's extra rules included) in a run of their own on
the same layout ([runs/17_clip_rule_eco.rst](runs/17_clip_rule_eco.rst)).

| Target (specification) | 2.1 at 166.4 MHz | 2.1 at 142.63 MHz | 2.0 at 166.4 MHz | 2.0 at 142.63 MHz | Source |
|---|---|---|---|---|---|
| Segment passes only when found, both checks and not clipped | yes | yes | no (clipped segments pass) | no | testbench cases `clipfail`, `clipcheck`, `clipmix`, `railpass` |
| clk_core setup at the slow corner with 5% OCV, both modes | 6.009 ns: +0.096 ns | 7.011 ns: +0.988 ns | +0.096 ns | +0.988 ns | sign-off slack |
| Hold at slow and fast, both modes | +0.125 ns slow, +0.081 ns fast | the same | the same | the same | sign-off slack |
| Rewired nets, worst setup and fast hold | +1.802 ns, +0.359 ns | +2.804 ns, +0.359 ns | +2.271 ns, +0.202 ns | +3.273 ns, +0.202 ns | `make eco-paths` |
| Port budgets | all met; models within 5.3 ps, written SDC within 0.6 ps of the block | all met | all met | all met | sign-off sdc and slack, `make check-views` |
| Static IR drop at most 3% per rail | 0.06% | 0.05% | 0.06% | 0.05% | sign-off ir |
| Power in the workload run | 21.17 mW (6.93 mW clock) | 18.94 mW (6.08 mW clock) | 21.17 mW | 18.94 mW | sign-off power |
| Base masks unchanged | cells, places, orientations and fill cells as 2.0; every layer below Metal1 equal | the same layout | n/a | n/a | sign-off frozen, `make check-base-layers` |
| ECO size | 0 cells added, removed, moved or resized; 5 nets rerouted | the same layout | n/a | n/a | sign-off frozen and goals |
| DRC and LVS of the kit, no waiver | no marker, LVS clean | the same layout | no marker, LVS clean | the same layout | sign-off drc, lvs |
| Bit-exact against the reference model | 12 runs pass, 99.9% lines, 99.5% branches, mutants 30/30 and 20/20, the 2.0 rule planted as a fault is caught | the same | 12 runs pass, the same coverage and mutants | the same | sign-off bench, coverage, mutants, faults |
| Final netlist equal to the RTL | 3,423 of 3,423 compare points against the patched RTL | the same netlist | 3,423 of 3,423 | the same netlist | `make equivalence-final` |
| Scan: every chain shifts | 9 chains, 608 to 940 flops and 400 | the same netlist | the same chains | the same netlist | `tests/scan/scan_shift_tb.sv` on the final netlist |
| Outline, pins, pin order, clock tree | those of 2.0 | the same layout | as frozen | the same layout | sign-off frozen |

Masks: Metal1, Via1, Metal2, Via2 and Metal3 change, on five nets in the
bottom band; Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2 and every layer below Metal1 are those of 2.0. The block has no
metal fill, so the chip's fill over it must be made again on Metal1 to Metal3
([doc/integration.rst](doc/integration.rst)).

| Nets | 2.0 wire (um) | 2.1 wire (um) |
|---|---|---|
| `u_report.check_clipped` (clip flag, now also to the spare) | 54 | 547 |
| `u_report.segment_fail` (new, spare to the two loads) | none | 86 |
| `u_report._0340_` (not pass, now to the spare only) | 16 | 74 |
| `spare_core_ctrl_high_0`, `spare_core_ctrl_low_0` (ties) | 17, 15 | 17, 17 |

Spares: one is used, `spare_core_ctrl_8` (`sg13g2_mux2_1`, core control's
only set, 68 to 76 um from the pass gate and its two loads). The core control keeps its other
eight gates, and the other 63 sets in 14 groups are untouched: 575 of 576
spare gates are left.

Release 2.0 is rebuilt from commit 2af75b1 by `make signoff
SIGNOFF_FLAGS=--release`: that commit's sources, constraints and flow are
those of 2.0, and the 2.0 layout built from them has the final DEF of release
2.0 (SHA-256 `e64c405aa979...`) each time it was rebuilt in this work.


## Release 2.0

Release 2.0 was built from commit b17d41b on a clean checkout with an empty
`build/` by that commit's `make release` (at commit 2af75b1, `make signoff
SIGNOFF_FLAGS=--release` does the same), which ran the model's tests and the verdict runs,
rebuilt everything from synthesis to GDS, the views and the own checks, and
then the whole sign-off at each grade with `--release`, which fails on any
open item. Both end in **SIGNOFF PASS** (30 checks passed each, every figure
equal to the recorded runs), with the same final DEF as the recorded runs, in
56 minutes ([runs/14_release_2_0.rst](runs/14_release_2_0.rst)). The layout
is the one that `make final` builds from the sources of commit 01da688 (no
later commit changes an input of the layout), and the figures below come
from the whole sign-off runs with `--record` on it
([runs/13_grade_closure.rst](runs/13_grade_closure.rst)). At this size a
release runs the kit's main DRC deck alone; the extra rules ran in both
recorded runs on the same layout, with no marker.

Release 2.0 is a new layout of release 1.1's function (the clip flag
included), from synthesis to GDS, built for `clk_core` at 6.009 ns (166.4
MHz, the synthesizer divided by 6) and signed off on the one layout at both
6.009 ns (`signoff/korcula_rrx_166.toml`) and the specification's 7.011 ns
(`signoff/korcula_rrx.toml`). It drops in for release 1.1: ports, pin order
and every pin's place, outline, `clk_ring`, scan shift, uncertainties and
port budgets are unchanged ([doc/integration.rst](doc/integration.rst)). The
period is set once, in `constraints/korcula_rrx_grade.tcl`, and each
sign-off level names its grade.

To close 6.009 ns, each path class that release 1.1 left within 1 ns of
failing was fixed at its cause ([doc/plan.rst](doc/plan.rst), 166.4 MHz grade;
[runs/12_grade_trial.rst](runs/12_grade_trial.rst) and
[runs/13_grade_closure.rst](runs/13_grade_closure.rst)):

| Class | 1.1 RTL at 6.009 ns (placement, global route) | Cause | 2.0 (placement, global route) |
|---|---|---|---|
| Bank read | -0.311, -0.165 | clock to DOUT 5.61 ns derated; three banks without an early clock | -0.229 (ideal clocks), +0.355; every bank clocked 0.58 to 0.99 ns ahead from an ungated tree net |
| Ready inputs | -0.221, -0.489 | ready into clock gate enables and the core control | +0.051, +0.447; ready ends in the port registers' data selects |
| Detector | -0.295, met | select, products, sums and compares in one cycle | -0.025, +0.391; each from registers |
| Report index check and multiplier | -0.178, met | signed add and compare across the band; 58-bit carry | over +1 ns; range formed once, 11-bit thirds |
| STS generator | -0.150, met | 32-bit increment, round control fanout | +0.299, met; S-box stage registered, counter by bytes |
| Tap accumulators | -0.089, met | one entry register drives 288 loads | +0.180, met; decisions registered per group of taps |
| Clip flag, write data | -0.060, met | 17-bit add, clamp and saturate in one cycle | over +1 ns; 12-bit add, clamp after the write register |
| Readback data | +0.548, -0.253 | capture register to output register across the die | over +1 ns; five-word queue as the register stage |

| Target (specification) | 2.0 at 166.4 MHz | 2.0 at 142.63 MHz | Release 1.1 (142.63 MHz) | Source |
|---|---|---|---|---|
| clk_core, setup at the slow corner with 5% OCV, both modes | 6.009 ns: +0.096 ns | 7.011 ns: +0.988 ns | 7.011 ns: +0.260 ns | sign-off slack |
| Hold at slow and fast, both modes | +0.125 ns slow, +0.081 ns fast | +0.125 ns slow, +0.081 ns fast | +0.193 ns slow, +0.078 ns fast | sign-off slack |
| Port budgets: beat 2.8 ns, Ipatov 3.15 ns, report and readback 3.85 ns, ring 10.4 ns | all met, worst `readback_ready` +0.364 ns; models within 5.3 ps, written SDC within 0.4 ps of the block | all met, worst `rst_core_n` +0.993 ns | all met; `report_ready` +0.619 ns | sign-off sdc and slack, `make check-views` |
| No timing exception on the beat bus or its valid | none | none | none | `scripts/check_beat_exceptions.py` |
| Outline 2:1, bottom edge long, frozen at 53% | die 2378.88 x 1202.04 um kept; 54.02% at the floorplan, 54.10% placed with the spares | the same layout | the same outline; 53.62% placed | sign-off goals, `scripts/check_floorplan.py` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified | as specified | as specified | sign-off routing, `make check-views` |
| Static IR drop at most 3% per rail | 0.06% (0.69 mV on VSS) | 0.05% (0.59 mV on VSS) | 0.08% (0.94 mV on VDD) | sign-off ir |
| At least 75% of flops behind clock gates | 97.2% (6,486 of 6,674) | the same netlist | 98.1% (6,554 of 6,684) | `scripts/gating_fraction.py` on the final netlist |
| Sustained beat rate at least 62.4 MHz | 72.83 MHz at 96, 128 and 160 taps | 62.42 MHz at 96, 128 and 160 taps | 62.42 MHz at 96 taps | testbench workload run, `make verdict` |
| Verdict at most 1,200 cycles after the last beat (4 segments, 128 taps) | 343 cycles at 96 taps, 411 at 128, 479 at 160 | the same cycles | 329 cycles at 96 taps | testbench workload run, `make verdict` |
| About 33,000 cells, taps 96 to 160 | 35,960 logic cells at 96 taps (38,195 with buffers), 6,674 registers | the same netlist | 35,247 logic cells | sign-off size |
| DRC and LVS of the kit, no waiver | no marker (862 rules), LVS clean | no marker (862 rules), LVS clean | no marker (862 rules), LVS clean | sign-off drc, lvs |
| Bit-exact against the reference model | 12 runs pass, 99.9% lines, 99.5% branches, mutants 30/30 and 20/20 | the same | 12 runs pass, 99.7% lines, 99.3% branches, mutants 30/30 and 20/20 | sign-off bench, coverage, mutants, run with the overflow case at each grade ([runs/15_threshold_case.rst](runs/15_threshold_case.rst)) |
| Final netlist equal to the RTL | 3,423 of 3,423 compare points proved | the same netlist | 3,381 of 3,381 | `make equivalence-final` |
| Scan: every chain shifts | 9 chains, 608 to 940 flops on clk_core, 400 on clk_ring | the same netlist | 9 chains, 767 to 803 and 400 | `tests/scan/scan_shift_tb.sv` on the final netlist |
| No control output unknown after reset | none in 400 cycles | the same netlist | none in 400 cycles | `tests/reset/reset_x_tb.sv` |
| Clock tree | 2.254 ns latency at slow, 0.940 ns at fast, skew figure 0.286 ns, clock slew 74.6 ps at typical, port registers within 0.126 ns (functional, slow) | the same tree | 2.006 and 0.845 ns, skew figure 0.539 ns, 75.3 ps, within 0.113 ns | sign-off clocks |
| Power in the workload run | 21.17 mW (6.93 mW clock) | 18.94 mW (6.08 mW clock) | 18.53 mW (6.05 mW clock) | sign-off power |
| Global routing overflow | 2 gcell edges, cleared by detailed routing | the same layout | incremental route, no violation | `make grt` |
| Hold buffers | 383 (4,086 um2), 176 of them on bank DIN | the same layout | 693 (7,733 um2) | `flow/hold_report.tcl` |
| Spare cells, about 1% of cell area | 704 cells, 7,316 um2 in 15 groups | the same layout | none | `scripts/check_floorplan.py` |

Spare cells: 704 cells in 64 sets (two inverters, a buffer, two NAND2, two
NOR2, an XOR2 and a MUX2 with their tie cells) in 15 groups, one in every
unit's region, 7,316 um2 or 1% of the cell area, inputs tied, outputs open,
named `spare_*` ([doc/plan.rst](doc/plan.rst), Spare cells). There are no
spare flops, so a 2.x change that needs state needs a base-layer change.

## Status

Release 2.1 is the production block, signed off at both grades on the
metal-only change of the 2.0 layout (see Release 2.1 above, and
[runs/17_clip_rule_eco.rst](runs/17_clip_rule_eco.rst) and
[runs/18_release_2_1.rst](runs/18_release_2_1.rst)); it is rebuilt from
commit 2af75b1. No sign-off item is pending: there is no `signoff/pending`,
and `tb/pending` is empty.

Main holds the 2.1 sources in place, and its bench, mutants, coverage and
planted fault pass at both grades (see Main). A failed check in a testbench
run prints an `ERROR` line and counts, and the run ends in `BENCH FAIL` with
the count of errors and a non-zero exit status, or in `BENCH PASS` only when
no check failed, the watchdog and the end-of-run checks included, in
sign-off's Verilator runs as in the simulator. `make check-bench-end`, part
of `make ci`, runs the bad case `workload_bad` (one report word one off) and
the good one and must see both outcomes
([runs/19_bench_end_line.rst](runs/19_bench_end_line.rst)). The testbench
and its cases stay as they are for release 3.0: `tb/` is that of commit
8c5a25b and the bench's cases those of commit 0f43e33 (later files in
`tests/cases` are the power split's bad inputs).

The power of the routed 2.1 block is split by unit, kind of cell, clock
network and gate with `make power-split`, at the typical corner on the
workload run's activity ([runs/20_power_split.rst](runs/20_power_split.rst)):
21.05 mW at 6.009 ns and 18.83 mW at 7.011 ns, 0.6% under sign-off's 21.17
and 18.94 mW, with the clock network 57% of it and the tap accumulators 44%.
The timing tool, and so sign-off, counts the banks' accesses at about 8% of
their energy, because each bank ties MEN to REN or WEN and the tool takes the
pins as independent. Counted edge by edge, the banks draw 5.99 mW and the
block about 26.4 mW at 6.009 ns (23.6 mW at 7.011 ns). The tool also counts
a flop's clock pin at about 1.7 times what the cell's tables give state by
state (0.0361 against 0.0216 pJ a cycle, one flop worked by hand), so the
registers' clock pins draw about 3.0 mW rather than 5.1 mW. The power
differs strongly between the phases of the run: the beat phase (7 beats in 16
cycles) draws 38.2 mW at 6.009 ns and 32.8 mW at 7.011 ns as the tool counts
(48.2 and 41.4 mW with the banks counted), and the cycles before the first
beat and after the last 7.3 and 10.7 mW at 6.009 ns. Scaled from sign-off's
0.06%, the static IR drop of the beat phase would be about 0.10% (an
estimate, no grid analysis was run at that activity).

The plan for release 3.0 ([doc/plan.rst](doc/plan.rst), Release 3.0: power
and area) works through branch gates above each slice's gates, gated upper
halves of the tap accumulators, gates for the other units' ungated flops and
low-duty families, the tree's limits, the banks' accesses, the hold buffers
at their causes and shared tie cells at the banks, and estimates about 19.0
mW at 6.009 ns and 17.0 mW at 7.011 ns in the workload as the tool counts
(about 10% less; about 7% less counted physically), about 2.5 mW less in the
beat phase, and about 1,490 fewer cells. Its review gave DR-46 to DR-58
([doc/design_review.rst](doc/design_review.rst)), each fixed in the plan with
the run or assertion that will cover it. The baseline for 3.0 is main's
sources through the 2.0 flow to global routing (see Main).

Still open, or not checked:

* Sign-off's power figure counts the banks' accesses at about 8% of their
  energy and, as far as its sequential figure agrees with ours, the flops'
  clock pins at about 1.7 times theirs (above). No limit is set on power, so
  sign-off passes; the figures of `make power-split` with the banks counted
  and the flops by the tables are the ones to give integration, and the
  beat phase's for the supply.
* The baseline for 3.0 leaves 11 gcell edges over capacity at global routing,
  10 of them in the bottom band, and 549 hold buffers; it was not routed
  further.
* The floorplan utilization of main's baseline is 53.99%, inside 53 +- 1% by
  0.01 point (2.1: 54.02%, 54.10% placed with the spares). The plan's
  changes would take it to about 54.3% on today's count; the plan counts it
  without synthesis's fanout buffers, which placement removes, and reports
  both.
* The chip's metal fill over the block must be made again on Metal1 to
  Metal3 for 2.1; the block carries no fill and its DRC does not check
  density.
* The project has no capture patterns, so no test set is shown to reach 2.1's
  spare multiplexer, and its A1, tied high, cannot be tested stuck at 1.
* The post-route stage and sign-off scale one nominal extraction by 1.12 and
  0.88. The kit's own corner rule files (`make extraction-corners`) give 2.3
  times the capacitance (max) and -0.005 ns of fast hold (min) on the 2.0
  layout, so neither is used.
* Sign-off's RTL comparison rests on random cycles for 31 compare points (the
  detector's cross products); `make equivalence-final` proves all 3,423.
* The bench list holds twelve runs, the most that sign-off allows. The
  longest runs end at 427 us of the 500 us watchdog, and the case files take
  911 KB of the 1 MB that the model's tests allow. Since the end line each of
  sign-off's bench checks takes about 6 minutes instead of 2, most of it in
  building the testbench, and a mutant run that fails now runs on to its end
  line (or its 100th error). The end line's watchdog and error limit were
  shown in the simulator only.
* Not checked: the typical corner against the views, a top routed against the
  abstract, and the kit's stricter antenna deck.

## Earlier releases

Releases 1.0 and 1.1 are rebuilt from commit c55a785, which holds the 1.0
sources, the clip flag as the patch `eco/clip_flag.patch`, the ECO's sign-off
configuration and its make targets. On a clean checkout of c55a785 with an
empty `build/`, `make release` rebuilds release 1.0 from synthesis to GDS,
applies the ECO to it and signs both off in 52 minutes, with **SIGNOFF PASS**
at both ([runs/11_release_1_1.rst](runs/11_release_1_1.rst)). Release 1.1
added the clip flag to the routed 1.0 layout as a functional ECO
([runs/10_eco_clip_flag.rst](runs/10_eco_clip_flag.rst)); its figures stand
beside release 2.0's above, and its layout picture is
[doc/layout_eco.png](doc/layout_eco.png).

Releases 2.0 and 2.1 are rebuilt from commit 2af75b1, the last commit of
release 2.1, whose sources are 2.0's with the 2.1 change as a patch. On a
clean checkout of 2af75b1 with an empty `build/`, `make release` rebuilds
release 2.0 from synthesis to GDS, makes the 2.1 change in metal on it, runs
its own checks and signs off both grades of 2.1 with `--release`
([runs/18_release_2_1.rst](runs/18_release_2_1.rst), on the release commit
b3a3209, whose files differ from 2af75b1's only in the README), and `make
signoff SIGNOFF_FLAGS=--release` signs off release 2.0 itself.

The functional and the metal-only ECO stages stay on main for later changes
(`make eco-final ECO_PATCH=... ECO_CONFIG=...` on a routed database when the
change needs the base layers, `make eco-metal-signoff ECO_PATCH=...
ECO_METAL_EDIT=... ECO_CONFIG=... ECO_CONFIG_166=...` when spare cells can
make it).

The records of every run that decided something are in
[runs/](runs/README.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, sign-off's lock, design, bench, mutant, coverage
and fault checks at 7.011 ns and its lock, design, bench and fault checks at
6.009 ns (`make bench` draws the mutants and measures coverage at both
grades), synthesis, the
floorplan, placement with scan stitching, spare cells and repair at 6.009 ns,
equivalence of the placed netlist with the RTL, sign-off's early check of the
constraints on the placed DEF at both grades, the floorplan, spare and scan
check, the clock-gating share, the beat-bus exception check, the scan shift
and reset checks, each own check on its bad input, and the verdict runs at
128 and 160 taps, and `make check-bench-end`, which must see the bench fail on
a bad case and pass on the good one. A clean clone of commit 4f80ea6 with an
empty `HOME` passed it through `.ci/run` in 32 minutes on 8 cores, most of it
in sign-off's bench checks, each of which builds the testbench anew (about
6 minutes a check since the end line; 2 before). Commit 02761f4, which still
drew the mutants at both grades in CI, passed in 40 minutes.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and its cell count |
| `make floorplan place` | floorplan, power grid, scan swap, placement and stitching |
| `make cts grt route eco final` | clock tree, global and detailed routing, the post-route stage, fill and GDS |
| `make views check-views` | hand-off views ([doc/integration.rst](doc/integration.rst)) and their checks |
| `make grt-timing` | slack of the globally routed database at both grades, modes and corners |
| `make power-split POWER_BUILD_DIR=... POWER_GRADE=166` | the workload on the routed netlist, its activity, and the power split by unit, kind, clock network, gate and phase (`POWER_FROM_NS`, `POWER_TO_NS`) |
| `make check-bench-end` | the testbench on a bad case, which must end in `BENCH FAIL`, and on the good one |
| `make signoff` | main's layout (not a release): the own checks and the whole sign-off at 6.009 ns and at 7.011 ns |
| `make eco-metal-final eco-metal-checks eco-metal-signoff ECO_PATCH=... ECO_METAL_EDIT=... ECO_CONFIG=... ECO_CONFIG_166=...` | a metal-only change: the patched sources and their synthesis, the change's script on the routed database, the route of the changed nets, GDS and views; its own checks; its sign-off at both grades (release 2.1's settings are `RELEASE_ECO` in the Makefile of commit 2af75b1) |
| `make eco-paths`, `make check-base-layers` | in a metal-only change's build: slack through each rewired net in the change and its start; the XOR of every layer against the start's GDS |
| `make picture-metal-eco` | the picture of a metal-only change with the wired spares and the rerouted nets marked |
| `make eco-final ECO_PATCH=... ECO_CONFIG=...` | a functional ECO, for a change that needs the base layers: the patched sources, their synthesis, the ECO stage on the routed database, repair, fill, GDS and views |
| `make eco-checks eco-bench` | the own checks on a functional ECO's layout; the patched model's tests, bench, mutants, coverage and faults |
| `make picture-eco` | the picture of a functional ECO with the added cells marked |
| `make verdict` | the workload at 128 and 160 taps in the simulator at 6.009 ns (`CORE_GRADE=142` for 7.011 ns) |
| `make extraction-corners` | the routed block timed with the kit's corner extraction rules |
| `make sim TEST=workload` | one testbench run in the simulator |

Results go to `build/`, which is best a link to a cache folder. Every stage
saves its database and reruns only when its inputs change in content.

The project needs the installed `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the plan ([plan.rst](doc/plan.rst)), the port and register specification ([interface.rst](doc/interface.rst)), the design review ([design_review.rst](doc/design_review.rst)), integration notes and the pin order |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | testbench cases and the own checks' benches and bad inputs |
| `constraints/` | SDC of the functional and scan shift modes, and the grade file that sets `clk_core`'s period |
| `flow/` | floorplan generator and layout hooks and settings |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration of each grade, locked limits and open items |
| `designs/` | the design description of the 166.4 MHz grade for sign-off |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
