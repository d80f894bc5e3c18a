Clock tree and routing
======================

These runs took the placed design at 96 taps (``3_place``, WNS +0.189 ns with
ideal clocks) to the final GDS. Corners are slow (cells at 1.08 V and 125 C,
SRAMs at the same) and fast (cells at 1.32 V and -40 C, SRAMs at -55 C, their
coldest view). Up to run 8 the figures are the flow's own after repair; run 9
is sign-off's slack on extracted parasitics.

The first tree closed timing after repair, but it was unusable: 36 levels,
``clk_core`` latency from 2.56 to 5.07 ns, 2.5 ns of skew and register clock
slew up to 779 ps at the slow corner. A slew limit and a skew bound (run 2)
cut the levels to 13 and still left 670 clock nets over the slew limit.
Listing the cells behind one clock gate showed the cause::

   gate gen_phase[3].u_slice.g_tap[5].u_gate.u_cell at 323.5 555.7 master sg13g2_slgcp_1
    GCLK net gen_phase\[3\].u_slice._0045_
      -> clkbuf_0_gen_phase_3__u_slice__0045_ sg13g2_buf_8 at 608.6 136.1

Every new clock buffer stood outside the placement regions, at a channel edge
or in a strip between a bank and the next slice, because the legalizer keeps
cells that belong to no group out of every region. The weak gates then drove
wires of several hundred microns. We now drop the regions before the tree
(run 3). The tree came out at 12 levels, latency 1.98 to 2.12 ns, 141 ps of
skew, 117 ps of register slew, half the clock wire and a fifth of the new
hold cells.

The same fault had already hit the placement's repair buffers. At the notes'
global-route cut of 0.65 on Metal2 the vertical routes overflowed in the
channels and along the die's side margins (734 tracks), and the congestion
report named slice 3's nets in the margin beside bank 6, routed through
buffers that placement had parked outside the regions::

   far (>50um from the middle of their pins): rebuffer 1753 (of 3095), hold 589 (of 1013),
   scan_en tree 920 (of 979), output 115 (of 116), input 101 (of 154)

A region cut on Metal2 only lowered capacity further (run 5), so Metal2 got a
layer cut of 0.5 (run 6). Moving every buffer, inverter and delay cell more
than 20 um from the middle of its pins back there before the tree (run 7,
5,578 of 7,760 moved, largest legalizer move 82 um) removed the vertical
overflow. With Metal3 cut to 0.45 (run 8) global routing ended one track over
the adjusted capacity on 25 horizontal gcell edges in the bottom band, at the
report and readback logic, all with free tracks::

   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.

We started detailed routing there, although the rule is zero overflow, because
every edge had free tracks and timing had 0.6 ns to spare. It reached zero
violations at its fourth iteration and mended 292 antenna nets with jumpers
and diodes.

====  ==============  ========  =====  ============  ===================  =====  ========  =======================================
Run   Stage reached   WNS (ns)  TNS    Hold (ns)     Overflow (tracks)    DRC    Cell um2  Change
====  ==============  ========  =====  ============  ===================  =====  ========  =======================================
1     4_cts           +0.010    0      +0.136/0.099  n/a                  n/a    842,078   first tree, clusters of 8
2     4_cts           +0.195    0      +0.156/0.094  n/a                  n/a    816,890   clock slew limit, skew bound 0.25 ns
3     4_cts           +0.656    0      +0.114/0.100  n/a                  n/a    801,502   regions dropped before the tree
4     5_1_grt         +0.662    0      +0.183/0.085  734                  n/a    805,069   tracks 0.48 x 0.42, cuts 0.65/0.5/0.15
5     5_1_grt         +0.741    0      +0.171/0.100  1,299                n/a    805,566   Metal2 region cut (worse)
6     5_1_grt         +0.758    0      +0.173/0.100  74                   n/a    807,089   Metal2 layer cut 0.5
7     5_1_grt         +0.587    0      +0.201/0.100  29                   n/a    801,974   repair cells back at their pins
8     5_2_route       +0.605    0      +0.197/0.100  25 (free tracks)     0      801,647   Metal3 cut 0.45
9     6_final         +0.176    0      +0.200/0.040  n/a                  0      801,690   fill, GDS, sign-off slack
====  ==============  ========  =====  ============  ===================  =====  ========  =======================================

Hold is given as slow/fast. The final database holds 1,080 hold buffers (566
from placement, 261 from the tree stage, 253 from global route), 573 of them
delay cells in front of the banks and elsewhere, for DR-10. Sign-off's worst
hold at the slow corner is +0.200 ns on ``write_data[18]`` into the bank's
``B_DIN[18]``, and +0.040 ns at the fast corner on ``scan_in[4]`` into a scan
input.

===================================  =========  ===========
Figure                               Run 1      Runs 8, 9
===================================  =========  ===========
clk_core skew at tree build          2.52 ns    0.31 ns
worst register clock slew, typical   698 ps     76 ps
hold cells added by the tree stage   2,273      261
clock-tree cells                     2,841      1,612
global-route overflow                734        25
setup WNS at slow, sign-off          n/a        +0.176 ns
===================================  =========  ===========

Not checked in these runs: DRC and LVS, power and IR drop, and equivalence of
the routed netlist. The whole sign-off run covers them (``05_signoff.rst``).
