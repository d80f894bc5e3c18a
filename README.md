# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. It is one flat hard block at 142.63 MHz inside a 2:1 outline.

![Routed block: eight banks in three tile rows with their slices below, port logic along the bottom edge](doc/layout.png)

## Status

The RTL is frozen at 96 taps, and the outline with it. A second review of the
plan changed the RTL after the freeze (underrun beats now count, and the
amplitude check squares the Ipatov amplitude, see
[doc/design_review.rst](doc/design_review.rst), DR-11 to DR-16). The block was
rebuilt from that RTL inside the same outline, routed, filled and streamed,
and the whole run of the `signoff` command on it ends in **SIGNOFF PASS** (29
checks passed; frozen, rebuilt, levels, faults and record have nothing to
judge). The figures below come from that run, recorded in
[runs/signoff.csv](runs/signoff.csv), on the layout that `make final` builds
from commit ab5be88; the RTL, constraints and layout scripts are unchanged
since, and later commits touch only the testbench, documents and CI. The own
checks were run on the same final netlist. The block is flat, so there is no
hierarchy to time flat.

Still open, and not part of the sign-off: global routing ends with one gcell
edge one track over the adjusted capacity, with free tracks, and detailed
routing is clean ([runs/06_second_review.rst](runs/06_second_review.rst)).
Repair buffers from placement are moved back to their pins before the clock
tree, because the legalizer keeps them out of the placement regions. The
RTL comparison of sign-off rests on random cycles for 39 of 22,528 compare
points, in the detector's squarers. The records of every run that decided
something are in [runs/](runs/README.rst).

## Targets and results

Sign-off figures are from the whole run above; the testbench figures from its
workload run.

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 142.63 MHz (7.011 ns), setup at the slow corner with 5% OCV, both modes | +0.201 ns worst setup slack (func, slow) | sign-off slack |
| Hold at slow and fast, both modes | +0.217 ns slow, +0.053 ns fast | sign-off slack |
| Port budgets: beat 2.8 ns, Ipatov 3.15 ns, report and readback 3.85 ns, ring 10.4 ns | constrained as given, all paths met | sign-off sdc and slack |
| No timing exception on the beat bus or its valid | none | `scripts/check_beat_exceptions.py` |
| Outline 2:1, bottom edge long, 53% at freeze | core 2358.72 x 1179.36 um, 53.62% at freeze, 53.56% after the review change (placed 53.39%) | `flow/floorplan.py`, `scripts/check_floorplan.py` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified | sign-off routing, floorplan check |
| Static IR drop at most 3% per rail | 0.08% (0.91 mV) | sign-off ir, fed at the block's TopMetal1 pins |
| At least 75% of flops behind clock gates | 98.0% (6,521 of 6,651) | `scripts/gating_fraction.py` on the final netlist |
| Sustained beat rate at least 62.4 MHz | 62.42 MHz | testbench workload run |
| Verdict at most 1,200 cycles after the last beat (4 segments) | 329 cycles at 96 taps | testbench workload run |
| About 33,000 cells, taps 96 to 160 | 34,983 logic cells at 96 taps (41,563 at 128 in the first synthesis) | sign-off size, `runs/01_first_synthesis.rst` |
| DRC and LVS of the kit, no waiver | no DRC marker (main and extra rules), LVS clean | sign-off drc, lvs |
| Bit-exact against the reference model | 12 testbench runs pass, 99.7% lines, 99.3% branches, mutants pass | sign-off bench, coverage, mutants |
| Scan: every chain shifts | 9 chains (8 x 781 or 782 flops, 1 x 400) | `tests/scan/scan_shift_tb.sv` on the final netlist |
| No control output unknown after reset | none in 400 cycles, RTL and final netlist | `tests/reset/reset_x_tb.sv` |
| Clock tree | 1.89 ns latency and 0.278 ns skew at slow, 75.4 ps clock slew at typical, 0.095 ns port skew | sign-off clocks |
| Power in the workload run | 18.15 mW (5.76 mW clock) | sign-off power |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's tests, sign-off's lock, design, bench, mutant and coverage checks,
synthesis, the floorplan, placement with scan stitching and repair,
equivalence of the placed netlist with the RTL, sign-off's early check of the
constraints on the placed DEF, the floorplan and scan check, the clock-gating
share, the beat-bus exception check, the scan shift and reset checks, and each
own check on its bad input. It takes about 5 minutes on 8 cores.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist and its cell count |
| `make floorplan place` | floorplan, power grid, scan swap, placement and stitching |
| `make cts grt route final` | clock tree, global and detailed routing, fill and GDS |
| `make views` | hand-off views ([doc/integration.rst](doc/integration.rst)) |
| `make signoff` | the whole sign-off run and the own checks on the final layout |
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
