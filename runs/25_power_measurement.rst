Power by phase, flops by the kit's tables and the beat phase's IR drop
======================================================================

Release 3.0 is to be judged by its power at both grades over the whole
workload and over each phase of it, with the banks counted edge by edge and
the flops' clock pins priced by the kit's own tables, and by its static IR
drop at the beat phase's activity. The power split could do the first part
only by hand, window by window, and the IR drop had only been scaled from
sign-off's figure. This record adds the rest to the split and runs it on the
routed 2.1 layout, so that the 3.0 layout can be measured with the same
commands and held against it item by item.

The layout is ``build/korcula_rrx_eco``, whose final DEF has the SHA-256
``c53ff072717d...``, as in ``20_power_split.rst``. The scripts are those of
commit 97f4b53 (``scripts/power_split.py``, ``flow/power.tcl``) and 5389800
(``flow/ir_beat.tcl``, ``scripts/ir_check.py``). The whole run and the first
window at 6.009 ns were split a few minutes before 97f4b53, by a version that
named two parts of the accumulator item differently and gave the same
figures.

What the split now does
-----------------------

Phases. ``make power-phases`` finds the beat phase in the workload waveform.
The port register loads a beat at each ``clk_core`` edge at which
``beat_valid`` is high, and the slices take it at the next edge, so the
phase runs from the edge after the port's first load to the edge two after
its last. The script then checks that the slices' ``entry_beat_valid``
registers first rise and last fall exactly at those two edges, and stops
otherwise. At both grades this gives the windows that the earlier record had
found by hand (edges 1805 to 4145 at 6.009 ns, 1563 to 3903 at 7.011 ns).
The target then splits the whole run and the three windows and writes one
table per grade (``figures.rst`` in the grade's folder).

Flops by the kit's tables. Every edge at every register's clock pin is
counted in the waveform, with the values that its D, Q, RESET_B, SCD and SCE
held just before the edge's time step. The edge takes the energy of the first
conditioned table of the typical Liberty whose condition holds, or of the
unconditioned table when none does, interpolated at the pin's own rise or
fall slew, which ``flow/power.tcl`` now writes for every register clock pin.
This is the count that was done by hand for one sum flop in
``20_power_split.rst``, and it gives that flop the same 0.678 uW. The script
stops when a register's counted edges differ from its clock net's toggles in
the simulator's activity file. The block's figure replaces the tool's
register clock pins in the total, alone and together with the banks.

Clock network. The tree is split at the branch gates (any gate named
``*branch_gate``) into three classes: from the root to the branch gates,
from the branch gates to the gates below them, and from those gates to the
registers. Each class holds its buffers, its gates' own power, the wires and
the register clock pins at its level. On 2.1 there are no branch gates, so
the middle class is empty. On main's synthesized 3.0 netlist the script
found the 10 branch gates with 33 gates below each slice's (21 and the 12
upper gates), 16 below the STS generator's and 43 below the ring
interface's.

Plan items. Each split now keeps, for each item of the plan's estimated
total, the power of the parts that the item changes, and ``compare`` takes
the difference between two splits:

==========================  ==============================================================
Item                        What is counted
==========================  ==============================================================
slice branch gates          the slices' gates other than the upper gates, each with its own
                            internal power and its share of the tree above it (from 3.0 the
                            branch gate and its tree too)
accumulator upper halves    the sum flops, the tree below the tap gates, the add logic, and
                            the upper gates with their share of the tree above
ungated registers           the 76 ``clk_core`` registers outside the slices that 2.1 leaves
                            ungated (not the reset register), by name, each with its clock
                            pin and its share of every clock cell above it
family branch gates         the STS state-byte gates and the ring interface's register
                            gates with their share of the tree above
hold buffers, tie cells     count and power
==========================  ==============================================================

The ranges come from the plan's "Estimated total" table, which the script
reads. The cells of the last two items are held against the plan's cell
column.

IR drop. ``make power-ir`` runs ``flow/ir_beat.tcl`` on the final DEF with
the typical Liberty, the grade's SDC, the nominal SPEF and the beat phase's
pin activity, and the grid analysis of VDD and VSS at 1.2 V takes each
instance's power from that analysis. It runs a second time with each bank's
power set to its counted power in the same window. ``scripts/ir_check.py``
checks that the analysed power is the split's within 1%, gives the worst drop
of each rail with its place, and fails above 3% of the supply.

Commands, about 35 minutes a grade on 4 threads, most of it the split of the
beat phase (two passes over the waveform), and 5 minutes for the IR run::

   make power-phases THREADS=4 POWER_BUILD_DIR=build/korcula_rrx_eco POWER_GRADE=166 \
       POWER_REFERENCE=build/signoff/eco21_166_record/report.json
   make power-phases THREADS=4 POWER_BUILD_DIR=build/korcula_rrx_eco POWER_GRADE=142 \
       POWER_REFERENCE=build/signoff/eco21_142_record/report.json
   make power-ir THREADS=4 POWER_BUILD_DIR=build/korcula_rrx_eco POWER_GRADE=166 -o $PWD/$SPLIT/166/figures.rst
   make power-ir THREADS=4 POWER_BUILD_DIR=build/korcula_rrx_eco POWER_GRADE=142 -o $PWD/$SPLIT/142/figures.rst

with ``SPLIT=build/korcula_rrx_eco/power``. The IR runs kept the finished
splits with ``-o``, because the script had changed after the first splits at
6.009 ns and make would have run every split again.

Results
-------

Power in mW at the typical corner. The banks counted and the flops by the
kit's tables each replace one part of the tool's figure with its count edge
by edge, and both together give the physical figure. The clock network is as
the tool counts it. Sign-off reports the whole run only.

========  =====================  ======================  ======  =============  ===============  ======  =============  ========
Grade     Phase                  Window (ns)             Tool    Banks counted  Flops by tables  Both    Clock network  Sign-off
========  =====================  ======================  ======  =============  ===============  ======  =============  ========
6.009 ns  before the first beat  0.000 to 10849.250      7.338   7.356          6.525            6.543   6.277
6.009 ns  beat phase             10849.250 to 24910.310  38.233  48.180         34.973           44.920  18.919
6.009 ns  after the last beat    24910.310 to 33534.467  10.710  13.736         9.628            12.653  7.384
6.009 ns  whole run              0.000 to 33534.467      21.045  26.377         18.951           24.283  12.048         21.166
7.011 ns  before the first beat  0.000 to 10961.699      6.438   6.456          5.732            5.750   5.436
7.011 ns  beat phase             10961.699 to 27367.439  32.829  41.354         30.033           38.558  16.241
7.011 ns  after the last beat    27367.439 to 36945.707  9.440   12.153         8.492            11.204  6.427
7.011 ns  whole run              0.000 to 36945.707      18.832  23.649         16.982           21.799  10.644         18.938
========  =====================  ======================  ======  =============  ===============  ======  =============  ========

The tool's and the banks' figures are those of ``20_power_split.rst`` to the
last digit. Counted edge by edge, the registers' clock pins draw 3.027 mW over
the run at 6.009 ns against the tool's 5.121 mW, and 5.771 against 9.031 mW
in the beat phase, which confirms the earlier estimates of 3.04 and 5.79 mW.
The sum flops alone draw 1.528 mW over the run (tool 2.574). Of the 9.45
million clock edges, 17.1% fall in a state that no condition covers (D
differs from Q), and 11,269 see an unknown pin and take the unconditioned
table.

Clock network by class (mW, clk_core and clk_ring together). The first class
also holds the 188 ungated registers' clock pins (1.160 mW over the run at
6.009 ns), and the last one the gates' own power:

========  =====================  ====================  =====================  ==================
Grade     Phase                  Root to branch gates  Branch gates to gates  Gates to registers
========  =====================  ====================  =====================  ==================
6.009 ns  before the first beat  5.045                 0.000                  1.232
6.009 ns  beat phase             4.928                 0.000                  13.992
6.009 ns  after the last beat    5.029                 0.000                  2.355
6.009 ns  whole run              4.957                 0.000                  7.092
7.011 ns  before the first beat  4.341                 0.000                  1.095
7.011 ns  beat phase             4.241                 0.000                  12.000
7.011 ns  after the last beat    4.327                 0.000                  2.100
7.011 ns  whole run              4.263                 0.000                  6.381
========  =====================  ====================  =====================  ==================

The plan items on 2.1, the figures that 3.0 is to lower (mW):

==========================  ==============  ==============  ===============  ===============
Item                        Whole, 6.009    Beat, 6.009     Whole, 7.011     Beat, 7.011
==========================  ==============  ==============  ===============  ===============
slice branch gates          2.111           2.542           1.825            2.179
accumulator upper halves    7.837           17.686          7.083            15.159
ungated registers           0.899           0.910           0.770            0.780
family branch gates         0.260           0.262           0.235            0.237
hold buffers (383)          0.123           0.226           0.109            0.194
tie cells (3,162)           0.000           0.000           0.000            0.000
==========================  ==============  ==============  ===============  ===============

``compare --same`` of 2.1 with itself over the whole run and the beat phase
at both grades gives a saving of 0.000 mW and no change of cells on every
row, and stops otherwise. These runs were made with the script directly on
the splits above, because ``make power-compare`` needs a 3.0 build.

IR drop in the beat phase
~~~~~~~~~~~~~~~~~~~~~~~~~

========  ==================  ====  ==========  ===============  =========  ==================================
Grade     Activity            Rail  Power (mW)  Worst drop (mV)  Of 1.2 V   Worst point (um)
========  ==================  ====  ==========  ===============  =========  ==================================
6.009 ns  as the tool counts  VDD   38.20       1.070            0.089%     ``input6776`` (44.13, 15.29)
6.009 ns  as the tool counts  VSS   38.20       0.859            0.072%     ``FILLER_13_1376`` (672.48, 64.26)
6.009 ns  banks counted       VDD   48.20       1.070            0.089%     ``input6776`` (44.13, 15.29)
6.009 ns  banks counted       VSS   48.20       0.859            0.072%     ``FILLER_13_1376`` (672.48, 64.26)
7.011 ns  as the tool counts  VDD   32.80       0.916            0.076%     ``FILLER_0_0`` (12.00, 15.12)
7.011 ns  as the tool counts  VSS   32.80       0.736            0.061%     ``FILLER_13_1376`` (672.48, 64.26)
7.011 ns  banks counted       VDD   41.40       0.916            0.076%     ``FILLER_0_0`` (12.00, 15.12)
7.011 ns  banks counted       VSS   41.40       0.736            0.061%     ``FILLER_13_1376`` (672.48, 64.26)
========  ==================  ====  ==========  ===============  =========  ==================================

Both rails stay below 0.1% of the supply, more than thirty times inside the
3% of DR-49. The earlier scaling from sign-off's drop (0.104% as the tool
counts, 0.131% with the banks) was somewhat high. The banks' counted power
moves neither worst drop by a microvolt, since both lie in the cell rows away
from the banks: VDD in the bottom row near the left edge, left of the first
strap, and VSS in a row near the bottom of the core.

Against sign-off's IR check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's check (its logs and scripts under
``build/signoff/korcula_rrx_166/ir``) reads the final database in OpenROAD,
sets each instance's power from its own workload analysis, and feeds each
rail at the 31 TopMetal1 straps, which are the block's VDD and VSS pins: it
turns the pins into plain wires and gives the same strap boxes as the
sources. Ours reads the final DEF and feeds the rails at those pins as the DEF
gives them. The layers' resistances that sign-off sets are those of the
kit's technology LEF, which ours takes. The corner is the typical Liberty at
1.2 V in both. What differs is the power: sign-off takes the whole
workload's, and ours takes a window's from the same analysis as the split,
with the banks counted in the second run. Sign-off also writes the currents
for electromigration, which we do not. Run on the whole workload's activity,
our script gave VDD 0.625 mV and VSS 0.688 mV at 21.0 mW, where sign-off
reports 0.626 and 0.688 mV at 21.2 mW, so the sources and the grid agree.

The team's router ran the same script in 11 seconds but gave 17.8 mW for
the 2.1 workload's activity, 15% below the analysis, and a worst VDD drop of
0.818 mV. Why was not found. The target runs the grid analysis in OpenROAD.

A trial of the 3.0 clock tree
-----------------------------

To run the targets on a layout other than 2.1 before 3.0 is routed, we
copied the final DEF, netlist and functional SDC of the clock tree and hold
trial (``build/h_cts`` at 05:21, DEF SHA-256 ``bcf3a54c3cbe...``, the 2.1
function with the new bank clock taps and hold work) into ``build/h6_trial`` and ran
``make power-phases`` on it at 6.009 ns. The split first stopped on the
trial's new clock buffers at the banks, whose names it did not know (commit
43d0306 adds them). The whole run against 2.1, from ``compare``:

================================  ======  ======  ======  ================================
Item                              2.1     Trial   Saving  Cells
================================  ======  ======  ======  ================================
slice branch gates                2.111   2.149   -0.039
accumulator upper halves          7.837   7.906   -0.069
ungated registers                 0.899   0.854   0.045
family branch gates               0.260   0.281   -0.022
hold buffers                      0.123   0.005   0.118   383 to 67
tie cells                         0.000   0.000   0.000   3,162 to 3,189
total, tool                       21.045  22.070  -1.025
total, both counts                24.283  25.308  -1.025
================================  ======  ======  ======  ================================

The trial draws 1.03 mW more than 2.1, and 0.93 mW of it is the clock
network from the root (4.96 to 5.87 mW). The buffers that the trial adds
for the banks' own taps draw 0.95 mW (12 trunk buffers 0.55, 13 read and 11
write tap buffers 0.33, 5 trim buffers 0.07), where 2.1's eight bank clock
buffers draw 0.12 mW. The plan counted eight clock buffers and no power for
the banks' taps, so this 0.83 mW must be won back elsewhere, or the taps
built with fewer buffers, for 3.0 to reach its target.

In the beat phase the trial draws 39.38 mW (46.07 mW with both counts),
1.15 mW more than 2.1. ``make power-ir`` on the trial, run from the split to
the check with no step skipped, gives a worst drop of 1.210 mV (0.101%) on
VDD and 1.320 mV (0.110%) on VSS at 39.4 and 49.3 mW, both in the cell rows
near the middle of the core, inside the 3% limit.

Bad inputs
----------

Each new check stopped once on its bad input, and the targets show it again
before each real run::

   power split: 1 registers have other clock edges than their clock nets in the activity file, such as ['u_ingress.port_valid$_DFF_P_']
   power split: tests/cases/power_bad_window.vcd: the beat phase would end at clk_core edge 3, after the waveform's last edge (2 at 100.000 ns)
   power split: the splits of whole run are at different grades (6.009 and 7.011 ns)
   IR check: VDD drops 40.0 mV (3.33% of 1.2 V) as banks counted, above 3.0%

On the way, the first beat-phase check stopped on the real waveform, because
the entry registers' first values at time 0, from the random start state,
counted as rises. Only changes from 0 to 1 and back count now.

Not checked
-----------

* No 3.0 layout has been routed yet, so no 3.0 split, no saving per item and
  no 3.0 IR drop is given. The structure of 3.0's clock network was checked
  on main's synthesized netlist only.
* The items' measures share the tree above a gate equally among the sinks
  below each buffer, not by pin capacitance, as before.
* The kit's tables were used for the registers' clock pins only. The clock
  gates and the SRAMs' data pins keep the tool's figures.
* The IR figure is static, at the typical corner, and without the banks'
  internal distribution of their current.
