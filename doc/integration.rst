Integration notes
=================

Korcula-RRX is handed to the chip as one hard block. These notes give what the
top level needs to place, connect, time and check it. The ports and their
behaviour are in ``interface.rst``. Figures name the run that gave them, on
the release 2.0 layout unless stated (``runs/13_grade_closure.rst``).

Compact derivative
------------------

The compact derivative is the 3.1 block on eight 64-word banks
(``RM_IHPSG13_2P_64x32_c2``) in a smaller outline, for parts that ship at 96
taps (``plan.rst``, Compact derivative). Its ports, pin order and edges,
protocols, latencies, ``clk_ring``, scan shift, uncertainties and port
budgets are those of 3.1, and it holds 96 to 128 taps. Its second layout,
with the 3.1 RTL, is signed off at both grades, and it is not
released (``runs/28_compact_first_pass.rst``, ``runs/29_release_3_1.rst``).

The module keeps the name ``korcula_rrx``, so every view file keeps the
names of the table under Views. The derivative's own names are these:

==========================  =====================================================
Item                        Compact derivative
==========================  =====================================================
build                       ``make BLOCK=korcula_rrx_compact``
design files                ``designs/korcula_rrx_compact.json`` (7.011 ns),
                            ``designs/korcula_rrx_compact_166.json`` (6.009 ns)
sign-off levels             ``korcula_rrx_compact`` (7.011 ns),
                            ``korcula_rrx_compact_166`` (6.009 ns)
build folder                ``build/korcula_rrx_compact``
views                       ``build/korcula_rrx_compact/views``
bank macro                  ``RM_IHPSG13_2P_64x32_c2``, eight, in R0
die                         2076.48 x 1050.84 um, core at (10.08, 11.34) to
                            (2066.40, 1039.50)
==========================  =====================================================

The bottom edge carries the same ports in the same order on Metal2 at a
pitch of 8.83 um, and the left edge the same ports on Metal3 at 3.36 um from
15.34 um above the die's bottom edge. The top and right edges have no pins.
``VDD`` and ``VSS`` are TopMetal1 straps as in 3.0, from x = 28.98 um to
2032.38 um at their centres. The chip must carry the derivative's own views,
pin order and fill, since none of them carries over from 3.0.

Release 3.1
-----------

Release 3.1 is release 3.0 with one change at the ring port: in a core reset,
``STATUS`` bits 5 to 0 and the core's part of ``refused`` read zero within
four ring cycles of the reset's start, and stay zero until the core's first
word after it (``interface.rst``, Resets). In 3.0 they kept the word from
before the reset. The ports, pin order and every pin's place, the protocols,
latencies, ``clk_ring``, scan shift, uncertainties and port budgets are those
of 3.0 (``runs/29_release_3_1.rst``). What changes for the top level:

* Every mask, since the block was laid out again with the 3.0 flow. The chip's
  fill over the block must be made again on every metal layer, and the views
  of 3.0 must be replaced by those of 3.1.
* Power. In the workload run at the typical corner the block draws 18.94 mW
  at 6.009 ns and 17.00 mW at 7.011 ns by sign-off. In the beat phase our
  split gives 35.23 and 30.25 mW as the tool counts (45.18 and 38.77 mW with
  the banks counted), so the supply plan of 3.0 (about 36 mA at 1.2 V at
  6.009 ns) holds. The static IR drop in the beat phase is 0.28% at most
  (VSS, 6.009 ns), with the supply ideal at the block's TopMetal1 pins.
* Hold buffers. The layout has 17 (3.0: 44), and the port slacks are in the
  3.1 models, which agree with the flat block within 5.4 ps at slow and 2.4
  ps at fast.

Release 3.0
-----------

Release 3.0 is a new layout of the release 2.1 function in the same outline,
built for 6.009 ns and signed off at both grades like 2.0
(``runs/27_release_3_0_signoff.rst``). For the top level nothing changes at
the pins: the ports, pin order and every pin's place, the protocols,
latencies, ``clk_ring``, scan shift, the uncertainties and the port budgets
are those of 2.1. What changes:

* Every mask. The block still carries no metal fill, so the chip's fill over
  the block must be made again on every metal layer.
* Power. In the workload run at the typical corner the 3.0 layout draws
  19.27 mW at 6.009 ns and 17.30 mW at 7.011 ns by sign-off (2.1: 21.17 and
  18.94 mW). Our split gives 19.14 and 17.19 mW as the timing tool counts,
  and 22.92 and 20.64 mW with the banks counted edge by edge and the flops'
  clock pins by the kit's tables (2.1: 24.28 and 21.80 mW).
* The supply current at the sustained beat rate (7 beats in 16 cycles). In
  that phase the block draws 36.04 mW at 6.009 ns and 30.94 mW at 7.011 ns as
  the tool counts, 43.59 and 37.40 mW counted physically, so the supply should
  plan for about 36 mA at 1.2 V at 6.009 ns (31 mA at 7.011 ns), against
  about 16 mA over the whole workload. Between measurements the block draws
  4.8 to 9.4 mW. The static IR drop in the beat phase is 0.089% at most
  (VDD, 6.009 ns), with the supply ideal at the block's TopMetal1 pins.
* The clock tree. The banks are clocked from their own early taps, 1.11 to
  1.25 ns ahead of their registers at slow on the extracted layout, inside
  the block, and need nothing from the top.
* The timing models are written with each input of a gate timed on its own,
  as sign-off times the block. Every port's setup and hold slack in the
  models then agrees with the flat block within 3.2 ps at slow and 2.6 ps at
  fast, the hold of ``report_ready`` within 0.5 ps (0.551 ns at slow, 0.191
  ns at fast).

Release 2.1
-----------

Release 2.1 is release 2.0 with one rule changed: a segment whose CIR was
clamped at a rail (segment word bit 53) fails the consistency check, so its
bit 54 is clear, and the measurement's verdict bit 55 and ``STATUS.pass`` are
clear with it (``interface.rst``). Releases up to 2.0 pass such a segment when
its checks hold, and software written for them must discard it itself. With
2.1 it can read bit 54 and ``STATUS.pass`` as they stand. Nothing else
changes: ports, protocols, latencies, the other fields, the pin order and
places, the outline, the grid, the clocks and the budgets at both grades are
those of 2.0.

The change is made in metal on the 2.0 layout, with one of its spare cells
(``plan.rst``, Release 2.1 ECO). Every cell keeps its master, place and
orientation, fill cells included, so 2.1 reuses every base mask of 2.0. By
the XOR of the two GDS files (``make check-base-layers``) and sign-off's frozen
check, these masks change:

=================================  ===================================================
Masks                              Release 2.1
=================================  ===================================================
Metal1, Via1, Metal2, Via2,        changed, on five nets in the bottom band between
Metal3                             x = 500 and 990 um (9, 17, 32, 29 and 14 shapes of
                                   the XOR)
Via3, Metal4, Via4, Metal5,        those of 2.0
TopVia1, TopMetal1, TopVia2,
TopMetal2
every layer below Metal1           those of 2.0, fill cells included
=================================  ===================================================

The block carries no metal fill and its DRC does not check density, so the
chip's fill over the block must be made again on Metal1 to Metal3 for 2.1.

One spare is used: ``spare_core_ctrl_8`` (``sg13g2_mux2_1``) now forms the
segment's fail from not pass and the clip flag, on the new net
``u_report.segment_fail``. Its A1 stays on its tie, and so do all other
spare inputs. The core control's only set has no multiplexer left; every
other group keeps all its sets:

==========================  ======  ===========================================
Group                       Sets    Left after 2.1
==========================  ======  ===========================================
``core_ctrl``               1       2 inv_2, buf_2, 2 nand2_2, 2 nor2_2, xor2_1
every other group           63      all 567 gates
==========================  ======  ===========================================

The views of 2.1 are written as those of 2.0, into
``build/korcula_rrx_eco/views`` (``make eco-metal-final`` with the release
settings), and checked the same way (``runs/17_clip_rule_eco.rst``): each
timing model agrees with the flat block within 5.3 ps at slow and 3.1 ps at
fast, each written SDC gives every port the slack of the block's own
constraints within 0.6 ps at both grades and in both modes, and the abstract
and the pin order equal those of 2.0. The port timing, the clock tree and the
power are those of 2.0 below: sign-off of 2.1 gives the same worst slacks to
0.1 ps, 21.17 mW at 6.009 ns and 18.94 mW at 7.011 ns.

Release 2.0
-----------

Release 2.0 is a new layout of the release 1.1 function, signed off at the
166.4 MHz grade (``clk_core`` at 6.009 ns, the synthesizer divided by 6) and
at the specification's 142.63 MHz (7.011 ns). It drops in for release 1.1:
the ports, the pin order and every pin's place, the outline and the supply
straps are unchanged, and so are ``clk_ring``, the scan shift, the
uncertainties and the port budgets in ns. For the top, these change:

===========================  ==============================================================
Item                         Release 2.0
===========================  ==============================================================
``clk_core``                 either grade; the block's views carry the SDC of each grade
                             and mode
Port timing                  met at both grades with the slacks below; the reset and the
                             functional scan ports take half of the grade's period
                             (3.0045 ns at 6.009 ns, 3.5055 ns at 7.011 ns)
Latency                      the verdict comes 14 cycles later than in 1.1 at every tap
                             count, 343 cycles after the last beat at 96 taps in the
                             testbench's workload run and 479 at 96 taps (743 at 160)
                             with the peak at the last tap of every segment, inside the
                             bound of ``interface.rst``, 40 + SEG_COUNT x (NUM_TAPS + 30);
                             the readback's first word one cycle later
Spare cells                  704 cells named ``spare_*`` with open outputs, see below
Power                        see Power, at each grade
===========================  ==============================================================

Views
-----

``make views`` rebuilds every view from the checkout into
``build/korcula_rrx/views``, and ``make check-views`` checks them as the top
will read them (``runs/07_views.rst``). They are not kept in the repository.

==========================================  =============================================================
File under ``build/korcula_rrx/views``      Contents
==========================================  =============================================================
``korcula_rrx.gds``                         layout with the eight SRAMs merged in, the stream sign-off checks
``korcula_rrx.lef``                         abstract: outline, pins, obstructions on Metal1 to TopMetal1
``korcula_rrx.v``                           final netlist without fill, with the scan chains, clock tree
                                            and spare cells
``korcula_rrx_slow.lib``                    timing model at 1.08 V and 125 C
``korcula_rrx_fast.lib``                    timing model at 1.32 V and -40 C (the SRAMs at -55 C)
``korcula_rrx_slow.spef``,                  parasitics of the routed block, one file a corner, extracted
``korcula_rrx_fast.spef``                   from the final DEF as sign-off does
``korcula_rrx_166_func.sdc``,               the block's constraints of each mode at 6.009 ns
``korcula_rrx_166_shift.sdc``
``korcula_rrx_142_func.sdc``,               the same at 7.011 ns
``korcula_rrx_142_shift.sdc``
``korcula_rrx_pin_order.csv``               every signal pin with its edge, order, layer and place, equal to
                                            ``doc/pin_order.csv``
==========================================  =============================================================

The timing models hold arcs and checks, which do not depend on the period,
so one pair serves both grades.

Each timing model is written in a session with only its own corner loaded,
from constraints without a driving cell. The models carry the block's 5%
derates on their arcs, so the top must give the model's own cell a derate of
1. Timed in a small top against the flat block at the same corner, every
port's setup and hold slack agrees within 5.3 ps at slow and 3.1 ps at fast
at 6.009 ns (``make check-views``, tolerance 20 ps). Each written SDC, timed on
the flat block, gives every port the slack of the block's own constraints
within 0.4 ps, at both grades and in both modes (tolerance 1 ps).

Outline and pins
----------------

The die is 2378.88 x 1202.04 um, with the core at (10.08, 11.34) to
(2368.80, 1190.70). The bottom edge carries the beat, Ipatov, report and
readback ports on Metal2, from left to right in the front-end's order:
``beat_valid``, ``beat_data[0]`` to ``beat_data[95]``, ``ipatov_index``,
``ipatov_amplitude``, ``report_data``, ``report_valid``, ``report_ready``,
``readback_data``, ``readback_valid``, ``readback_ready``, each bus LSB first,
at a pitch of 10.08 um. The left edge carries the ring, the clocks, the resets
and the scan ports on Metal3 at a pitch of 3.36 um. The top and right edges
have no pins. ``doc/pin_order.csv`` gives every pin's place. Each port has a
buffer right at its pin, so the top's driver or load sees that buffer alone.

Power and routing over the block
--------------------------------

``VDD`` and ``VSS`` are TopMetal1 straps 2.2 um wide, alternating every
37.8 um (each net every 75.6 um), from x = 28.98 um to 2334.78 um at their
centres and from the core's bottom edge to its top. They are the block's
supply pins. The chip grid must land on them from TopMetal2, which the block
leaves free, with vias anywhere along their length. Signals use Metal1 to
Metal5, and Metal5 also carries the straps over the banks. The top may route
only TopMetal2 over the block.

The static IR drop is held to 3% of the supply on each rail within the block.
In the chip this drop adds to that of the chip grid, so the 3% is this level's
share, and the chip's budget for its own grid is what is left after it. The
sign-off run at 6.009 ns, with the workload run's activity at that clock, gave
0.05% (0.63 mV) on ``VDD`` and 0.06% (0.69 mV) on ``VSS`` with the supply ideal at every strap pin, and the run at 7.011 ns
0.04% (0.54 mV) on ``VDD`` and 0.05% (0.59 mV) on ``VSS``.

Clocks
------

``clk_core`` (6.009 ns at the 166.4 MHz grade, 7.011 ns at 142.63 MHz) and
``clk_ring`` (26.04 ns) are asynchronous. Each has its own tree inside the
block, and the trees do not depend on the grade.

=====================================  ===============  ===============  ===============
Sign-off run at 6.009 ns, functional   Slow corner      Typical corner   Fast corner
=====================================  ===============  ===============  ===============
``clk_core`` mean arrival (insertion)  2.254 ns         1.418 ns         0.940 ns
``clk_ring`` mean arrival (insertion)  1.245 ns         0.793 ns         0.536 ns
``clk_core`` port registers from mean  within 0.126 ns  within 0.077 ns  within 0.043 ns
``clk_ring`` port registers from mean  within 0.036 ns  within 0.026 ns  within 0.018 ns
=====================================  ===============  ===============  ===============

Sign-off gives one skew figure, 0.286 ns (0.539 ns on release 1.1), and the
clock slew at the register pins is at most 74.6 ps at the typical corner. The
insertion is 0.25 ns longer than release 1.1's at the slow corner. The port
budgets of the specification count from the mean clock arrival at the
block's registers, which the SDC finds with ``at_mean_arrival``, so the top
balances its launch and capture registers against that arrival, as the
timing models already do. The eight banks are clocked ahead of their
registers on purpose (0.58 to 0.99 ns at slow), which is inside the block and
needs nothing from the top.

In the shift mode both clocks run at 40 ns (25 MHz) from the tester.

Port timing
-----------

The slack that the timing models give at each group of ports, with the
specification's budgets, a ``sg13g2_buf_4`` driver on each input and 20 fF on
each output, functional mode, in ns (``make check-views`` at each grade, the
142.63 MHz figures with ``CORE_GRADE=142``). Hold does not depend on the
period, and the ring ports run on ``clk_ring`` at both grades:

====================  ======  ==============  ==============  ==============  ==============  ==========  ==========
Ports                 Dir.    Setup, slow     Setup, slow     Setup, fast     Setup, fast     Hold, slow  Hold, fast
                              6.009 ns        7.011 ns        6.009 ns        7.011 ns
====================  ======  ==============  ==============  ==============  ==============  ==========  ==========
``beat_data``         in      1.275           2.277           2.350           3.352           0.408       0.121
``beat_valid``        in      0.777           1.779           2.195           3.197           0.619       0.185
``ipatov_index``      in      1.012           2.014           2.004           3.006           0.427       0.135
``ipatov_amplitude``  in      1.024           2.026           2.057           3.059           0.539       0.170
``report_data``       out     1.029           2.031           1.584           2.586           0.510       0.185
``report_valid``      out     1.206           2.208           1.656           2.658           0.595       0.203
``report_ready``      in      0.381           1.383           1.323           2.325           0.517       0.153
``readback_data``     out     1.086           2.088           1.616           2.618           0.462       0.158
``readback_valid``    out     1.073           2.075           1.620           2.622           0.716       0.236
``readback_ready``    in      0.364           1.366           1.308           2.310           0.383       0.141
``ring_in_data``      in      12.380          12.380          13.978          13.978          1.344       0.444
``ring_in_valid``     in      12.157          12.157          13.861          13.861          1.655       0.566
``ring_out_data``     out     12.434          12.434          13.998          13.998          1.633       0.567
``ring_out_valid``    out     12.831          12.831          14.140          14.140          1.613       0.545
``rst_core_n``        in      0.492           0.993           1.954           2.455           0.677       0.203
``rst_ring_n``        in      8.430           8.430           10.884          10.884          1.448       0.480
====================  ======  ==============  ==============  ==============  ==============  ==========  ==========

``rst_core_n`` has half the ``clk_core`` period as its budget, so it gains
only half a nanosecond at 7.011 ns. Release 1.1 had 0.619 ns of setup slack on
``report_ready`` and 0.820 ns on ``report_data`` at 7.011 ns, against 1.383
and 2.031 ns now, because the ready inputs end in the port registers' data
selects and the port registers stand in a strip under their pins.

Resets
------

Both resets are synchronous to their own clock and may be released in either
order, or asserted alone at any time, as ``interface.rst`` describes. Each
must be held low for at least two edges of its own clock. ``rst_core_n`` is
registered once inside the block, so the core leaves reset one cycle after the
pin is first sampled high. The core raises its ready level at the 13th
``clk_core`` edge after that sample, and STATUS reads it from the second
``clk_ring`` edge after that (``interface.rst``, Ready after a core reset).
Software must wait for STATUS.ready before its first command.

Front-end
---------

The Ipatov port has no valid. The block samples it only in the cycle in which
the first beat of a measurement is on the beat port, underrun or not, so the
front-end must present the preamble correlator's result for the same frame
with the STS's first beat. Software should start the block at least 64
``clk_core`` cycles before the STS arrives, because the first polarity block
is ready 54 cycles after the start, and beats taken before it count as
underruns that fail the measurement.

Scan
----

There are nine chains, from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7
on ``clk_core`` and chain 8 on ``clk_ring``. Each chain takes the flops behind
one clock gate together, so their lengths differ:

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===
Chain    0    1    2    3    4    5    6    7    8
Flops    805  940  608  791  781  808  757  784  400
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===

``scan_en`` switches every flop and clock gate to shift. It is timed in the
shift mode against both shift clocks with half the period as its budget. On
the final layout it reaches its 6,958 enable pins at most 6.5 ns after the
port at the slow corner, with a slew of at most 0.45 ns, and meets setup with
13.9 ns to spare (``make scan-en-timing``). Every chain starts and ends at the
left edge, next to its pins, and was shifted through on the final netlist
(``make check-scan``).

Spare cells
-----------

The block holds 704 spare cells for metal-only changes in 2.x, all named
``spare_*``: 576 gates ``spare_<group>_<n>`` (128 ``sg13g2_inv_2``, 64
``sg13g2_buf_2``, 128 ``sg13g2_nand2_2``, 128 ``sg13g2_nor2_2``, 64
``sg13g2_xor2_1`` and 64 ``sg13g2_mux2_1``) and 128 ties
``spare_<group>_tie_<n>``. They are in the final netlist of the views with
their inputs tied and their outputs open, so a connectivity or LVS check at the
top may list the open outputs, which are meant to be open. They have no timing
arc to any port. The groups and their places (lower left
corners of the sets as inserted, before legalization, in um, from
``build/korcula_rrx/layout/spare_cells.txt``):

==========================  ======  ==========================================
Group                       Sets    Places
==========================  ======  ==========================================
``slice_0`` to ``slice_7``  5 each  under each bank, among its slice's cells
``detector``                8       x 1673 to 2097, y 121 to 446
``sts_gen``                 7       x 2006 to 2308, y 83 to 423
``ring``                    3       x 1704 to 1885, y 155 to 246
``ingress``                 1       (766, 23)
``report``, ``readback``    2, 2    (71, 30), (343, 76); (1038, 23), (1310, 38)
``core_ctrl``               1       (494, 94)
==========================  ======  ==========================================

Power
-----

In the testbench's workload run (four segments, 7 beats in 16 cycles), at the
typical corner:

========================  ===============  ===============  ===============
Sign-off run              Total            Clock tree       SRAMs
========================  ===============  ===============  ===============
2.0 at 6.009 ns           21.17 mW         6.93 mW          0.66 mW
2.0 at 7.011 ns           18.94 mW         6.08 mW          0.62 mW
1.1 at 7.011 ns           18.53 mW         6.05 mW          n/a
========================  ===============  ===============  ===============

Two figures of this table are off, and the supply should be planned from the
project's own split (``make power-split``, ``runs/20_power_split.rst``). The
timing tool that sign-off uses counts each bank access with the square of
its probability, because each bank ties MEN to REN or WEN, so the SRAMs
draw 5.99 mW at 6.009 ns (5.43 mW at 7.011 ns) and not 0.66 mW. It also
counts a flop's clock pin at about 1.7 times what the cell's tables give
state by state, about 2.1 mW too much over the run. Counted edge by edge and
by the tables, release 2.1 draws about 24.3 mW at 6.009 ns and 21.8 mW at
7.011 ns in the workload. The workload's average also hides its phases: at
the sustained beat rate (7 beats in 16 cycles) the block draws 48.2 mW at
6.009 ns and 41.4 mW at 7.011 ns with the banks counted and the flops as the
tool counts them (about 45 and 38.6 mW by the tables, 38.2 and 32.8 mW as
the tool counts everything), and 7 to 14 mW between measurements.

What was not checked
--------------------

The SRAMs are the kit's and are taken as black boxes by LVS and by the
equivalence checks, which compare them at their pins. The top was not routed
against the abstract, and the typical corner was not compared with the
block's own timing. Antenna ratios were checked only by sign-off's antenna
check on the block's own wires, not with the stricter deck that counts
drivers joined only on a higher metal. IR drop is static, with the supply
ideal at the block's TopMetal1 pins, so the chip grid's own drop is not in it.
The views' SDC files are compared with the block's own by the slack of every
port, not by the paths between the clocks inside the block.
