# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. A segment whose CIR was clamped at a rail fails the check. It is one
flat hard block inside a 2:1 outline, at the specification's 142.63 MHz
(`clk_core` at 7.011 ns) and at its 166.4 MHz grade (6.009 ns).

Release 3.0 is the production block: the 2.1 function, pins and protocols
in a new layout that draws less power and needs fewer cells
([doc/plan.rst](doc/plan.rst), Release 3.0: power and area, and Release 3.0
as built). It is signed off on one layout at both grades.

The compact derivative is the 3.0 block on eight 64-word banks, for parts
that ship at 96 taps, in a 2.18 mm2 outline of its own (3.0: 2.86 mm2). It
has been through its first full pass at both grades, with its RTL and
outline frozen, and is not released (below, and [doc/plan.rst](doc/plan.rst),
Compact derivative).

![Routed block of release 3.0 drawn from its cells: eight banks (dark blue) in three tile rows with their slices (light blue) below and the DOUT capture registers (orange) along each bank's pin edge; the detector (dark violet), STS generator (light violet) and ring interface (green) in the free third; port logic (amber) along the bottom edge; the spare cell sets (crimson) in every unit](doc/layout_3_0.png)

The picture is drawn from the cells of the 3.0 layout (`make picture`);
routing and the power grid are left out.

## Release 3.0 against its targets

Figures of 3.0 come from the release run, `make release` on a clean checkout
of commit 5e8b6a8 (SIGNOFF PASS with `--release` at both grades in 74
minutes, [runs/27_release_3_0_signoff.rst](runs/27_release_3_0_signoff.rst)),
and from the project's own scripts on that build. Figures of 2.1 come from
its release record and from a rebuild of 2af75b1 for the power split.

| Target | 3.0, 6.009 ns | 3.0, 7.011 ns | 2.1, 6.009 / 7.011 ns | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | PASS / PASS | `make release` |
| Power in the workload run, sign-off: at most 19.5 / 17.4 mW | 19.266 mW | 17.303 mW | 21.17 / 18.94 mW | sign-off power |
| Power split: tool, banks counted, flops by the kit's tables | 19.135, 24.467, 17.590 mW | 17.189, 22.006, 15.821 mW | 21.05, 26.38, 18.95 / 18.83, 23.65, 16.98 mW | `make power-phases` |
| Beat phase (7 beats in 16 cycles), tool (banks counted) | 36.04 mW (45.99) | 30.94 mW (39.46) | 38.23 / 32.83 mW | `make power-phases` |
| Static IR drop at the beat phase, at most 3% per rail | VDD 0.089%, VSS 0.086% | VDD 0.077%, VSS 0.073% | VDD 0.089% / 0.076%, VSS 0.072% / 0.061% | `make power-ir` |
| Placed cells, at most 45,000 | 44,407 | the same layout | 45,845 | sign-off size |
| Hold buffers, at most 150, named by cause | 44 (scan 22, beat and Ipatov inputs 8, other ports 7, between registers 6, bank address 1) | the same | 383 | `make hold-report` |
| Floorplan utilization 53 +- 1%, band on what placement starts from | 53.41%; 2.x count 54.18% (outside) | the same | 54.02% | `scripts/check_floorplan.py` |
| Setup at the slow corner with OCV | +0.247 ns | +1.068 ns | +0.096 / +0.988 ns | sign-off slack |
| Hold, both corners and modes | +0.097 ns | +0.097 ns | +0.081 ns | sign-off slack |
| Clock tree: port registers, slew | port registers within 0.157 ns, clock slew 78.1 ps | the same | passed | sign-off clocks |
| Flops behind clock gates, at least 75% | 97.9% (6,536 of 6,674) | the same | 97.2% | `scripts/gating_fraction.py` |
| Bank clocks: B_CLK 1.05-1.2 ns, A_CLK 0.8-1.2 ns ahead, pins within 0.4 ns | in window at the tree stage; extracted: pins within 0.17 ns, five pins 0.01-0.05 ns past the upper end | the same | shared pin, 0.58-0.99 ns | tree report, `make check-bank-clocks` |
| Bit-exact bench, coverage, mutants | 16/16, lines 99.9%, branches 99.5%, mutants 30/30 and 19/20 | the same | 30/30 and 20/20 | sign-off bench, coverage, mutants |
| RTL assertions fail on their bad inputs | 22 of 22 | | n/a | `make check-assertions` |
| Bank same-address distance, at least 2 cycles | 18 write to read, 3 read to write | | n/a | `make bank-distance` |
| Hand-off models within 20 ps of the block | slow within 3.2 ps, fast within 2.6 ps | | within 5.3 ps | `make check-views` |

Each plan item's saving against its estimate, on the release layout against
a rebuild of 2.1, is in
[runs/27_release_3_0_signoff.rst](runs/27_release_3_0_signoff.rst) (`make
power-compare`): slice branch gates 0.82 / 0.67 mW, accumulator upper halves
2.90 / 2.64 mW, ungated registers 0.42 / 0.36 mW, family branch gates 0.17 /
0.16 mW at 6.009 / 7.011 ns; none below its range. The clock network draws
9.80 / 8.69 mW (2.1: 12.05 / 10.64 mW).

## Compact derivative, first pass

Figures come from the first pass, `make BLOCK=korcula_rrx_compact signoff`
at 6 threads (layout of commit 1857f22, sign-off configuration of 81a0fe9),
with the sign-off runs repeated on that layout with `--record` (7.011 ns on
commit 402d936, 6.009 ns on 616bea5), from `make power-phases` and `make
power-ir` on that build, and from the project's own scripts
([runs/28_compact_first_pass.rst](runs/28_compact_first_pass.rst)). The
derivative has no targets of its own yet beyond the locked limits and its
frozen outline; 3.0's figures are given beside it.

| Figure | 6.009 ns | 7.011 ns | 3.0, 6.009 / 7.011 ns | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | PASS / PASS | sign-off |
| Die, frozen | 2076.48 x 1050.84 um (2.18 mm2) | the same layout | 2378.88 x 1202.04 um | sign-off goals |
| Floorplan utilization, what placement starts from | 53.58% | | 53.41% | `scripts/check_floorplan.py` |
| Power in the workload run, sign-off | 19.419 mW | 17.445 mW | 19.266 / 17.303 mW | sign-off power |
| Power split: tool, banks counted | 19.304, 23.449 mW | 17.345, 21.089 mW | 19.135, 24.467 / 17.189, 22.006 mW | `make power-phases` |
| Beat phase, tool (banks counted) | 36.69 mW (44.42) | 31.49 mW (38.11) | 36.04 (45.99) / 30.94 (39.46) mW | `make power-phases` |
| Static IR drop at the beat phase, at most 3% | VDD 0.068%, VSS 0.078% | VDD 0.058%, VSS 0.067% | 0.089% / 0.077% | `make power-ir` |
| Placed cells | 44,170 | the same layout | 44,407 | sign-off size |
| Hold cells, by cause | 10 (scan 8, other ports 2) | the same | 44 | `make hold-report` |
| Setup at the slow corner with OCV | +0.061 ns | +1.063 ns | +0.247 / +1.068 ns | sign-off slack |
| Hold, both corners and modes | +0.078 ns | +0.078 ns | +0.097 ns | sign-off slack |
| Bank clocks on the extracted layout | pins of a bank together, none below its window, 9 of 16 up to 0.05 ns past the upper end | the same | 5 pins up to 0.05 ns past | `make check-bank-clocks` |
| Bench, coverage, mutants | 16/16, passed, 1 survivor (as 3.0) | the same | the same | sign-off |
| Tap counts | 96 and 128 accepted; 100, 132, 136 and 160 refused at elaboration | | 128 to 256 accepted | `make check-taps` |
| Bank access distance, at least 2 cycles | 18 write to read, 3 read to write | | the same | `make bank-distance` |
| Hand-off models within 20 ps of the block | slow within 4.1 ps, fast within 2.7 ps | | 3.2 / 2.6 ps | `make check-views` |

The layout picture of the first pass is
[doc/layout_compact.png](doc/layout_compact.png): two columns of four tiles,
with the detector, the STS generator and the ring interface in the middle
column and the port logic along the bottom edge.

## Open

* The 7.011 ns power passes by 0.6% (17.303 against 17.4 mW). Layouts of
  the same flow at other thread counts spread by about 1.5%, so the build
  keeps 8 threads (`THREADS`, the default) to repeat the signed-off layout.
* One drawn control mutant survives at both grades (`capture_enable` stuck at
  1 in slice 2, which only opens a gate more often; its proof did not end).
  Sign-off simulates mutants without the RTL's assertions, so no assertion
  can catch it, and the testbench is locked.
* Five bank clock pins lie 0.01 to 0.05 ns past the upper end of their
  windows on the extracted layout (inside at the tree stage); the banks' pins
  stay within 0.17 ns of each other. The bank windows can allow 0.45 ns
  between a bank's pins, which `make check-bank-clocks` catches on the final
  layout only (DR-75).
* The tree buffer sizing judges the slow corner and each buffer's own output
  only (DR-72); bank 0's `B_CLK` slew is 153 ps at the typical corner, which
  sign-off does not judge.
* The 2.x utilization count is 54.18%, outside 53 +- 1%; the band holds on
  what placement starts from (53.41%), as the plan states.
* The plan items overlap in the power split, so their savings add up to more
  than the total; the table by kind of cell in the run record adds up.
* The hand-off models take sign-off's reading of a gate whose inputs switch
  together (`report_ready` into the output multiplexers), which is 38 ps
  slower than the layout tool's there; which reading is closer to the
  silicon was not measured.
* Carried from 2.1: no capture patterns, nominal-scaled extraction, 29
  random-cycle points in sign-off's RTL comparison, the bench at 12 runs and
  427 of 500 us; not checked: typical corner against the views, a top routed
  against the abstract, the stricter antenna deck.

Compact derivative, to be closed before its release:

* Setup at 6.009 ns keeps +0.061 ns, on the enables of the slices' upper
  accumulator gates (3.0: +0.247 ns on the same paths). The post-route stage
  found nothing to repair above its margin.
* Sign-off power at 6.009 ns is 19.42 mW, 0.15 mW over 3.0's. The tool counts
  the smaller banks at about the same power, while counted edge by edge they
  draw about 1 mW less; the clock network draws 9.95 mW (3.0: 9.80 mW).
* Nine bank clock pins lie up to 0.05 ns past the upper end of their windows
  on the extracted layout, and the tree stage lands the pins on the edge of
  a window rather than in its middle (DR-76).
* The derivative's clock tree is built of buffers alone; with inverter pairs
  five banks found no tap early enough (runs/28).
* A build at 128 taps is elaborated and simulated only; the outline is sized
  for 96 taps.
* Verilator, under sign-off's own warning settings, only warns on the
  elaboration refusals, so `make check-taps` runs it with that warning made
  an error; sign-off never builds another tap count.
* The bank access distances are watched at the slices' 8-bit addresses,
  which equal the SRAM's while address bits 5 and 4 stay zero, as the
  wrapper asserts.
* As for 3.0: DRC without the density check, no metal fill (the chip's fill
  over the block is the derivative's own), mutant 93 survives.

## Releases

| Release | Rebuild from commit | Command on a clean checkout | Record |
|---|---|---|---|
| 1.0 and 1.1 | c55a785 | `make release` | [runs/11_release_1_1.rst](runs/11_release_1_1.rst) |
| 2.0 | 2af75b1 | `make signoff SIGNOFF_FLAGS=--release` | [runs/14_release_2_0.rst](runs/14_release_2_0.rst) |
| 2.1 | 2af75b1 | `make release` | [runs/18_release_2_1.rst](runs/18_release_2_1.rst) |
| 3.0 | 5e8b6a8, or main | `make release` | [runs/27_release_3_0_signoff.rst](runs/27_release_3_0_signoff.rst) |

Main still builds 3.0 (`BLOCK=korcula_rrx`, the default): a build of commit
1857f22 from an empty build folder at 8 threads gave the release build's final
DEF byte for byte (SHA-256 a664024ad3bdce3f...). Of 3.0's build inputs, later
commits change only the RTL, where they add an elaboration check, and 3.0's
synthesized netlist is unchanged by it (compared byte for byte).

Figures and notes of the releases before 3.0 are in [doc/releases.rst](doc/releases.rst), and the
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
RTL assertions' bad inputs, the banks' access distances and the tap counts.
For the compact derivative it then adds its placement with the equivalence,
early sign-off, floorplan, bad-input, verdict, assertion and tap checks, and
sign-off's lock and design checks at both of its grades. `.ci/run` on a
clean clone of commit df454f7 with an empty HOME passed in 18 minutes on the
build machine (15 cores).

Every target builds release 3.0 unless `BLOCK=korcula_rrx_compact` names the
compact derivative, which builds in `build/korcula_rrx_compact` and is
signed off as `korcula_rrx_compact` and `korcula_rrx_compact_166`.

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
| `make check-taps` | the tap counts that elaboration accepts and refuses, in synthesis, the simulator and Verilator |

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
