# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. A segment whose CIR was clamped at a rail fails the check. It is one
flat hard block inside a 2:1 outline, at the specification's 142.63 MHz
(`clk_core` at 7.011 ns) and at its 166.4 MHz grade (6.009 ns).

Release 2.1 is the production block. Main holds release 3.0 in progress: the
same function, pins and protocols in a new layout that draws less power and
needs fewer cells ([doc/plan.rst](doc/plan.rst), Release 3.0: power and area,
and Release 3.0 as built). Its layout meets its targets in the runs made so
far but is not yet signed off (see Open).

![Routed block of release 3.0 drawn from its cells: eight banks (dark blue) in three tile rows with their slices (light blue) below and the DOUT capture registers (orange) along each bank's pin edge; the detector (dark violet), STS generator (light violet) and ring interface (green) in the free third; port logic (amber) along the bottom edge; the spare cell sets (crimson) in every unit](doc/layout_3_0.png)

The picture is drawn from the cells of the first 3.0 layout (`make picture`);
routing and the power grid are left out.

## Release 3.0 against its targets

3.0 figures come from the first layout (commit a03b939 in `build/korcula_rrx`,
whose sources and flow are those of 2ac8259) unless a row names the second
attempt, which adds tree buffer sizing (flow of 11fadf3; main's flow differs
from it only in comments) ([runs/26_release_3_0.rst](runs/26_release_3_0.rst)). 2.1's come
from its release run ([runs/18_release_2_1.rst](runs/18_release_2_1.rst)) and
its power split ([runs/20_power_split.rst](runs/20_power_split.rst)).

| Target | 3.0, 6.009 ns | 3.0, 7.011 ns | 2.1, 6.009 / 7.011 ns | Source |
|---|---|---|---|---|
| Power in the workload run, sign-off: at most 19.5 / 17.4 mW | first layout 19.421 mW; with tree sizing 19.266 mW (recorded run on a clean build of 11fadf3) | first layout **17.441 mW, missed**; with tree sizing 17.303 mW (same placement, `--only power`) | 21.17 / 18.94 mW | sign-off power |
| Power split: tool, banks counted, flops by the kit's tables | 19.29, 24.62, 17.74 mW | 17.33, 22.14, 15.96 mW | 21.05, 26.38, 18.95 / 18.83, 23.65, 16.98 mW | `make power-compare` |
| Beat phase (7 beats in 16 cycles), tool | 36.28 mW (46.22 banks counted) | 31.14 mW (39.67) | 38.23 / 32.83 mW | `make power-phases` |
| Static IR drop at the beat phase, at most 3% per rail | VDD 0.111%, VSS 0.121% | VDD 0.095%, VSS 0.104% | VDD 0.089% / 0.076%, VSS 0.072% / 0.061% | `make power-ir` |
| Placed cells, at most 45,000 | 44,437 (first layout); 44,407 by sign-off on the recorded build | the same layout | 45,845 | flow report, sign-off size |
| Hold buffers, at most 150, named by cause | 31 (scan 23, other ports 4, beat/Ipatov 2, bank address 1, registers 1) | the same | 383 | `make hold-report` |
| Floorplan utilization 53 +- 1%, band on what placement starts from | 53.41%; 2.x count 54.18% (outside) | the same | 54.02% | `scripts/check_floorplan.py` |
| Setup at the slow corner with OCV | +0.247 ns (recorded build; first layout +0.051 ns) | +1.11 ns (tree sizing trial, `--only slack`) | +0.096 / +0.988 ns | sign-off slack |
| Hold, both corners and modes | +0.097 ns (recorded build) | the same layout | +0.081 ns | sign-off slack |
| Clock tree: port registers, slew | passed: port registers within 0.157 ns, clock slew 78.1 ps (recorded build) | n/a yet | passed | sign-off clocks |
| Flops behind clock gates, at least 75% | 97.9% (6,536 of 6,674) | the same | 97.2% | `scripts/gating_fraction.py` |
| Bank clocks: B_CLK 1.05-1.2 ns, A_CLK 0.8-1.2 ns ahead, pins within 0.4 ns | all in window at the tree stage; extracted: within 0.17 ns, three pins 0.01-0.04 ns past the upper end | the same | shared pin, 0.58-0.99 ns | tree report, `make check-bank-clocks` |
| Bit-exact bench, coverage, mutants | 16/16, lines 99.9%, branches 99.5%, mutants 30/30 and 19/20 | the same | 30/30 and 20/20 | sign-off bench, coverage, mutants |
| RTL assertions fail on their bad inputs | 22 of 22 | | n/a | `make check-assertions` |
| Bank same-address distance, at least 2 cycles | 18 write to read, 3 read to write | | n/a | `make bank-distance` |
| Hand-off model within 20 ps of the block | **hold of `report_ready` 34.3 ps worse (slow)**; fast within 3.1 ps | | within 5.3 ps | `make check-views` |

## Open

* Power at 7.011 ns was 17.441 mW by sign-off against 17.4 mW on the first
  layout. The gates save 2.3 mW in registers, tree and gates, but the banks'
  early clock taps (+0.23 mW), the slices' new enable logic (+0.35 mW) and
  the beat and Ipatov pin delay cells, which toggle with the testbench's data
  between beats, take back about 0.6 mW, and layouts of the same flow spread
  by about 1.5%. The second attempt takes the tree buffers down in size after
  the tree is built: on the same placement sign-off's power check gives
  17.303 mW at 7.011 ns and 19.266 mW at 6.009 ns, setup +0.247 ns and hold
  +0.097 ns (``--only power,slack``). That passes by 0.6%, inside the spread
  between runs. On a clean build of 11fadf3 with it, our split gives 19.135
  and 17.189 mW, the beat phase 36.04 and 30.94 mW, and the IR drop in the
  beat phase at most 0.089% (6.009 ns) and 0.077% (7.011 ns).
* A whole sign-off with `--record` at 6.009 ns on that clean build ended in
  SIGNOFF FAIL with 28 checks passed (DRC in 3,534 s, LVS, bench, coverage,
  mutants, power 19.266 mW, setup +0.247 ns, hold +0.097 ns, goals) and the
  faults check in error: its copies of the project filled the disk, so the
  fault's bench did not run. Its figures are in `runs/signoff.csv`. The run at
  7.011 ns then stopped on the full disk, so 7.011 ns has no whole run and no
  record, and no release run has been made. The own checks of that build
  passed except `make check-views` (below): floorplan 53.41%, 44,405 cells,
  44 hold buffers, equivalence 3,759 of 3,759, every bank's clock pins within
  0.169 ns.
* The slow timing model reads the hold of `report_ready` 34.3 ps worse than
  the block, over the check's 20 ps, because it pairs the latest of the
  port's 67 capture clocks with the shortest path to any of them. It is on
  the safe side for the top; the check still fails and `make signoff` names
  it.
* 3.0 is not signed off. Sign-off refuses `--release` and `--record` in one
  run, so the release needs the recorded runs first.
* One drawn control mutant survives at both grades (`capture_enable` stuck at
  1 in slice 2, which only opens a gate more often; its proof did not end).
  Sign-off simulates mutants without the RTL's assertions, so no assertion
  can catch it, and the testbench is locked.
* The 2.x utilization count is 54.18%, outside 53 +- 1%; the band holds on
  what placement starts from (53.41%), as the plan states.
* The plan items overlap in the power split, so their savings add up to more
  than the total; the table by kind of cell in the run record adds up.
* Carried from 2.1: no capture patterns, nominal-scaled extraction, 31
  random-cycle points in sign-off's RTL comparison, the bench at 12 runs and
  427 of 500 us; not checked: typical corner against the views, a top routed
  against the abstract, the stricter antenna deck.

## Earlier releases

| Release | Rebuild from commit | Command on a clean checkout | Record |
|---|---|---|---|
| 1.0 and 1.1 | c55a785 | `make release` | [runs/11_release_1_1.rst](runs/11_release_1_1.rst) |
| 2.0 | 2af75b1 | `make signoff SIGNOFF_FLAGS=--release` | [runs/14_release_2_0.rst](runs/14_release_2_0.rst) |
| 2.1 | 2af75b1 | `make release` | [runs/18_release_2_1.rst](runs/18_release_2_1.rst) |

Their figures and notes are in [doc/releases.rst](doc/releases.rst), and the
records of every run that decided something in [runs/](runs/README.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs two branches side by side: the model's tests and sign-off's lock,
design, bench, mutant, coverage and fault checks at 7.011 ns with the lock and
design checks at 6.009 ns (both grades simulate the same RTL, and `make bench`
and `make signoff` run the bench at both); and synthesis, placement at 6.009 ns,
equivalence of the placed netlist with the RTL, sign-off's early checks at
both grades, the floorplan, gating, constraint, scan and reset checks, each
own check on its bad input, the verdict runs, the testbench's end line, the
RTL assertions' bad inputs and the banks' access distances. A clean clone of
commit 2ac8259 passed it through `.ci/run` with an empty `HOME` in 31
minutes, with the two branches held to 4 and 3 threads while a sign-off run
took 8 cores; the bench branch was the longer (sign-off's checks at 7.011 ns
took 19.5 minutes at 4 threads, against 12 at 8 in the previous CI run).

| Target | What it builds or checks |
|---|---|
| `make bench` | sign-off's bench, mutants, coverage and faults at both grades |
| `make final views` | the layout from synthesis to GDS, and the hand-off views |
| `make signoff` | every own check and the whole sign-off at both grades; fails at the end naming each check that failed |
| `make release` | the model's tests, the verdict runs and `make signoff` with `--release` |
| `make grt-timing`, `make hold-report` | slack and hold buffers by cause on the global routes |
| `make check-bank-clocks` | each bank's clock pins on the extracted layout |
| `make power-phases`, `make power-compare`, `make power-ir` | the power split by phase, against 2.1 by plan item, and the IR drop at the beat phase |
| `make sim TEST=workload` | one testbench run in the simulator |

Results go to `build/`, which is best a link to a cache folder; every stage
reruns only when its inputs change in content. The project needs the
installed `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | plan, interface specification, design review, integration notes, releases, pin order |
| `rtl/`, `model/`, `tb/` | SystemVerilog, the bit-exact reference model, the self-checking testbench |
| `tests/` | testbench cases, fault patches, the own checks' benches and bad inputs |
| `constraints/`, `flow/` | SDC of both modes and the grade file; floorplan generator, layout hooks and settings |
| `scripts/` | own checks and reports |
| `signoff/`, `designs/` | sign-off configuration of each grade and the locked limits; the 166.4 MHz design description |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
