Clock tree, bank clocks and hold for 3.0
========================================

The tree stage now gives each bank's two clock pins their own early taps,
turns the beat and Ipatov pin buffers into delay cells, places the branch
gates, and writes a tree report. Global routing repairs on a full route of
its own and pads each hold miss with one delay cell. We first ran the
baseline's placed design (main's sources at commit 1f92765, ``build/base30``,
see ``runs/21_baseline_3_0.rst``) through the new stages in a copy
(``build/h_cts``), with ``make cts grt``, ``make grt-timing``,
``make hold-report``, then ``make route final``, so that the figures compare
with the baseline's on one netlist. The columns headed 3.0 in the sections
below come from that build. The last section runs main's 3.0 sources, with
the branch gates, from synthesis to the final layout.

Bank clocks
-----------

Both pins of a bank used to share one buffer from a tree net 0.8 to 1.2 ns
(slow) ahead of the capture registers. The buffer and the wire to the bank
took 0.2 to 0.35 ns of that lead, so most banks were clocked only 0.58 to
0.74 ns ahead, and the write data paid for the missing lead with 249 hold
buffers on ``B_DIN`` and 61 on the addresses. Now ``A_CLK`` and ``B_CLK``
each get a chain of buffers under the bank, fed from an ungated net of the
tree. A tap up to 250 um away feeds the chains directly. A farther one feeds
them through a trunk of ``sg13g2_buf_16`` placed from the tap's driver towards
the bank, one every 800 um, so that the tap's own sinks keep their arrival.
Each chain is lengthened a buffer at a time until its pin lands in its window:
``B_CLK`` 1.05 to 1.2 ns before the mean clock of the slice's ``write_*``
registers and ``A_CLK`` 0.8 to 1.2 ns before that of its ``capture_word``
registers. A last pass times every pin again, because the trunks load the
upper tree nets and move the registers' mean by about 0.1 ns.

The tree report (``reports/cts_clocks.txt``, also in the stage's log)::

    bank clocks (ns)                       corner   A_CLK   B_CLK  capture   write A_ahead B_ahead    B-A  outside
    gen_phase[0].u_slice.u_bank.u_sram     slow     1.103   1.005    2.193   2.139   1.090   1.134 -0.098
    gen_phase[0].u_slice.u_bank.u_sram     fast     0.557   0.514    1.032   1.011   0.474   0.497 -0.043
    gen_phase[2].u_slice.u_bank.u_sram     slow     1.343   1.166    2.174   2.146   0.831   0.980 -0.177  B_CLK
    gen_phase[2].u_slice.u_bank.u_sram     fast     0.717   0.622    1.009   0.997   0.292   0.374 -0.095
    gen_phase[5].u_slice.u_bank.u_sram     slow     1.250   1.087    2.189   2.145   0.940   1.058 -0.162

Fifteen of the sixteen pins lie in their windows at slow, and the two pins of
a bank lie at most 0.18 ns apart. Slice 2's ``B_CLK`` is 0.07 ns short of its
window: the clock enters at the left edge, and no tree net reaches the right
column early enough, so even the trunk from ``clknet_1_0_0`` (0.40 ns, 2,216
um away) lands at 1.17 ns. Its write port needed one hold cell on the final
routes (``B_ADDR[5]``).

The trunks cost wire. Slices 0, 1, 2, 3 and 5 hang from the top of the tree,
1,345 to 2,216 um away, and the eight banks now reach about 8.2 mm from their
taps where the shared buffers reached 2.3 mm. Extracted, the banks' own clock
nets (41 trunk and chain nets) hold 0.90 pF, which is 0.22 mW as C V^2 f at
1.2 V and 166.4 MHz before the buffers' own power. In 2.1 the taps' wire sat
on the tree nets and was not counted apart, so the difference is an estimate
until the 3.0 power split. The tree has 1,796 cells against the baseline's
1,763.

Beat and Ipatov inputs
----------------------

Each of the 131 beat data and Ipatov pin buffers is swapped for the fastest
of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1``, ``sd2`` and ``sd3`` that
gives it 0.3 ns of hold on the built tree, the repair margin and 0.2 ns for
what global routing takes, while its setup slack stays over 0.45 ns.
``beat_valid`` keeps its buffer. A first try asked only 0.12 ns and left 135
hold buffers on these inputs. The tree stage chose 108 ``sd3``, 14 ``sd2`` and
9 ``sd1``.

Worst slack from each group of ports at 6.009 ns on the global routes, with
the sign-off SDC:

=================  ================  ================  ===============  ===============
Ports              setup, baseline   setup, 3.0        hold, baseline   hold, 3.0
=================  ================  ================  ===============  ===============
beat_data          +1.574            +1.277            +0.048           +0.103
ipatov_index       +1.424            +1.341            +0.057           +0.188
ipatov_amplitude   +1.278            +0.939            +0.029           +0.140
beat_valid         +1.003            +1.116            +0.311           +0.302
=================  ================  ================  ===============  ===============

Setup at slow, hold at fast. Four hold cells remain on these inputs.

Hold repair at global routing
-----------------------------

With the new taps and pin cells the flow still ended at 198 hold buffers, and
most of them padded ends that met hold on the final routes. The flow's repair
after global routing ran on the first routes, whose detours around the
crowded bottom band put the port and report clock leaves later than the final
routes do, and it strings small buffers, about two for each end. When we took
all 198 out of the routed result and routed it again, only 76 ends lay under
the 0.1 ns margin, none of them at a bank, and the flow's repair put 168
buffers on them. The tree stage's repair had padded ends on placement
estimates in the same way.

So the tree stage now repairs setup alone, the flow's repair after global
routing is off (``SKIP_INCREMENTAL_REPAIR``), and ``flow/post_grt.tcl``
routes the whole design, repairs slew, load and setup on those routes, and
gives each end under the margin one delay cell in front of its pin, sized up
from ``sg13g2_buf_1`` to ``sd3`` until the end meets the margin or its setup
slack would turn negative. It then routes the whole design again, as before.
Setup is now repaired to 0.1 ns at both stages: with a margin of 0, one
run's readback path came out 0.45 ns slower routed than on its global routes,
and the post-route stage left it at +0.027 ns.

Hold buffers by cause (``make hold-report``, fast corner, global routing
estimates, sign-off SDC with ``scan_en`` low):

===========================  ========  ======================  ===============
Cause                        Baseline  3.0, flow's repair      3.0
===========================  ========  ======================  ===============
bank write data (B_DIN)      249       26                      0
bank addresses               61        15                      1
beat and Ipatov inputs       132       57                      4
report unit to outputs       45        0                       0
other ports                  10        40                      5
between registers            38        41                      40
scan                         14        19                      17
total                        549       198                     67
area, um2                    5,532     1,873                   751
===========================  ========  ======================  ===============

The final layout keeps the same 67, since the post-route stage added no hold
cell. Of the 40 between registers, 34 lie in slice 7 between its flush and
add stages (``stage_flush_*`` to ``stage_add_*``, with 0.23 to 0.27 ns of skew
between the two gates' branches), as 36 did in the baseline, and 6 in the
report unit.

The 45 buffers of the baseline between the report unit and its outputs are
all on ``report_data[0..59]``, each behind its own ``u_report.report_data``
register, one ``sg13g2_buf_2`` and 44 ``sg13g2_buf_1``. With the sign-off SDC
each of those ends has 0.22 to 0.27 ns of hold slack at fast with its buffer,
and its register leads the mean clock by only 14 to 17 ps, so they are not
needed at sign-off. The tree stage padded them on placement estimates. None
appears in 3.0, where hold is repaired only on full global routes.

Branch gates
------------

Before the tree is built, ``flow/pre_cts.tcl`` places each ``u_branch_gate``
at the centroid of the clock pins that it feeds, and does nothing on a
netlist without them. The tree report gives each branch gate's lead over the
gates below it. See the run on main's 3.0 sources below for the figures.

Figures on the baseline's netlist
---------------------------------

===============================  ======================  ======================
Figure                           3.0 baseline            3.0 tree and hold
===============================  ======================  ======================
setup, 6.009 ns, func, slow      +0.355 ns               +0.498 ns
setup, 6.009 ns, shift, slow     +1.805 ns               +2.171 ns
setup, 7.011 ns, func, slow      +1.357 ns               +1.500 ns
hold, func, fast                 +0.029 ns               +0.074 ns
cells after global routing       46,158                  45,715
hold buffers                     549                     67
clock tree cells                 1,763                   1,796
overflow, gcell edges            11                      2
detailed routing                 not run                 0 violations
antenna violations               not run                 0
===============================  ======================  ======================

``make grt-timing`` meets setup and hold in both modes at both corners and
both grades::

    grt timing: 166-func-slow setup_wns 0.498 setup_tns 0.000 hold_wns 0.293 ...
    grt timing: 166-func-fast setup_wns 1.342 setup_tns 0.000 hold_wns 0.074 ...
    grt timing: 166-shift-slow setup_wns 2.171 setup_tns 0.000 hold_wns 0.293 ...
    grt timing: 142-func-slow setup_wns 1.500 setup_tns 0.000 hold_wns 0.293 ...
    grt timing: 142-shift-slow setup_wns 3.173 setup_tns 0.000 hold_wns 0.293 ...

On the extracted layout the post-route stage found one end at -0.568 ns
(``u_core_ctrl.state[0]`` from ``state[1]``, through cells of size 1 that
drive 0.05 to 0.16 pF with slews up to 1.2 ns in the bottom band) and
mended it in one round by resizing eight cells, to +0.143 ns at slow and
+0.088 ns of hold at fast.

Sign-off's timing groups ran on the final layout at both grades, from copies
of the two configurations whose ``[files]`` name ``build/h_cts``
(``--only slack,clocks,electrical``, ``build/signoff/h_cts_166`` and
``build/signoff/h_cts_142``)::

    PASS  electrical   19 of 19 items passed, 195 s
    PASS  slack        30 of 30 items passed, 196 s
    PASS  clocks       16 of 16 items passed, 339 s
    figures: period_ns=6.009 setup_slack_ns=0.1435 hold_slack_ns=0.079368
    figures: period_ns=7.011 setup_slack_ns=1.1455 hold_slack_ns=0.079368

The port registers lie at most 0.205 ns from the mean clock at slow
(``u_readback.readback_valid``), and the clock pins' slew at typical is
75.2 ps at most. Release 2.1 signed off at +0.096 and +0.081 ns.

3.0 sources
-----------

Once the RTL with the branch gates, the upper-half gates and the new gates of
the other units had landed, we ran main at commit 1d9de6b from synthesis to
the final layout with the new stages (``make grt``, ``make grt-timing``,
``make hold-report``, ``make route final``, all in ``build/h_cts30``). That
build includes the synthesis and floorplan changes of
``runs/22_synthesis_and_ties.rst``.

Every bank's pins land in their windows here (slow corner)::

    bank clocks (ns)                       corner   A_CLK   B_CLK  capture   write A_ahead B_ahead    B-A
    gen_phase[0].u_slice.u_bank.u_sram     slow     1.443   1.443    2.561   2.528   1.118   1.085 -0.000
    gen_phase[3].u_slice.u_bank.u_sram     slow     1.602   1.456    2.568   2.571   0.966   1.116 -0.146
    gen_phase[7].u_slice.u_bank.u_sram     slow     1.470   1.467    2.596   2.569   1.127   1.103 -0.003

``A_CLK`` leads by 0.966 to 1.197 ns and ``B_CLK`` by 1.082 to 1.165 ns, at
most 0.146 ns apart. The tree is later here (the registers' mean at about 2.58
ns), so the taps come from lower tree nets, 55 to 1,227 um away, 5.0 mm in
all, and every chain under a bank is one buffer long.

Branch gates against the gates they feed:

========================  ============  ============  =============  ===========
Branch gate               branch, slow  nearest gate  mean of gates  lead, slow
========================  ============  ============  =============  ===========
slices 0 to 7             1.442-1.512   1.856-1.977   2.051-2.131    0.582-0.667
``u_ring_if`` (clk_ring)  0.735         1.286         1.292          0.556
``u_sts_gen``             1.735         2.214         2.216          0.481
========================  ============  ============  =============  ===========

Each slice's gate feeds 33 gates, the ring interface's 43 and the STS
generator's 16. The slices' leads exceed the planned 0.6 ns by up to 0.067 ns
(slices 0, 3, 4, 6 and 7), and the nearest lower gate follows its branch by
0.38 to 0.48 ns. At fast the leads are 0.25 to 0.29 ns.

Hold cells after global routing, by cause: 2 between registers, 4 at other
ports (the ready inputs) and 19 in scan paths, 25 in all, 241 um2, and none
at the banks or the beat and Ipatov inputs. The final layout keeps the same
25. The tree stage chose 108 ``sd3``, 12 ``sd2``, 10 ``sd1`` and one
``sg13g2_buf_1`` for the input pins, and the inputs keep +1.149 ns
(``beat_data``), +1.214 ns (``ipatov_index``), +0.765 ns
(``ipatov_amplitude``) and +1.104 ns (``beat_valid``) of setup at slow and at
least +0.104 ns of hold at fast on the global routes.

===============================  ======================
Figure, 3.0 sources              value
===============================  ======================
setup, 6.009 ns, func, slow      +0.431 ns
setup, 6.009 ns, shift, slow     +2.530 ns
setup, 7.011 ns, func, slow      +1.418 ns
hold, func, fast                 +0.058 ns
cells after global routing       44,193
hold buffers                     25
clock tree cells                 2,058
overflow, gcell edges            1
detailed routing, antennas       0 violations, 0
post-route setup at slow         -0.132 ns, +0.030 ns after one round
===============================  ======================

The post-route stage resized one cell. The ends nearest to failing on the
extracted layout are ``u_readback.readback_data[26]`` (+0.03 ns, from
``queue_read[1]``) and the upper gate enable of ``gen_phase[7].u_slice.g_tap[6]``
(+0.03 ns), so setup at 6.009 ns is met with little to spare.

Sign-off's timing groups passed on this layout too, from copies of the
configurations whose ``[files]`` name ``build/h_cts30``
(``build/signoff/h_cts30_166`` and ``build/signoff/h_cts30_142``)::

    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        30 of 30 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 436 s
    figures: period_ns=6.009 setup_slack_ns=0.029894 hold_slack_ns=0.090189
    figures: period_ns=7.011 setup_slack_ns=0.88557 hold_slack_ns=0.090189

The port registers lie at most 0.124 ns from the mean clock at slow, and the
clock pins' slew at typical is 79.2 ps at most.

Not run or open
---------------

The power of the bank trunks is an estimate until the 3.0 power split. On the
baseline's netlist slice 2's ``B_CLK`` lies 0.07 ns outside its window. The
slices' branch gates lead their gates by up to 0.667 ns, a little over the
planned 0.6 ns. Setup at 6.009 ns on the 3.0 sources holds by about 0.03 ns
after the post-route stage. DRC, LVS and the rest of sign-off were not run on
either layout.
