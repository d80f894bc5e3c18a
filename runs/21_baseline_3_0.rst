Baseline for release 3.0
========================

Main now holds the release 2.1 function (a clipped segment fails the check)
on the release 2.0 flow. We ran main's sources at commit 1f92765 through that
flow to global routing, unchanged, in a build folder of its own
(``make grt BUILD_DIR=build/base30 THREADS=4``), and timed the result at both
grades, both modes and both corners with ``make grt-timing``, which reads the
sign-off SDC on the global routes' estimated wires, each run in a session of
its own. On the release 2.0 database the same script gives the flow's own
figures (+0.355 ns setup at slow, +0.123 ns hold at slow). The layout is
built for 6.009 ns, as release 2.0 was, and timed at 7.011 ns too.

Figures
-------

===============================  ======================  ======================
Figure                           3.0 baseline            release 2.0 layout
===============================  ======================  ======================
synthesis cells (logic cells)    38,082 (35,831)         38,203 (35,968)
floorplan utilization, placed    53.99%, 54.06%          54.02%, 54.10%
setup, 6.009 ns, func, slow      +0.355 ns               +0.355 ns
setup, 6.009 ns, shift, slow     +1.805 ns               n/a
setup, 7.011 ns, func, slow      +1.357 ns               n/a
hold, func, fast (sign-off SDC)  +0.029 ns               n/a
hold, flow's report, fast        -0.008 ns (1 endpoint)  +0.060 ns
cells after global routing       46,158                  45,845
cell area after global routing   811,824 um2             809,495 um2
hold buffers                     549 (5,532 um2)         383 (4,086 um2, final)
delay cells under other names    17                      n/a
clock tree cells                 1,763                   1,735
repeaters                        9,092                   8,763
overflow, gcell edges            11                      2
===============================  ======================  ======================

Slack at the slow corner, setup, and the fast corner, hold, from
``make grt-timing``::

    grt timing: 166-func-slow setup_wns 0.355 setup_tns 0.000 hold_wns 0.127 ...
    grt timing: 166-func-fast setup_wns 1.294 setup_tns 0.000 hold_wns 0.029 ...
    grt timing: 166-shift-slow setup_wns 1.805 setup_tns 0.000 hold_wns 0.127 ...
    grt timing: 142-func-slow setup_wns 1.357 setup_tns 0.000 hold_wns 0.127 ...
    grt timing: 142-shift-slow setup_wns 2.807 setup_tns 0.000 hold_wns 0.127 ...

The worst setup path at 6.009 ns is again a bank read
(``gen_phase[7].u_slice.u_bank.u_sram`` to ``capture_word[14]``). The flow's
own report times the functional mode with ``scan_en`` left free, so that shift
paths get hold repair too, and finds one fast hold miss of 8 ps that the
post-route stage would repair; with ``scan_en`` held low, as sign-off times
it, hold is met by 29 ps.

Hold buffers by cause (``flow/hold_report.tcl``, fast corner, on the DEF with
placement estimates):

=================================  ======  ========
Class                              Count   um2
=================================  ======  ========
bank ``B_DIN``                     249     2,194
bank ``B_ADDR`` and ``A_ADDR``     61      504
beat and Ipatov inputs to ingress  132     1,755
report unit to the output ports    45      328
other ports, slices, report        48      597
scan                               14      154
=================================  ======  ========

Six of the eight slices carry bank hold buffers (slices 1 and 3 none), from
36 to 48 each on ``B_DIN``.

The one term of the 2.1 rule changes the synthesized netlist by a few cells,
and global placement then lands differently: 166 more hold buffers, mostly on
the banks' ``B_DIN`` and ``B_ADDR``, and 11 gcell edges one track over
capacity, ten of them in the bottom band under 116 um (horizontal, among the
port, report, readback and core control nets and their clock leaves) and one
in the left channel at 691 um. We did not route this baseline further.

Not run: detailed routing, the post-route stage and sign-off of this
baseline. The hold buffer classes come from placement estimates, not from
the global routes.
