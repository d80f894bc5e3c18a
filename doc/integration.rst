Integration notes
=================

Korcula-RRX is handed to the chip as one hard block. These notes give what the
top level needs to place, connect, time and check it. The ports and their
behaviour are in ``interface.rst``. Figures name the run that gave them. Runs
in ``runs/`` are on the layout of commit 5719fca (release 1.0) unless stated.

Release 1.1
-----------

Release 1.1 is the release 1.0 layout with the clip flag added by an ECO
(``runs/10_eco_clip_flag.rst``). For the top, only the segment word changes:
bit 53 is the new ``clipped`` flag, where release 1.0 sends zero. Ports, pins,
pin order, outline and the supply straps are those of release 1.0, which the
ECO's sign-off holds by its frozen check (ports, pins, pin order, outline,
placement and clock tree). The port timing below and the clock figures are
measured on the ECO. They differ from release 1.0 by at most 53 ps at any
port group.

Views
-----

``make views`` rebuilds every view from the checkout, and ``make check-views``
checks them as the top will read them (``runs/07_views.rst``). The hand-off
views of release 1.1 were those of the ECO, built from commit c55a785 in
``build/korcula_rrx_eco/views``. On main the views of the new layout are
written to ``build/korcula_rrx/views``. They are not kept in the repository.

==========================================  =============================================================
File under ``build/korcula_rrx_eco/views``  Contents
==========================================  =============================================================
``korcula_rrx.gds``                         layout with the eight SRAMs merged in, the stream sign-off checks
``korcula_rrx.lef``                         abstract: outline, pins, obstructions on Metal1 to TopMetal1
``korcula_rrx.v``                           final netlist without fill, with the scan chains and clock tree
``korcula_rrx_slow.lib``                    timing model at 1.08 V and 125 C
``korcula_rrx_fast.lib``                    timing model at 1.32 V and -40 C (the SRAMs at -55 C)
``korcula_rrx_slow.spef``,                  parasitics of the routed block, one file a corner, extracted
``korcula_rrx_fast.spef``                   from the final DEF as sign-off does
``korcula_rrx_func.sdc``,                   the block's constraints of each mode
``korcula_rrx_shift.sdc``
``korcula_rrx_pin_order.csv``               every signal pin with its edge, order, layer and place, equal to
                                            ``doc/pin_order.csv``
==========================================  =============================================================

Each timing model is written in a session with only its own corner loaded,
from constraints without a driving cell. The models carry the block's 5%
derates on their arcs, so the top must give the model's own cell a derate of
1. Timed in a small top against the flat block at the same corner, every
port's setup and hold slack agrees within 4.8 ps at slow and 3.2 ps at fast
(``make check-views``, tolerance 20 ps).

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
sign-off run (``runs/08_closure.rst``) gave 0.08% (0.95 mV) on ``VDD`` and 0.05%
(0.63 mV) on ``VSS`` in the workload run, with the supply ideal at every strap
pin. On the ECO, the sign-off run (``runs/10_eco_clip_flag.rst``) gave
0.08% (0.94 mV) on ``VDD`` and 0.05% (0.63 mV) on ``VSS``.

Clocks
------

``clk_core`` (7.011 ns, 142.63 MHz) and ``clk_ring`` (26.04 ns) are
asynchronous. Each has its own tree inside the block.

=====================================  ===============  ===============
ECO sign-off run, functional mode      Slow corner      Fast corner
=====================================  ===============  ===============
``clk_core`` mean arrival (insertion)  2.006 ns         0.845 ns
``clk_ring`` mean arrival (insertion)  1.315 ns         0.573 ns
``clk_core`` port registers from mean  within 0.113 ns  within 0.041 ns
``clk_ring`` port registers from mean  within 0.024 ns  within 0.013 ns
=====================================  ===============  ===============

Release 1.0 gave the same arrivals within 1 ps and its port registers within
0.111 ns at slow. Sign-off gives one skew figure, 0.539 ns on the ECO (0.530
ns on release 1.0, and 0.278 ns before the banks were clocked early). In our own timing of the views at slow, the worst pair of
``report_clock_skew`` is a slice register into a bank's ``A_CLK``, which is
clocked ahead on purpose. The clock slew at the register pins is at most
75.3 ps at the typical corner, on release 1.0 and on the ECO.

The port budgets of the specification count from the mean clock arrival at
the block's registers, which the SDC finds with ``at_mean_arrival``, so the
top balances its launch and capture registers against that arrival, as the
timing models already do. The eight banks are clocked ahead of the registers
around them on purpose (0.46 to 0.69 ns at slow), which is inside the block
and needs nothing from the top.

In the shift mode both clocks run at 40 ns (25 MHz) from the tester.

Port timing
-----------

The slack that the timing models of release 1.1 give at each group of ports,
with the specification's budgets, a ``sg13g2_buf_4`` driver on each input and
20 fF on each output (``make check-views`` on the ECO's views, functional
mode, in ns). The largest change against release 1.0 is 53 ps less setup
slack on ``report_valid`` at the slow corner:

====================  ======  ===============  ===============  ===============  ===============
Ports                 Dir.    Setup, slow      Hold, slow       Setup, fast      Hold, fast
====================  ======  ===============  ===============  ===============  ===============
``beat_data``         in      2.318            0.376            3.417            0.078
``beat_valid``        in      1.764            1.141            3.191            0.344
``ipatov_index``      in      2.334            0.483            3.169            0.133
``ipatov_amplitude``  in      2.085            0.497            3.086            0.134
``report_data``       out     0.820            0.943            2.074            0.323
``report_valid``      out     1.515            1.150            2.415            0.399
``report_ready``      in      0.619            0.848            2.070            0.295
``readback_data``     out     1.117            0.870            2.304            0.305
``readback_valid``    out     1.137            1.462            2.255            0.538
``readback_ready``    in      0.766            0.669            2.100            0.241
``ring_in_data``      in      12.520           1.429            14.040           0.447
``ring_in_valid``     in      11.941           1.680            13.791           0.564
``ring_out_data``     out     12.488           1.599            14.027           0.554
``ring_out_valid``    out     13.090           1.417            14.225           0.478
``rst_core_n``        in      1.244            0.762            2.538            0.217
``rst_ring_n``        in      8.932            1.051            11.019           0.393
====================  ======  ===============  ===============  ===============  ===============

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
one clock gate together, so their lengths differ a little:

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===
Chain    0    1    2    3    4    5    6    7    8
Flops    783  781  784  795  786  783  767  772  400
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===

``scan_en`` switches every flop and clock gate to shift. It is timed in the
shift mode against both shift clocks with half the period as its budget. On
the final layout it reaches its 6,921 enable pins at most 4.8 ns after the
port at the slow corner, with a slew of at most 0.51 ns, and meets setup with
14.2 ns and hold with 0.59 ns to spare (``make scan-en-timing``). Every chain
starts and ends at the left edge, next to its pins, and was shifted through
on the final netlist (``make check-scan``).

Power
-----

In the testbench's workload run (four segments, 7 beats in 16 cycles at
142.63 MHz) the sign-off run gave 18.42 mW at the typical corner, 6.03 mW of it in the
clock tree.

What was not checked
--------------------

The SRAMs are the kit's and are taken as black boxes by LVS and by the
equivalence checks, which compare them at their pins. The top was not routed
against the abstract, and the views' SDC files and the typical corner were
not compared with the block's own timing. Antenna ratios were checked only by
sign-off's antenna check on the block's own wires, not with the stricter
deck that counts drivers joined only on a higher metal. IR drop is static,
with the supply ideal at the block's TopMetal1 pins, so the chip grid's own
drop is not in it.
