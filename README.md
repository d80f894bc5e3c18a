# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. It is one flat hard block at 142.63 MHz inside a 2:1 outline.

![Routed block drawn from its cells: eight banks (dark blue) in three tile rows with their slices (light blue) below and the DOUT capture strips (orange) between; the detector (dark violet), STS generator (light violet) and ring interface (green) in the free third; port logic (amber) along the bottom edge](doc/layout.png)

The picture is drawn from the cells of the routed block (`make picture`);
fill, routing and the power grid are left out.

## Sources on main

The sources on main hold the function of release 1.1: the clip flag of the
segment word (bit 53, [doc/interface.rst](doc/interface.rst)) is now part of
the RTL, model, testbench and cases, and `make` builds it from synthesis as a
new layout. Main is on its way to release 2.0, the 166.4 MHz grade, and its
layout is not signed off yet.

Releases 1.0 and 1.1 are rebuilt from commit c55a785, which still holds the
1.0 sources, the clip flag as the patch `eco/clip_flag.patch`, the ECO's
sign-off configuration and its make targets. On a clean checkout of c55a785
with an empty `build/`, `make release` rebuilds release 1.0 from synthesis to
GDS, applies the ECO to it and signs both off
([runs/11_release_1_1.rst](runs/11_release_1_1.rst)). The functional ECO
stage stays on main for a later change (`make eco-final ECO_PATCH=...
ECO_CONFIG=...`).

## Release 1.1

Release 1.1 was built from commit 07304cc on a clean checkout with an empty
`build/` by `make release`, which rebuilt release 1.0 from synthesis to GDS,
applied the ECO to it, ran the own checks on both and then the whole
sign-off of each with `--release`, which fails on any open item. Both end in
**SIGNOFF PASS** (release 1.0: 30 checks passed; the ECO: 31, frozen among
them), with the same two final DEFs as the recorded runs, in 52 minutes
([runs/11_release_1_1.rst](runs/11_release_1_1.rst)).

Release 1.1 added the clip flag to the routed layout of release 1.0 as a
functional ECO: the 33 new registers and their fan-in cones were brought into
the routed 1.0 database by register name, legalized with every start cell
locked, stitched into the scan chains and routed incrementally
([doc/plan.rst](doc/plan.rst), Release 1.1 ECO; run record
[runs/10_eco_clip_flag.rst](runs/10_eco_clip_flag.rst)).

![The release 1.1 layout: the release 1.0 units as above, with the 1,204 cells that the ECO added drawn 4 um larger in crimson, mostly under the banks' DOUT capture strips and a few in the bottom band towards the report unit](doc/layout_eco.png)

| ECO target | Estimate | Bound | Measured | Source |
|---|---|---|---|---|
| Cells added | 2,000 | 2,500 | 1,204 | sign-off frozen, ECO record run |
| Cells removed | 1,300 | 2,500 | 2 (fill is not counted) | sign-off frozen, ECO record run |
| Cells moved | 0 | 0 | 0 | sign-off frozen, ECO record run |
| Cells resized | 0 | 20 | 0 | sign-off frozen, ECO record run |
| Nets rerouted | 1,850 | 2,500 | 1,885 | sign-off frozen, ECO record run |

The ECO's whole sign-off run with `--record`, on the layout that `make
eco-final` built from commit 4662498, ends in **SIGNOFF PASS** (30 checks
passed; frozen, goals, DRC with 862 rules and LVS among them), and its
figures are in [runs/signoff.csv](runs/signoff.csv) under `korcula_rrx_eco`.

## Release 1.0

Release 1.0 was built from commit fbfbfe1 on a clean checkout with an empty
`build/` by `make release`, which reran every stage from synthesis to GDS,
the views and the own checks, and then the whole sign-off with `--release`,
which fails on any open item. It ends in **SIGNOFF PASS** (30 checks passed,
every figure within 2% of the recorded run), with the same layout as the
recorded run ([runs/09_release.rst](runs/09_release.rst)). No item is
pending: there is no `signoff/pending`, and `tb/pending` is empty. At this size
a release runs the kit's main DRC deck alone; the extra rules ran in the
recorded run on the same layout, with no marker.

## Status

Both releases are signed off. Release 1.0 is the layout that `make final`
builds from the 1.0 sources, the same final DEF (`c7bbdd368664...`) as on
commit 5719fca, whose whole sign-off with `--record` ends in **SIGNOFF PASS**
([runs/08_closure.rst](runs/08_closure.rst)). Release 1.1 is the ECO on that
layout, built by `make eco-final` from commit 4662498, whose whole sign-off
with `--record` also ends in **SIGNOFF PASS**
([runs/10_eco_clip_flag.rst](runs/10_eco_clip_flag.rst)). Later commits change
only documents and run records, and the release run from 07304cc gave the
same two final DEFs.

Closed before release 1.0:

* No repeater is moved back by script. The placement regions are removed after
  the last global placement, so repair and clock-tree buffers stay where they
  were put (51 stand more than 20 um outside the box of their pins, against
  143).
* Global routing ends with no gcell edge over capacity, after the ring
  interface moved next to the STS generator, the ingress to the foot of the
  left channel, and one last global route of the whole design after repair.
* `scan_en` is timed in the shift mode against both shift clocks, and its
  tree is built on the final places.
* Hold buffers fell from 1,068 to 693: scan chains keep each clock gate's
  flops together, and each bank is clocked ahead of the registers that write
  it.
* A post-route stage (`make eco`) repairs timing on extracted parasitics at
  both corners and reroutes what it touches. On this layout it changed
  nothing.
* The hand-off views are checked as the top will read them
  ([runs/07_views.rst](runs/07_views.rst)).

Sign-off's RTL comparison rests on random cycles for 39 compare points of
release 1.0 and 37 of release 1.1, all in the detector's squarers. Those
points are proved by the equivalence check of each final netlist with its RTL
(`make equivalence-final` and `make eco-checks`), which decides all 3,381 of
its compare points at the block's outputs and SRAM pins, with the SRAMs
compared at their pins and `scan_en` held at 0 (`Verdict: EQUIVALENT (exit
0)`, `compare points 3381 of 3381 UNSAT`).

Still open:

* The ECO's worst setup path is a slice's new flag, through the 17-bit add of
  the clamp test: +0.260 ns at the slow corner, against +0.601 ns for release
  1.0, whose worst path it now is.
* The bank clocks leave 429 delay cells on the banks' DIN pins, because the
  taps within reach give 0.2 to 0.3 ns of advance at the fast corner where
  the banks ask more, and bank 6 found no tap. The `scan_en` tree takes 4.8
  ns at the slow corner, which meets the 40 ns shift period with 14 ns to
  spare.
* Not checked on either release: the views' SDC files and the typical corner
  against the block, a top routed against the abstract, and the kit's stricter
  antenna deck. The ECO was not compared with a fresh build of the patched
  RTL, since its purpose is to keep the 1.0 layout.

The records of every run that decided something are in
[runs/](runs/README.rst).

## Targets and results

Release 1.0 figures come from its whole sign-off run with `--record`
([runs/08_closure.rst](runs/08_closure.rst)), release 1.1 figures from the
ECO's ([runs/10_eco_clip_flag.rst](runs/10_eco_clip_flag.rst)), the
testbench figures from each run's workload, and the rest from the check named.

| Target (specification) | Release 1.0 | Release 1.1 (ECO) | Source |
|---|---|---|---|
| clk_core 142.63 MHz (7.011 ns), setup at the slow corner with 5% OCV, both modes | +0.601 ns | +0.260 ns | sign-off slack |
| Hold at slow and fast, both modes | +0.193 ns slow, +0.078 ns fast | +0.193 ns slow, +0.078 ns fast | sign-off slack |
| Port budgets: beat 2.8 ns, Ipatov 3.15 ns, report and readback 3.85 ns, ring 10.4 ns | all met; models within 4.8 ps of the block | all met, within 53 ps of 1.0 at every port group; models within 4.8 ps | sign-off sdc and slack, `make check-views` |
| No timing exception on the beat bus or its valid | none | none (same constraints) | `scripts/check_beat_exceptions.py` |
| Outline 2:1, bottom edge long, frozen at 53% | die 2378.88 x 1202.04 um, 53.56% at the floorplan | the same outline; 53.62% placed | sign-off goals and frozen, `scripts/check_floorplan.py` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified | as specified | sign-off routing, `make check-views` |
| Static IR drop at most 3% per rail | 0.08% | 0.08% (0.94 mV on VDD) | sign-off ir |
| At least 75% of flops behind clock gates | 98.0% (6,521 of 6,651) | 98.1% (6,554 of 6,684) | `scripts/gating_fraction.py` on the final netlist |
| Sustained beat rate at least 62.4 MHz | 62.42 MHz at 96, 128 and 160 taps | 62.42 MHz at 96 taps | testbench workload run, `make verdict` (1.0) |
| Verdict at most 1,200 cycles after the last beat (4 segments, 128 taps) | 329 cycles at 96 taps, 397 at 128, 465 at 160 | 329 cycles at 96 taps | testbench workload run, `make verdict` (1.0) |
| About 33,000 cells, taps 96 to 160 | 34,983 logic cells at 96 taps | 35,247 logic cells | sign-off size |
| DRC and LVS of the kit, no waiver | no marker (862 rules), LVS clean | no marker (862 rules), LVS clean | sign-off drc, lvs |
| Bit-exact against the reference model | 12 runs pass, 99.7% lines, 99.3% branches, mutants 30/30 and 20/20 | 12 runs pass with the clip cases, 99.7% lines, 99.3% branches, mutants 30/30 and 20/20 | sign-off bench, coverage, mutants |
| Final netlist equal to the RTL | 3,381 of 3,381 compare points proved | 3,381 of 3,381 against the patched RTL | `make equivalence-final`, `make eco-checks` |
| Scan: every chain shifts | 9 chains, 767 to 795 flops on clk_core, 400 on clk_ring | 9 chains, 767 to 803 flops on clk_core, 400 on clk_ring | `tests/scan/scan_shift_tb.sv` on the final netlist |
| No control output unknown after reset | none in 400 cycles | none in 400 cycles | `tests/reset/reset_x_tb.sv` |
| Clock tree | 2.006 ns latency at slow, 0.845 ns at fast, skew figure 0.530 ns, clock slew 75.3 ps at typical, port registers within 0.111 ns (functional, slow) | 2.006 and 0.845 ns, skew figure 0.539 ns, clock slew 75.3 ps, port registers within 0.113 ns | sign-off clocks |
| Power in the workload run | 18.42 mW (6.03 mW clock) | 18.53 mW (6.05 mW clock) | sign-off power |
| Global routing overflow | 0 gcell edges | incremental route, no violation | `make grt`; ECO stage log |
| Hold buffers | 693 (7,733 um2) | 693; the ECO added no hold buffer | `flow/hold_report.tcl`; ECO repair rounds |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, sign-off's lock, design, bench, mutant and coverage checks,
synthesis, the floorplan, placement with scan stitching and repair,
equivalence of the placed netlist with the RTL, sign-off's early check of the
constraints on the placed DEF, the floorplan and scan check, the clock-gating
share, the beat-bus exception check, the scan shift and reset checks, each
own check on its bad input, and the verdict runs at 128 and 160 taps.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and its cell count |
| `make floorplan place` | floorplan, power grid, scan swap, placement and stitching |
| `make cts grt route eco final` | clock tree, global and detailed routing, the post-route stage, fill and GDS |
| `make views check-views` | hand-off views ([doc/integration.rst](doc/integration.rst)) and their checks |
| `make signoff` | the own checks on the layout and its whole sign-off run |
| `make release` | the model's tests, the verdict runs, then `make signoff` with nothing open |
| `make eco-final ECO_PATCH=... ECO_CONFIG=...` | a functional ECO: the patched sources, their synthesis, the ECO stage on the routed database, repair, fill, GDS and views |
| `make eco-checks eco-bench` | the own checks on the ECO's layout; the patched model's tests, bench, mutants and coverage |
| `make picture-eco` | the picture of an ECO with the added cells marked |
| `make verdict` | the workload at 128 and 160 taps in the simulator |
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
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan generator and layout hooks and settings |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
