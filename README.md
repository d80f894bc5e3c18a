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

The RTL is frozen at 96 taps, and the outline with it. The block is routed,
filled and streamed inside the frozen outline, and the whole run of the
`signoff` command on it, with `--record`, ends in **SIGNOFF PASS**. The
figures below come from that run, recorded in [runs/signoff.csv](runs/signoff.csv)
and [runs/08_closure.rst](runs/08_closure.rst), on the layout that `make
final` builds from commit 5719fca. Later commits change only documents, run
records, the release target and the tools' README, and the release build
from fbfbfe1 gave the same final DEF. The own checks were run on the same
final netlist.

Closed since the last review:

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
* The surviving mutant (ready delay 13 in place of 12 cycles) is killed: the
  interface now states the exact cycle of `ready` after a core reset, and the
  core reset runs check it.
* The hand-off views are checked as the top will read them
  ([runs/07_views.rst](runs/07_views.rst)).

Sign-off's RTL comparison rests on random cycles for 39 of 22,528 compare
points, in the detector's squarers. Those points are proved by the equivalence
check of the final netlist with the RTL (`make equivalence-final`, run by
`make signoff`), which decides all 3,381 of its compare points at the block's
outputs and SRAM pins, with the SRAMs compared at their pins and `scan_en` held
at 0 (its log: `Verdict: EQUIVALENT (exit 0)`, `compare points 3381 of 3381
UNSAT`).

Still open: the bank clocks leave 429 delay cells on the banks' DIN pins,
because the taps within reach give 0.2 to 0.3 ns of advance at the fast
corner where the banks ask more, and bank 6 found no tap. The `scan_en` tree
takes 4.8 ns at the slow corner, which meets the 40 ns shift period with 14 ns
to spare. The records of every run that decided something are in
[runs/](runs/README.rst).

## Targets and results

Sign-off figures are from the whole run above, the testbench figures from its
workload run, and the rest from the run or check named.

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 142.63 MHz (7.011 ns), setup at the slow corner with 5% OCV, both modes | +0.601 ns worst setup slack (func, slow) | sign-off slack |
| Hold at slow and fast, both modes | +0.193 ns slow, +0.078 ns fast | sign-off slack |
| Port budgets: beat 2.8 ns, Ipatov 3.15 ns, report and readback 3.85 ns, ring 10.4 ns | constrained as given, all paths met; timing models within 4.8 ps of the block | sign-off sdc and slack, `make check-views` |
| No timing exception on the beat bus or its valid | none | `scripts/check_beat_exceptions.py` |
| Outline 2:1, bottom edge long, frozen at 53% | die 2378.88 x 1202.04 um (locked goals), core 2358.72 x 1179.36 um, 53.56% at the floorplan | sign-off goals, `scripts/check_floorplan.py` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified; abstract with nothing on TopMetal2 | sign-off routing, `make check-views` |
| Static IR drop at most 3% per rail | 0.08% (0.95 mV on VDD, 0.63 mV on VSS) | sign-off ir, fed at the block's TopMetal1 pins |
| At least 75% of flops behind clock gates | 98.0% (6,521 of 6,651) | `scripts/gating_fraction.py` on the final netlist |
| Sustained beat rate at least 62.4 MHz | 62.42 MHz at 96, 128 and 160 taps | testbench workload run, `make verdict` |
| Verdict at most 1,200 cycles after the last beat (4 segments, 128 taps) | 329 cycles at 96 taps, 397 at 128, 465 at 160 | testbench workload run, `make verdict` |
| About 33,000 cells, taps 96 to 160 | 34,983 logic cells at 96 taps (41,563 at 128 in the first synthesis) | sign-off size, `runs/01_first_synthesis.rst` |
| DRC and LVS of the kit, no waiver | no DRC marker (862 rules, main and extra), LVS clean | sign-off drc, lvs |
| Bit-exact against the reference model | 12 testbench runs pass, 99.7% lines, 99.3% branches, mutants 30 of 30 and 20 of 20 | sign-off bench, coverage, mutants |
| Final netlist equal to the RTL | 3,381 of 3,381 compare points proved | `make equivalence-final` |
| Scan: every chain shifts | 9 chains (767 to 795 flops on clk_core, 400 on clk_ring), each shifted on the final netlist | `tests/scan/scan_shift_tb.sv` |
| No control output unknown after reset | none in 400 cycles, RTL and final netlist | `tests/reset/reset_x_tb.sv` |
| Clock tree | 2.01 ns latency of clk_core at slow and 0.85 ns at fast, 0.530 ns skew figure (0.278 ns before the banks were clocked early), 75.3 ps clock slew at typical, port registers within 0.111 ns of their mean (functional, slow) | sign-off clocks |
| Power in the workload run | 18.42 mW (6.03 mW clock) | sign-off power |
| Global routing overflow | 0 gcell edges | `make grt`, `runs/08_closure.rst` |
| Hold buffers | 693 (7,733 um2) | `flow/hold_report.tcl`, `runs/08_closure.rst` |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, sign-off's lock, design, bench, mutant and coverage checks,
synthesis, the floorplan, placement with scan stitching and repair,
equivalence of the placed netlist with the RTL, sign-off's early check of the
constraints on the placed DEF, the floorplan and scan check, the clock-gating
share, the beat-bus exception check, the scan shift and reset checks, each
own check on its bad input, and the verdict runs at 128 and 160 taps. It takes
about 5 minutes on 8 cores.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and its cell count |
| `make floorplan place` | floorplan, power grid, scan swap, placement and stitching |
| `make cts grt route eco final` | clock tree, global and detailed routing, the post-route stage, fill and GDS |
| `make views check-views` | hand-off views ([doc/integration.rst](doc/integration.rst)) and their checks |
| `make signoff` | the own checks on the final layout, then the whole sign-off run |
| `make release` | the model's tests, the verdict runs, then `make signoff` with nothing open |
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
