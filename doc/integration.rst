Integration notes
=================

Korcula-RRX is handed to the chip as one hard block. These notes give what the
top level needs to place, connect, time and check it. The ports and their
behaviour are in ``interface.rst``.

Views
-----

``make final views`` rebuilds every view from the checkout. They are not kept
in the repository.

=====================================  =============================================================
File under ``build/korcula_rrx/``      Contents
=====================================  =============================================================
``final/korcula_rrx.gds``              layout, with the eight SRAMs merged in
``views/korcula_rrx.lef``              abstract: outline, pins, obstructions on Metal1 to TopMetal1
``views/korcula_rrx.v``                final netlist, with the scan chains and the clock tree
``views/korcula_rrx_slow.lib``         timing model at 1.08 V and 125 C
``views/korcula_rrx_fast.lib``         timing model at 1.32 V and -40 C (the SRAMs at -55 C)
``views/korcula_rrx_slow.spef``,       parasitics of the routed block, one file a corner
``views/korcula_rrx_fast.spef``
``views/korcula_rrx_func.sdc``,        the block's constraints of each mode, as sign-off reads them
``views/korcula_rrx_shift.sdc``
``doc/pin_order.csv``                  every signal pin with its edge, order, layer and place
=====================================  =============================================================

Each timing model is written in a session with only its own corner loaded,
from constraints without a driving cell, because a model written with several
corners loaded takes the slow clock-to-output at the fast corner too and would
hide hold misses at the top.

Outline and pins
----------------

The die is 2378.88 x 1202.04 um, with the core at (10.08, 11.34) to
(2368.80, 1190.70). The bottom edge carries the beat, Ipatov, report and
readback ports on Metal2, from left to right in the front-end's order:
``beat_valid``, ``beat_data[0]`` to ``beat_data[95]``, ``ipatov_index``,
``ipatov_amplitude``, ``report_data``, ``report_valid``, ``report_ready``,
``readback_data``, ``readback_valid``, ``readback_ready``, each bus LSB first.
The left edge carries the ring, the clocks, the resets and the scan ports on
Metal3. The top and right edges have no pins, because the radio lies above.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps 2.2 um wide, every 75.6 um across the
whole block, running from the bottom edge to the top edge. The chip grid joins
them from TopMetal2, which the block leaves free. Signals use Metal1 to
Metal5. The static IR drop inside the block is held to 3% of the supply on
each rail. In the chip this drop adds to the chip grid's own, so the chip's
budget for its grid is what is left of its total after these 3%.

Clocks and resets
-----------------

``clk_core`` (7.011 ns) and ``clk_ring`` (26.04 ns) are asynchronous. Each has
its own tree inside the block, with about 2.1 ns of insertion delay on
``clk_core`` at the slow corner. The port budgets of the specification count
from the mean clock arrival at the block's registers, so the top should
balance its launch and capture registers against that arrival.

Both resets are synchronous to their own clock and may be released in either
order. ``rst_core_n`` is registered once inside the block, so the core leaves
reset one cycle after the pin rises. A reset of one domain alone is allowed at
any time, as ``interface.rst`` describes.

Front-end
---------

The Ipatov port has no valid. The block samples it only in the cycle in which
the first beat of a measurement is on the beat port, so the front-end must
present the preamble correlator's result, for the same frame, with the STS's
first beat. Software should start the block at least 64 ``clk_core`` cycles
before the STS arrives, because beats that come before the first polarity
block is ready count as underruns and fail the measurement.

Scan
----

There are nine chains: chains 0 to 7 on ``clk_core`` (781 or 782 flops each)
and chain 8 on ``clk_ring`` (400 flops), from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` switches every flop and clock gate to shift. In
the shift mode both clocks run at 40 ns. Every chain starts and ends at the
left edge, next to its pins.
