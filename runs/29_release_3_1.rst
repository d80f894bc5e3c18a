Release 3.1: STATUS in a core reset
===================================

Release 3.1 is release 3.0 with one RTL change on the ring side: ``STATUS``
reads zero during a core reset. Two own checks that could not fail were
mended with it. The change alters the netlist of both blocks, so both were
laid out again with the 3.0 flow, and each was signed off at both grades.

STATUS in a core reset
----------------------

``krx_ring_if`` keeps the last word of the status handshake in
``status_copy`` and used to change it only when a new word arrived or in a
ring reset. ``krx_core_ctrl`` sends no word in its reset and for the 12
settle cycles after it, so the word from before the reset stayed in
``STATUS`` until the core's first word after the reset. A read during a
400-cycle core reset in a running measurement returned busy, and after a
burst of short core resets done was read up to 55 ring cycles later.

The copy now clears while the ring side sees ``ready`` low, through its
clock gate's enable and the register's clear. ``ready`` falls two core cycles
into a core reset and reaches the ring side through two synchronizer
stages, so the copy is zero within four ring cycles of the reset's start and
stays zero until the core's first word after it.

The locked testbench reads ``STATUS`` in the first core reset of the
``core_reset`` run, once ``ready`` reads low, and needs bits 5 to 0 at zero.
In the simulator at 6.009 ns (``make sim TEST=core_reset SEED=1``):

==================  ==========================================================
RTL                 Result
==================  ==========================================================
3.0 (63503bc)       ``ERROR: ... STATUS 00000001 in a core reset: bits 5:0
                    are not zero (12.025 us)``, ``BENCH FAIL 1 error``
3.1 (b0dcbb2)       ``BENCH PASS`` at both grades, seeds 1 and 2
==================  ==========================================================

Own checks that could not fail
------------------------------

``make check-bank-clocks`` piped the script into ``tee``, and make runs its
recipes with ``/bin/sh`` without ``pipefail``, so the line took the status of
``tee``. The RTL half of ``make check-reset`` piped the simulator into a
``grep`` that matched the bench's end line, which is printed whether the run
failed or not. Both now write the script's or the simulator's output to a
file and end with its status, and each self-test runs the same recipe on
the bad input:

::

    bank clocks: 1 banks with their clock pins more than 0.4 ns apart
    make: *** [t-bad] Error 1                     (the recipe on tests/cases/bank_clocks_bad.tsv)
    ERROR: tests/reset/reset_x_tb.sv:78: a control output was unknown in 400 of 400 cycles after reset
    reset check finished: 400 cycles watched, 400 with an unknown control output
    make: *** [t-bad] Error 1                     (the recipe on tests/cases/reset_x_bad.sv)

A spare cell out of its unit
----------------------------

The first layout of the changed RTL (commit 7925ec5) failed the floorplan
check on one spare cell::

    FAIL 1 spare cells of slice_7 lie outside its region, such as ['spare_slice_7_22']

Detailed placement had legalized it inside slice 7's region at y = 147.42
um. The regions are removed before repair, and the legalization after the
post-placement repair moved it to y = 136.08 um, below the region's lower
edge at 139.86 um, into the port band. 3.0's layout had passed only because
no spare happened to move that far. A hook before that repair
(``flow/pre_repair.tcl``) now makes all 704 spares firm, so no later
legalization moves them. The check then passed on both blocks (3.0: 755 of
755, compact: 759 of 759).

Layouts
-------

Both blocks were built from synthesis with ``make final views`` on commit
b480599, release 3.1 at 8 threads and the derivative at 6, as before.
Synthesis maps 107 cells more than 3.0 (35,897); the counts of most cell
kinds move, not only those of the ring interface, so the layout is a new
one and its figures move within the spread of this flow. Global routing ended
with no overflow on both blocks.

Release 3.1's figures were recorded with ``--record`` in runs of the checks
that give them (size, placement, routing, bench, power, slack, constrained,
exceptions) on that build, and its whole sign-off is the release run below.
The derivative ran ``make BLOCK=korcula_rrx_compact signoff
SIGNOFF_FLAGS=--record THREADS=10``, every own check and the whole sign-off
at both grades::

    bank clocks: every bank has its pins within 0.4 ns at both corners
    reset check finished: 400 cycles watched, 0 with an unknown control output
    every own check failed on its bad input
    SIGNOFF PASS korcula_rrx_compact_166: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS korcula_rrx_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    signoff: every own check and both sign-off runs passed

===============================  =================  =================  =================  =================
Figure                           3.1, 6.009 ns      3.1, 7.011 ns      compact, 6.009 ns  compact, 7.011 ns
===============================  =================  =================  =================  =================
power in the workload run        18.936 mW          16.998 mW          19.227 mW          17.273 mW
(3.0 and compact first pass)     (19.266)           (17.303)           (19.419)           (17.445)
setup, slow, OCV                 +0.059 ns          +1.061 ns          +0.440 ns          +1.082 ns
hold                             +0.075 ns          +0.075 ns          +0.086 ns          +0.086 ns
cell area                        800,105 um2        800,105 um2        795,360 um2        795,360 um2
hold cells at global routing     17                 the same           19                 the same
clock network, power split       9.508 mW           8.423 mW           9.794 mW           8.694 mW
whole run, tool, banks counted   18.807 / 24.139    16.886 / 21.702    19.110 / 23.255    17.171 / 20.915
beat phase, tool                 35.230 mW          30.245 mW          36.366 mW          31.210 mW
IR at the beat phase, VDD        0.118%             0.102%             0.083%             0.071%
IR at the beat phase, VSS        0.276%             0.237%             0.070%             0.060%
===============================  =================  =================  =================  =================

The power split, phases and IR come from ``make power-ir`` (which runs
``make power-phases``) and the hold cells from ``make hold-report`` on the
same builds. In 3.1 the beat phase's worst drop sits at (820.3, 374.2) um, in
the channel between the first two tile columns next to a bank clock trunk
buffer (3.0: 0.086% VSS). At 6.009 ns the nearest setup ends are again the
slices' upper accumulator gate enables; 3.1 keeps +0.059 ns on them against
3.0's +0.247 ns, and the derivative's second layout gained 0.38 ns on them
over its first. Neither change was worked on: both are the spread of a new
layout.

Release run
-----------

``make release THREADS=8`` on a clean clone of commit bc73229 (the design
and flow files of b480599, the recorded figures of 583d4af and 6b9b268) with
an empty ``build/``, from 11:25:43 to 12:41:34 UTC (75 min 51 s): the model's
tests, the verdict runs, synthesis to GDS and views, every own check with its
bad input, and the whole sign-off with ``--release`` at both grades::

    bank clocks: every bank has its pins within 0.4 ns at both corners
    reset check finished: 400 cycles watched, 0 with an unknown control output
    every own check failed on its bad input
    PASS gated flops 6536 of 6674 (97.9%), least 75%
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS korcula_rrx_166: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS korcula_rrx: 30 passed; not applicable: lock, frozen, rebuilt, levels
    signoff: every own check and both sign-off runs passed

The lock check does not apply in a clone outside the working folder; it
passes there (``signoff lock``: 0 of 169 locked files missing or changed).
Every recorded figure repeated exactly at both grades, and the clone's final
DEF equals the one the recorded figures came from (SHA-256 beginning
14b0697b77e8067b). Sign-off's figures of the release run: power 18.936 /
16.998 mW, setup +0.059 / +1.061 ns, hold +0.075 ns, 44,907 placed cells,
800,105 um2 of cells, 0 router violations, lines 99.9% and branches 99.5%,
mutants 30 of 30 and 19 of 20 (survivor 93, as 3.0), DRC clean on 590 rules
of the kit's base deck (1,542 s and 788 s; the extra rules and density are
not run for a release of over 10,000 cells).

``make check-bank-clocks`` on the release layout (ahead = how far the pin's
clock edge leads the registers it serves, slow corner)::

    bank                                     corner   A_CLK   B_CLK  A ahead  B ahead     B-A  note
    gen_phase[1].u_slice.u_bank.u_sram       slow     1.056   0.907    1.046    1.203  -0.149  B_CLK outside 1.05 to 1.2 ns
    gen_phase[2].u_slice.u_bank.u_sram       slow     1.244   1.106    0.867    0.992  -0.138  B_CLK outside 1.05 to 1.2 ns
    gen_phase[3].u_slice.u_bank.u_sram       slow     0.965   0.863    1.141    1.211  -0.102  B_CLK outside 1.05 to 1.2 ns
    gen_phase[6].u_slice.u_bank.u_sram       slow     0.939   0.939    1.213    1.191  -0.000  A_CLK outside 0.8 to 1.2 ns
    gen_phase[7].u_slice.u_bank.u_sram       slow     0.925   0.925    1.237    1.189  -0.000  A_CLK outside 0.8 to 1.2 ns

Every bank has its two pins within 0.15 ns of each other; four pins lie up
to 0.04 ns past the upper end of their window and bank 2's B_CLK 0.06 ns
short of the lower end of its window (the other rows of the table are inside
their windows).

What was not done
-----------------

The release run is the only whole sign-off of release 3.1's layout; its
figures were recorded by runs of the checks that give them, not by a whole
run. No ECO was tried: the layouts were made anew. The derivative's views and
its power split were not compared with its first pass beyond the table above.
The open items of 3.0 and of the derivative's first pass stay open (README,
Open).
