Whole sign-off runs
===================

The first whole run of the ``signoff`` command took the routed block of
``04_clock_tree_and_route.rst`` (run 9) with ``-j 8``. A run before it stopped
at once on the netlist::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

The scan stitcher had given each buffer of the ``scan_en`` tree and the net it
drives one name, which the sign-off's netlist reader refuses. The buffers and
nets now have names of their own (``scan_en_buffer_*``, ``scan_en_net_*``).
The layout came out otherwise unchanged: the same 45,822 cells and the same
timing at every stage.

The whole run took 70 minutes, most of it in one of the extra DRC rule
groups, which runs on a single core. Every check passed but two. The
``record`` check had no ``runs/signoff.csv`` to compare with yet, because the
figures are recorded from a run with ``--record``. The other was::

   FAIL  crossings    1 of 2 items passed, 127 s
           fail unlisted/func: 356 crossings with no [[crossing]] entry: u_core_ctrl.command_acknowledge
           (clk_core) to u_ring_if.u_sync.meta[1] (clk_ring), u_core_ctrl.core_ready (clk_core) to
           u_ring_if.u_sync.meta[2] (clk_ring), u_core_ctrl.status_request (clk_core) to
           u_ring_if.u_sync.meta[0] (clk_ring) and 5 more.

The configuration listed no crossing yet. The crossings it found are the ones
the plan gives: the five handshake bits and the ready level, each a register
at its source into ``krx_sync``, and two groups of held data, the core's
status word and the ring's command code and measurement registers. We listed
them in ``signoff/korcula_rrx.toml`` (synchroniser for the five bits,
qualified for the two groups) and ran the check alone on the same layout::

   PASS  crossings    5 of 5 items passed, 39 s
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The data's stability is what the ``core_reset`` and ``ring_reset`` runs of the
testbench cover (DR-1, DR-4). The main figures of the run:

=====================  ====================================
Figure                 Value
=====================  ====================================
logic cells            35,752 (37,861 synthesized in all)
cell area              801,691 um2, 56.5% of the core with the banks
clock latency, skew    2.08 ns at slow, 0.221 ns
power                  18.16 mW in the workload run (5.77 mW clock)
wire                   3.64 m, 366,596 vias
=====================  ====================================

=====================  ==========================================================
Check                  Result of the whole run
=====================  ==========================================================
slack                  30 of 30; setup +0.176 ns (func, slow), hold +0.040 ns (fast)
clocks                 16 of 16; clock slew 75.7 ps at typical, port skew 0.107 ns
electrical             19 of 19
ir                     2 of 2; 0.05% on VDD and VSS, fed at the block's TopMetal1 pins
power                  4 of 4, from the workload run on the final netlist
equiv, rtl             6 of 6 and 7 of 7, with scan_en held at 0
gatesim                22 of 22, eleven runs on the synthesized and final netlists
bench, coverage        15 of 15, 3 of 3
mutants                2 of 2; one survivor, the ready delay after a core reset
routing, antenna       6 of 6, 1 of 1
lvs                    10 of 10, the banks compared at their pins
drc                    3 of 3, no marker in the main and extra rules (4,222 s)
crossings              1 of 2, then 5 of 5 with the entries
=====================  ==========================================================

The surviving mutant turns the core's ready delay after reset from 12 cycles
into 13. The specification asks for at least 12, and the ready level reaches
the ports only through ``STATUS`` on the 26 ns ring clock, so no test at the
ports can tell 13 from 12.

Not checked here: the timing of ``scan_en`` itself between shift and capture,
because both modes hold it constant, and the inside of the SRAMs, which are
the kit's black boxes in LVS.

The second whole run, with the crossing entries and ``--record``, read the
same layout and passed every check::

   PASS  crossings    5 of 5 items passed, 183 s
   PASS  drc          3 of 3 items passed, 4321 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS korcula_rrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 72 minutes with ``-j 8``. Its figures equal the first run's, and
``runs/signoff.csv`` keeps them for the ``record`` check of later runs.
