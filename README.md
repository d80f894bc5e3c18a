# Korcula-RRX

Korcula-RRX is the STS ranging receiver baseband of our IHP SG13G2 UWB
secure-ranging SoC. It correlates the STS beats from the digital front-end
against the AES-128 counter-mode polarity sequence in a register tap array of
96 taps, accumulates the CIR of up to four segments in eight two-port SRAM
banks, finds the first path of each segment and checks it against the Ipatov
result. A segment whose CIR was clamped at a rail fails the check. It is one
flat hard block inside a 2:1 outline, at the specification's 142.63 MHz
(`clk_core` at 7.011 ns) and at its 166.4 MHz grade (6.009 ns).

Release 3.1 is the production block: the function, pins and protocols of
release 3.0, with `STATUS` reading zero during a core reset, in a new layout
of the 3.0 flow ([doc/plan.rst](doc/plan.rst), Release 3.0: power and area,
and Release 3.0 as built). It is signed off on one layout at both grades.

The compact derivative is the same block on eight 64-word banks, for parts
that ship at 96 taps, in a 2.18 mm2 outline of its own (3.1: 2.86 mm2). Its
second layout, with the 3.1 RTL, is signed off at both grades; it is not
released (below, and [doc/plan.rst](doc/plan.rst), Compact derivative).

![Routed block of release 3.1 drawn from its cells: eight banks (dark blue) in three tile rows with their slices (light blue) below and the DOUT capture registers (orange) along each bank's pin edge; the detector (dark violet), STS generator (light violet) and ring interface (green) in the free third; port logic (amber) along the bottom edge; the spare cell sets (crimson) in every unit](doc/layout_3_1.png)

The picture is drawn from the cells of the 3.1 layout (`make picture`);
routing and the power grid are left out.

## Release 3.1 against its targets

Figures of 3.1 come from the layout of commit b480599 (`make final views`,
8 threads): sign-off's figures from the runs that recorded them (commit
583d4af) and from the release run, `make release` on a clean checkout of
commit bc73229 ([runs/29_release_3_1.rst](runs/29_release_3_1.rst)), and the
rest from the project's own scripts on that build. Figures of 3.0 come from
its release ([doc/releases.rst](doc/releases.rst)).

| Target | 3.1, 6.009 ns | 3.1, 7.011 ns | 3.0, 6.009 / 7.011 ns | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | PASS / PASS | `make release` |
| `STATUS` bits 5:0 zero in a core reset | yes | yes | no | testbench `core_reset` |
| Power in the workload run, sign-off: at most 19.5 / 17.4 mW | 18.936 mW | 16.998 mW | 19.266 / 17.303 mW | sign-off power |
| Power split: tool, banks counted, flops by the kit's tables | 18.807, 24.139, 17.257 mW | 16.886, 21.702, 15.514 mW | 19.135, 24.467, 17.590 / 17.189, 22.006, 15.821 mW | `make power-phases` |
| Beat phase (7 beats in 16 cycles), tool (banks counted) | 35.23 mW (45.18) | 30.25 mW (38.77) | 36.04 (45.99) / 30.94 (39.46) mW | `make power-phases` |
| Static IR drop at the beat phase, at most 3% per rail | VDD 0.118%, VSS 0.276% | VDD 0.102%, VSS 0.237% | VDD 0.089 / 0.077%, VSS 0.086 / 0.073% | `make power-ir` |
| Placed cells, at most 45,000 | 44,907 | the same layout | 44,407 | sign-off size |
| Hold buffers, at most 150, named by cause | 17 (bank addresses 10, scan 5, other ports 2) | the same | 44 | `make hold-report` |
| Floorplan utilization 53 +- 1%, band on what placement starts from | 53.42% | the same | 53.41% | `scripts/check_floorplan.py` |
| Setup at the slow corner with OCV | +0.059 ns | +1.061 ns | +0.247 / +1.068 ns | sign-off slack |
| Hold, both corners and modes | +0.075 ns | +0.075 ns | +0.097 ns | sign-off slack |
| Flops behind clock gates, at least 75% | 97.9% (6,536 of 6,674) | the same | 97.9% | `scripts/gating_fraction.py` |
| Bank clocks: B_CLK 1.05-1.2 ns, A_CLK 0.8-1.2 ns ahead, pins within 0.4 ns | pins within 0.15 ns; four pins up to 0.04 ns past a window's upper end, bank 2's B_CLK 0.06 ns short of its lower end | the same | pins within 0.17 ns, five pins up to 0.05 ns past | `make check-bank-clocks` |
| Bit-exact bench, coverage, mutants | 16/16, lines 99.9%, branches 99.5%, mutants 30/30 and 19/20 | the same | 16/16, mutants 30/30 and 19/20 | sign-off bench, coverage, mutants |
| Hand-off models within 20 ps of the block | slow within 5.4 ps, fast within 2.4 ps | | 3.2 / 2.6 ps | `make check-views` |

The clock network draws 9.51 / 8.42 mW in the workload run (3.0: 9.80 /
8.69 mW). The IR drop's worst point moved to the channel between the first
two tile columns, next to a bank clock trunk buffer, at 0.28% of the supply.

## Compact derivative, second layout

Figures come from the derivative's layout of commit b480599, `make
BLOCK=korcula_rrx_compact signoff SIGNOFF_FLAGS=--record THREADS=10` on a
build at 6 threads (commit 6b9b268 holds the recorded figures), and from
`make power-phases`, `make power-ir` and `make hold-report` on that build
([runs/29_release_3_1.rst](runs/29_release_3_1.rst)). The derivative has no
targets of its own yet beyond the locked limits and its frozen outline.

| Figure | 6.009 ns | 7.011 ns | 3.1, 6.009 / 7.011 ns | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | see above | sign-off |
| Die, frozen | 2076.48 x 1050.84 um (2.18 mm2) | the same layout | 2378.88 x 1202.04 um | sign-off goals |
| Floorplan utilization, what placement starts from | 53.56% | | 53.42% | `scripts/check_floorplan.py` |
| Power in the workload run, sign-off | 19.227 mW | 17.273 mW | 18.936 / 16.998 mW | sign-off power |
| Power split: tool, banks counted | 19.110, 23.255 mW | 17.171, 20.915 mW | 18.807, 24.139 / 16.886, 21.702 mW | `make power-phases` |
| Beat phase, tool (banks counted) | 36.37 mW (44.09) | 31.21 mW (37.83) | 35.23 (45.18) / 30.25 (38.77) mW | `make power-phases` |
| Static IR drop at the beat phase, at most 3% | VDD 0.083%, VSS 0.070% | VDD 0.071%, VSS 0.060% | 0.276% / 0.237% | `make power-ir` |
| Placed cells | 44,089 | the same layout | 44,907 | sign-off size |
| Hold cells, by cause | 19 (scan 15, between registers 3, other ports 1) | the same | 17 | `make hold-report` |
| Setup at the slow corner with OCV | +0.440 ns | +1.082 ns | +0.059 / +1.061 ns | sign-off slack |
| Hold, both corners and modes | +0.086 ns | +0.086 ns | +0.075 ns | sign-off slack |
| Bank clocks on the extracted layout | pins within 0.10 ns, 4 of 16 up to 0.09 ns past a window's upper end | the same | see above | `make check-bank-clocks` |
| Bench, coverage, mutants | 16/16, passed, 1 survivor (as 3.0) | the same | the same | sign-off |
| Tap counts | 96 and 128 accepted; 100, 132, 136 and 160 refused at elaboration | | 128 to 256 accepted | `make check-taps` |
| Hand-off models within 20 ps of the block | slow within 3.6 ps, fast within 2.2 ps | | 5.4 / 2.4 ps | `make check-views` |

The layout picture is [doc/layout_compact.png](doc/layout_compact.png): two
columns of four tiles, with the detector, the STS generator and the ring
interface in the middle column and the port logic along the bottom edge.

## Open

* The 3.1 layout moved setup at 6.009 ns from +0.247 to +0.059 ns (the
  slices' upper accumulator gate enables, as before) and the beat phase's
  worst VSS drop from 0.086% to 0.276%; both pass, and neither was worked on.
* One drawn control mutant survives at both grades (`capture_enable` stuck at
  1 in slice 2, which only opens a gate more often; its proof did not end).
  Sign-off simulates mutants without the RTL's assertions, so no assertion
  can catch it, and the testbench is locked.
* Bank clock pins lie outside their windows on the extracted layout: in
  3.1 four pins up to 0.04 ns past the upper end and bank 2's B_CLK 0.06 ns
  short of the lower end, in the derivative four up to 0.09 ns past the
  upper end. The tree stage lands the pins on the edge of a window rather
  than in its middle (DR-76).
  The windows can allow 0.45 ns between a bank's pins, which `make
  check-bank-clocks` catches on the final layout only (DR-75).
* The tree buffer sizing judges the slow corner and each buffer's own output
  only (DR-72), and sign-off does not judge clock slew at the typical
  corner's bank pins.
* 3.1 places 44,907 cells, 93 under the 45,000 target and 500 more than
  3.0 with 27 fewer hold buffers; which stage adds them was not examined.
* The 2.x utilization count is above 53 +- 1%; the band holds on what
  placement starts from, as the plan states.
* The hand-off models take sign-off's reading of a gate whose inputs switch
  together (`report_ready` into the output multiplexers), which is 38 ps
  slower than the layout tool's there; which reading is closer to the
  silicon was not measured.
* Layouts of this flow at other thread counts differ, so the build keeps 8
  threads for 3.1 (`THREADS`, the default) and 6 for the derivative.
* Carried from 2.1: no capture patterns, nominal-scaled extraction, 29
  random-cycle points in sign-off's RTL comparison, the bench at 12 runs and
  427 of 500 us; not checked: typical corner against the views, a top routed
  against the abstract, the stricter antenna deck. DRC without the density
  check and no metal fill, so the chip's fill over the block must be made
  again.

Compact derivative, to be closed before its release:

* Sign-off power at 6.009 ns is 19.23 mW, 0.29 mW over 3.1's, with no target
  of its own yet.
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

## Releases

| Release | Rebuild from commit | Command on a clean checkout | Record |
|---|---|---|---|
| 1.0 and 1.1 | c55a785 | `make release` | [runs/11_release_1_1.rst](runs/11_release_1_1.rst) |
| 2.0 | 2af75b1 | `make signoff SIGNOFF_FLAGS=--release` | [runs/14_release_2_0.rst](runs/14_release_2_0.rst) |
| 2.1 | 2af75b1 | `make release` | [runs/18_release_2_1.rst](runs/18_release_2_1.rst) |
| 3.0 | 5e8b6a8 | `make release` | [runs/27_release_3_0_signoff.rst](runs/27_release_3_0_signoff.rst) |
| 3.1 | bc73229 | `make release` | [runs/29_release_3_1.rst](runs/29_release_3_1.rst) |

Main builds 3.1 (`BLOCK=korcula_rrx`, the default). The functional and
metal-only ECO stages (`make eco-final`, `make eco-metal-signoff` and their
checks, with `flow/eco_functional.tcl`, `flow/eco_metal_route.tcl` and
`flow/eco_paths.tcl`) are no part of the 3.1 build or of CI. They made
releases 1.1 and 2.1, whose patches and change scripts are in commits c55a785
and 2af75b1, and they run at those commits.

Figures and notes of the releases before 3.1 are in
[doc/releases.rst](doc/releases.rst), and the records of every run that
decided something in [runs/](runs/README.rst).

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
clean clone of commit bc73229 with an empty HOME passed in 19 minutes on the
build machine (15 cores).

Every target builds release 3.1 unless `BLOCK=korcula_rrx_compact` names the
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
