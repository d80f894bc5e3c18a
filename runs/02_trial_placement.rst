Trial placements at 128 taps
============================

These runs took the floorplan from its first draft to a placed design that
meets timing, at 128 taps, before the tap count moved to 96. Timing is at the
slow corner with scan flops, clock gates, 5% OCV and 0.21 ns of uncertainty,
with ideal clocks.

The first full placement stopped in scan stitching. The stitcher took the
core's configuration copies for synchronizer first stages, because it found
first stages by structure. It now finds them by name, as the ``meta`` stage of
``krx_sync``, and puts each one right ahead of its second stage in its chain.

Global placement alone left WNS at -8.0 ns, so the stage now goes on with
repair, detailed placement and timing repair. Repair then stalled at
-2.05 ns on two kinds of path. ``scan_en`` carried an input delay on
``clk_ring`` as well as ``clk_core``, which gave 13 ns paths into the clock
gates' test pins; ``scan_en`` is now timed on ``clk_core`` alone. The scan
outputs at the far side of the die missed their budget, so every chain now
runs out and back in a horizontal band and starts and ends at the left edge.

The next run missed by 0.57 ns on the SRAM read path::

   RM_IHPSG13_2P_256x32_c2_bm_bist A_DOUT -> capture_word   (two repair buffers, 0.33 pF of wire)

The DOUT capture registers had been placed with the rest of the slice, up to
200 um from the bank pins. They now have a region of their own, three rows
tall, right under each bank, and the path met.

With slice bands 190 um tall the slice regions were 61 to 62% full before the
clock tree, as DR-9 warned. At 215 um they are 52% full. Keeping the report
unit in the detector's region then cost 0.61 ns on the Ipatov amplitude check,
because the Ipatov pins are at the bottom edge, so the report unit is left
free in the bottom band.

====  ====================================  =========  ==========
Run   Change                                WNS (ns)   TNS (ns)
====  ====================================  =========  ==========
r3    repair added after global placement   -2.05      -412
r4    scan_en on clk_core, chains in bands  -0.568     -12.8
r5    capture regions under the banks       +0.097     0
r6    slice bands 215 um                    -0.607     n/a
r7    report unit free in the bottom band   +0.205     0
r8    clean rebuild                         +0.150     0
====  ====================================  =========  ==========

The r8 design had a 2449.44 x 1224.72 um core at 53.39% (53.07% as placed)
with 170.5 um channels. The power grid first failed with ``PDN-0179 Unable to
repair all channels``, because the Metal1 rails and the Metal5 straps both ran
horizontally and never crossed. The rails now connect up to TopMetal1, and
Metal5 straps run only over the banks, where they meet the banks' Metal4
supply pins.
