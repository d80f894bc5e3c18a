The 166.4 MHz grade on the release 1.1 sources
==============================================

Before any RTL change for the 166.4 MHz grade, we built the release 1.1
sources at 6.009 ns with the 1.1 flow, to see which paths would miss and why.
Each run below is ``make place cts grt`` or ``make final`` on 4 or 8 threads
(about 2 minutes to global route and 4 more to GDS), on the commits from
3ea56ca to 0622342, with the release 1.1 RTL. The path classes come from
``flow/path_classes.tcl``, which every stage report now ends with.

Path classes at 6.009 ns
------------------------

After placement repair (ideal clocks), 368 ends missed, by up to 0.311 ns.
The classes and their causes are tabled in ``doc/plan.rst`` (166.4 MHz
grade). After the clock tree the worst was a ready port (``report_ready`` into
the core control, -0.298 ns), and after global routing only the bank reads
still missed::

   summary: slow setup_wns -0.165 setup_tns -3.222 hold_wns 0.163 hold_tns 0.000
   gen_phase[3].u_slice.u_bank.u_sram/A_DOUT[1] -> gen_phase[3].u_slice.capture_word[1]$_DFF_P_/D
     2.032  clock network delay (propagated)      bank
     5.607  A_CLK to A_DOUT[1]
     1.922  clock network delay (propagated)      capture register
    -0.165  slack (VIOLATED)

The SRAM's clock to DOUT alone takes 5.607 ns of the 6.009 ns, so a bank must
be clocked ahead of its capture registers. The 1.x flow took each bank's clock
from a net higher up its own branch, within 400 um and at most 0.8 ns ahead,
and three banks found none (banks 2 and 3 kept their leaf, bank 5 gained 0.196
ns). Bank 3 above was clocked 0.110 ns after its capture registers.

Bank clocks
-----------

``flow/post_cts.tcl`` now searches every buffered tree net, not only the
bank's branch. A bank takes the nearest net that reaches the clock port
through buffers alone, arrives in a window ahead of the mean clock of its
capture registers, has room under the fanout limit and a driver of size 4 or
more. Four runs decided the rule:

==========================================  ===============================  =================================
Run                                         Banks, advance on capture        Result
==========================================  ===============================  =================================
any buffer, 0.6 to 1.1 ns ahead             8 of 8, but bank 7 hung on a     bank 7 read -0.428 ns at the
                                            ``sg13g2_buf_1`` leaf 152 um     clock tree: the leaf slowed by
                                            away                             0.55 ns
size 4 or more, 0.6 to 1.1 ns ahead         8 of 8, 0.46 to 0.86 ns          global route +0.078 ns, no end
                                                                             misses; bank reads +0.223 ns
ungated, 0.8 to 1.2 ns ahead (review)       6 of 8, banks 1 and 2 kept       post-route -0.445 ns on the two
                                            their leaf                       banks
window widened by 0.3 ns and 800 um reach   8 of 8, 0.43 to 0.87 ns          global route +0.027 ns, no end
for a bank that finds none                                                   misses
==========================================  ===============================  =================================

The review asked for ungated nets only (``doc/design_review.rst``, DR-24),
because a net below a clock gate passes no edge while the gate is shut, and
a bank there would miss reads. No run had picked one, but nothing prevented
it.

First sign-off figures
----------------------

On the layout of the second row, routed and through the post-route stage,
``signoff run signoff/korcula_rrx_166.toml --only slack,electrical,clocks``
gave::

   PASS  electrical   19 of 19 items passed, 198 s
   FAIL  slack        29 of 30 items passed, 198 s
         fail setup/func/slow_1p08V_125C: -0.007639 ns (at least 0), report_ready to
         u_core_ctrl.u_gate_flags.u_cell/GATE; 3 of 14034 endpoints miss, by 0.01719 ns in all
   PASS  clocks       16 of 16 items passed, 370 s
   figures: period_ns=6.009 setup_slack_ns=-0.007639 hold_slack_ns=0.04632

The three misses are both ready ports into clock gate enables
(``report_ready`` to the core control's and the report's output gate,
``readback_ready`` to the readback's). The next worst end was the detector's
cross product at +0.016 ns. So the release 1.1 RTL falls short at 6.009 ns by
the ready ports alone, with almost nothing to spare elsewhere, and the RTL
changes of the plan give each class its margin.

Post-route stage
----------------

The post-route stage repaired the routed layouts of this record on its
extracted parasitics, but left each short: -0.102 to -0.077 ns (3 cells
resized), -0.445 to -0.074 ns (18 resized), and -0.109 to -0.054 ns (232
added, 149 resized), with the setup TNS rising in two of them. It runs one
round in the functional mode only, which is why the last violations of the
grade are left to it only after the RTL changes.
