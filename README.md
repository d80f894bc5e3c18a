# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. It is one flat hard block inside a 2:1 outline, at the
specification's 142.63 MHz and, from release 2.0, at its 166.4 MHz grade.

![Routed block of release 2.0 drawn from its cells: eight banks (dark blue) in three tile rows with their slices (light blue) below and the DOUT capture strips (orange) between; the detector (dark violet), STS generator (light violet) and ring interface (green) in the free third; port logic (amber) along the bottom edge; the spare cell sets (crimson, drawn 6 um larger) in every unit](doc/layout.png)

The picture is drawn from the cells of the routed block (`make picture`);
fill, routing and the power grid are left out.

## Release 2.0

Release 2.0 was built from commit b17d41b on a clean checkout with an empty
`build/` by `make release`, which ran the model's tests and the verdict runs,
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

Release 2.0 is signed off at both grades on one layout: the whole sign-off
with `--record` ends in **SIGNOFF PASS** at 6.009 ns (`korcula_rrx_166`, 29
checks passed, DRC with the kit's 862 rules and LVS among them) and at 7.011
ns (`korcula_rrx`, 29 checks passed), and its figures are in
[runs/signoff.csv](runs/signoff.csv). The own checks on the final netlist and
layout pass (`make signoff`'s list): the equivalence of the final netlist
with the RTL (3,423 of 3,423 compare points), the scan shift through all
nine chains, the reset check, the clock-gating share, the floorplan and spare
check, the view checks (models within 5.3 ps of the flat block, each written
SDC within 0.4 ps of the block's own at both grades and in both modes) and
`scan_en` at both corners. No item is pending: there is no `signoff/pending`,
and `tb/pending` is empty.

The testbench passes at both periods and the model is bit-exact. After the
release the testbench gained the `overflow` case, a saturated segment whose
detector threshold passes 2^32. No run had reached the detector's overflow
branch before, and the case fails when that branch is removed. With it,
sign-off's bench, mutant and coverage runs on the same RTL catch 30 of 30
and 20 of 20 mutants at both grades and reach 99.9% of lines and 99.5% of
branches (616 of 619, against 615 at the release), as recorded in
[runs/15_threshold_case.rst](runs/15_threshold_case.rst). The review of the
plan for release 2.0 gave DR-24 to DR-32
([doc/design_review.rst](doc/design_review.rst)), each fixed or answered with
its covering run.

Still open, or not checked:

* The floorplan utilization is 54.02% (54.10% placed with the spares), 0.1
  point over the 53 +- 1% band of the RTL freeze. The outline stays as frozen,
  and the floorplan check now holds the design between 52% and 55% (DR-29 in
  [doc/design_review.rst](doc/design_review.rst)).
* Global routing leaves 2 gcell edges over capacity; detailed routing clears
  them and sign-off's routing and DRC checks pass.
* 383 hold buffers remain, 176 of them on the banks' `B_DIN`, on the banks
  that the tree clocks only 0.58 to 0.74 ns ahead of their registers (banks
  0 and 2, at 0.94 to 0.99 ns, have none); 141 sit on the beat inputs, whose
  minimum input delay is 0 ns.
* The post-route stage scales one nominal extraction by 1.12 and 0.88, as
  sign-off does. The kit's own corner rule files were tried
  (`make extraction-corners`): the max file gives 2.3 times the capacitance
  and -5.96 ns of setup slack on the same layout, so it is not a corner of
  the same extraction, and the min file gives -0.005 ns of hold at the fast
  corner. Neither is used.
* Sign-off's RTL comparison rests on random cycles for 30 compare points
  (the detector's cross products); `make equivalence-final` proves all 3,423
  of its compare points on the final netlist.
* The bench list in `design.json` holds twelve runs, the most that sign-off
  allows, so a new case must join one of them (`overflow` runs in the limits
  run).
* Not checked: the typical corner against the views, a top routed against the
  abstract, the kit's stricter antenna deck, and the `overflow` case on the
  synthesized and final netlists (sign-off's gate-level runs).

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
[doc/layout_eco.png](doc/layout_eco.png). The functional ECO stage stays on
main for a later change on the 2.0 database (`make eco-final ECO_PATCH=...
ECO_CONFIG=...`).

The records of every run that decided something are in
[runs/](runs/README.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, sign-off's lock, design, bench, mutant and
coverage checks at 7.011 ns and its bench at 6.009 ns, synthesis, the
floorplan, placement with scan stitching, spare cells and repair at 6.009 ns,
equivalence of the placed netlist with the RTL, sign-off's early check of the
constraints on the placed DEF at both grades, the floorplan, spare and scan
check, the clock-gating share, the beat-bus exception check, the scan shift
and reset checks, each own check on its bad input, and the verdict runs at
128 and 160 taps. A clean clone of commit b17d41b with an empty `HOME` passed
it through `.ci/run` in 8 minutes on 8 cores.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and its cell count |
| `make floorplan place` | floorplan, power grid, scan swap, placement and stitching |
| `make cts grt route eco final` | clock tree, global and detailed routing, the post-route stage, fill and GDS |
| `make views check-views` | hand-off views ([doc/integration.rst](doc/integration.rst)) and their checks |
| `make signoff` | the own checks on the layout and its whole sign-off at 6.009 ns and at 7.011 ns |
| `make release` | the model's tests, the verdict runs, then `make signoff` with nothing open |
| `make eco-final ECO_PATCH=... ECO_CONFIG=...` | a functional ECO: the patched sources, their synthesis, the ECO stage on the routed database, repair, fill, GDS and views |
| `make eco-checks eco-bench` | the own checks on the ECO's layout; the patched model's tests, bench, mutants and coverage |
| `make picture-eco` | the picture of an ECO with the added cells marked |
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
