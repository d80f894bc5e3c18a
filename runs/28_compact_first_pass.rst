Compact derivative, first pass
==============================

This run takes the compact derivative (``plan.rst``, Compact derivative)
from synthesis through sign-off at both grades on one layout, built for
6.009 ns with 6 threads (``make BLOCK=korcula_rrx_compact THREADS=6 signoff``
in ``build/korcula_rrx_compact``; the layout of commit 1857f22 and the
sign-off configuration of 81a0fe9, which adds the outline goals). Its RTL and outline
are frozen with it. The figures of 3.0 beside it come from the release
record (``runs/27_release_3_0_signoff.rst``).

Synthesis and outline
---------------------

Synthesis at 96 taps gave 35,751 cells, 52 flops fewer than 3.0 (6,622). The
registers that only carried address bits 5 and 4 (six a slice and four in
the detector and readback) drive nothing once the wrapper drops those bits.
Counted as the plan counts it, placement starts from 711,927 um2 of cells,
and with the eight banks (420,967 um2) the frozen core of 2056.32 x 1028.16
um is 53.58% full (3.0: 53.41%). The floorplan check passed all 759 of its
checks on the placed design (placed 54.63% with the spare cells, 48 bank
ties on 288 constant pins, nine chains).

Placement
---------

Placement met every path but the bank reads on ideal clocks (worst -0.079
ns, ``A_DOUT`` into ``capture_word``), which the early bank clocks pay for,
as in 3.0. After the first global placement the regions were filled as
follows (``make region-density``):

=================  ============  ======================================
Region             Density       Note
=================  ============  ======================================
slice bands 0-5    49.0-49.4%    852.83 x 147.4 um each
slice bands 6, 7   46.4-46.5%    852.83 x 155.0 um
backend            47.6%         detector and STS generator
ring interface     75.8%         sized for 75%
ingress            51.8%         sized for 50%
capture strips     29-31%        three rows under each bank
=================  ============  ======================================

The picture of the final layout (``doc/layout_compact.png``) shows the
detector at the top of the middle column, next to the upper banks, and the
STS generator below it, above the ring interface.

Clock tree
----------

The first tree stage stopped. Left to choose its cells, the tree builder
made a tree of inverter pairs, 1.43 to 1.70 ns deep at slow, and the tree
buffer sizing, which reads each tree buffer's ``X`` pin, found the root's
``Y``::

    bank clocks: gen_phase[7].u_slice.u_bank.u_sram/B_CLK from clknet_1_0_0_clk_core, 1468 um away, 1 buffers under the bank, at 0.752 ns, 1.031 ns ahead of the write registers (slow)
    [WARNING STA-0363] pin 'clkbuf_0_clk_core/X' not found. The cell has: Y A.

Before that, five banks (0, 1, 3, 5 and 7) had found no tap early enough:
the nets near the root already arrive about 0.6 ns after the clock, and
``B_CLK`` had to arrive 1.05 ns before a mean of about 1.75 ns. Their pins
landed 0.83 to 1.03 ns ahead. The derivative's tree is now built of buffers
alone (``FLOORPLAN_TREE_BUFFERS``), and the sizing skips any cell that is not
one of its buffers; 3.0's tree has no inverter, so its build is unchanged.

=============================  ==================  ==================
Tree                           Inverter pairs      Buffers
=============================  ==================  ==================
``clk_core`` latency at slow   1.434 to 1.705 ns   2.023 to 2.307 ns
skew                           0.271 ns            0.284 ns
levels                         11 to 16            12 to 13
``B_CLK`` ahead at slow        0.83 to 1.18 ns     1.09 to 1.18 ns
``A_CLK`` ahead at slow        0.81 to 1.19 ns     1.13 to 1.22 ns
=============================  ==================  ==================

The tree stage ended at +0.437 ns of setup at slow and +0.009 ns of hold at
fast, with 43,973 cells.

Global and detailed routing
---------------------------

Global routing ended with no overflow after its extra iterations (two edges
of one track each before the last one), and its hold repair added 10 cells
(scan 8, other ports 2, by ``make hold-report``; 3.0: 44). Setup was +0.545
ns at slow and hold +0.082 ns at fast. Detailed routing ended with no
violation and no antenna fault, on 3,065 mm of wire (Metal2 528, Metal3
1,074, Metal4 604, Metal5 860 mm). The post-route stage changed nothing:

::

    before: slow setup_wns 2.361 setup_tns 0.000 hold_wns 0.253 hold_tns 0.000
    before: fast setup_wns 4.678 setup_tns 0.000 hold_wns 0.078 hold_tns 0.000
    changes: added 0 resized 0 removed 0 rerouted_nets 0 unwired 0

(the shift mode's round; the functional round had +0.061 ns at slow on the
estimate of that stage).

Bank clocks on the extracted layout
-----------------------------------

``make check-bank-clocks`` passed: each bank's two pins share one buffer and
lie together. The pins moved earlier between the tree stage and extraction,
so none lies below its window, and nine lie up to 0.05 ns past an upper end
(``A_CLK`` of banks 0 to 4, 6 and 7, ``B_CLK`` of banks 2 and 6)::

    gen_phase[2].u_slice.u_bank.u_sram       slow     1.240   1.240    1.229    1.228  -0.000  A_CLK outside 0.8 to 1.2 ns; B_CLK outside 1.05 to 1.2 ns
    gen_phase[5].u_slice.u_bank.u_sram       slow     1.317   1.316    1.138    1.100  -0.000

Own checks
----------

Every own check of ``make signoff`` passed on the first pass's layout, each
also failing on its bad input: the floorplan (759 checks), the constraints,
the region densities, the views (models within 4.1 ps at slow and 2.7 ps at
fast of the flat block), equivalence of the final netlist with the RTL (1,983
of 1,983 compare points), ``scan_en`` timing, the 24 assertion faults (the 22
of 3.0 and the two address-map faults of the derivative), the bank access
distances (18 cycles write to read, 3 read to write), the bank clocks, the
tap counts, the shift of all nine chains, the four-state reset and gating
(97.9%, 6,484 of 6,622 flops). The view check first failed on every signal
pin, since it compared the derivative's abstract with 3.0's pin order file;
the derivative now has its own (``doc/pin_order_compact.csv``, same edges,
order and layers at 8.82 um), and the check passed on it.

Sign-off
--------

The first whole run at 6.009 ns passed 30 checks and failed the record check
only, which has no row for a new level until a run writes one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for korcula_rrx_compact_166: run once with --record, and commit it
    SIGNOFF FAIL korcula_rrx_compact_166 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Its run at 7.011 ns was stopped and both were run again with ``--record`` on
the same layout at 10 threads, one at a time, 7.011 ns first::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS korcula_rrx_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

and then at 6.009 ns, on the frozen RTL (commit 616bea5, whose elaboration
check leaves the synthesized netlist unchanged byte for byte)::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS korcula_rrx_compact_166: 30 passed; not applicable: frozen, rebuilt, levels, record

Every figure of the recorded run at 6.009 ns equals the first run's.

==================================  ==================  ==================
Figure                              6.009 ns            7.011 ns
==================================  ==================  ==================
verdict                             SIGNOFF PASS        SIGNOFF PASS
power in the workload run           19.419 mW           17.445 mW
setup, slow, OCV                    +0.061 ns           +1.063 ns
hold                                +0.078 ns           +0.078 ns
IR drop (sign-off's activity)       0.055%              0.047%
placed cells                        44,170              44,170
cell area                           797,247 um2         797,247 um2
port registers within               0.160 ns            0.160 ns
clock slew                          73.6 ps             73.6 ps
DRC                                 passed (3,827 s)    passed (3,368 s)
==================================  ==================  ==================

At 6.009 ns the nearest ends are the enables of the slices' upper
accumulator gates, as in 3.0, where they kept +0.247 ns::

    +0.061  gen_phase[3].u_slice.entry_continue[1] -> gen_phase[3].u_slice.g_tap[8].u_upper_gate.u_cell
    +0.108  gen_phase[6].u_slice.history_minus[7] -> gen_phase[6].u_slice.g_tap[7].u_upper_gate.u_cell
    +0.110  gen_phase[2].u_slice.history_plus[10] -> gen_phase[2].u_slice.g_tap[10].u_upper_gate.u_cell

The drawn mutants are those of 3.0, and the same control mutant survives
(93, ``capture_enable`` stuck at 1 in slice 2). DRC ran the kit's deck with
its extra rules, without the density check.

Power
-----

``make power-phases`` and ``make power-ir`` on the first pass's build, with
the power split reading the segment from the 64-word bank's address bits 5
and 4 (it read bits 7 and 6 of the larger bank and stopped on the first
run):

==========================  ==================  ==================  ===================
Figure                      6.009 ns            7.011 ns            3.0, 6.009 / 7.011
==========================  ==================  ==================  ===================
whole run, tool             19.304 mW           17.345 mW           19.135 / 17.189
whole run, banks counted    23.449 mW           21.089 mW           24.467 / 22.006
beat phase, tool            36.690 mW           31.490 mW           36.041 / 30.939
clock network               9.954 mW            8.836 mW            9.796 / 8.689
IR at the beat phase, VDD   0.068%              0.058%              0.089% / 0.077%
IR at the beat phase, VSS   0.078%              0.067%              0.086% / 0.073%
==========================  ==================  ==================  ===================

The tool takes the smaller banks at about the larger ones' power, while
counted edge by edge they draw about 1 mW less. The clock network draws
0.16 mW more than 3.0's at 6.009 ns; its cause was not looked into.

What was not done
-----------------

The pass closes nothing that 3.0 left open. Not run: a build at 128 taps
(elaborated and simulated only), the typical corner against the views, a top
routed against the abstract, the stricter antenna deck and the density
check.
