Placement at 96 taps
====================

The design was rebuilt from synthesis at 96 taps with the trial's settings,
as ``make ci`` runs it (commit c2cb01b).

The floorplan generator sized the core at 2358.72 x 1179.36 um, a 2:1
rectangle at 53.62% utilization by the scan-swapped rule (721,353 um2 of
cells with every flop counted as ``sg13g2_sdfrbpq_1``, plus 770,133 um2 of
banks). The channels between the banks are 125.1 um wide, against the 40 um
minimum of DR-7. The placed design reads 53.43%.

Timing after placement and repair, at the slow corner with ideal clocks::

   WNS 0.189 ns, TNS 0.000 ns
   0.189  gen_phase[1].u_slice.capture_word[1] -> gen_phase[1].u_slice.write_data[9]   (30 cells)
   0.196  u_detector.low_square[1][1][0] -> u_detector.power[1][31]                    (36 cells)
   0.219  u_core_ctrl.amp_ratio[6] -> u_report.check_amplitude_high[27]                (34 cells)
   0.228  u_sts_gen.diagonal[2][0] -> u_sts_gen.g_state_column[0]...stored[4]          (28 cells)

The worst paths are the slice's add and saturate stage, the detector's power
adder, the report's amplitude product and the AES round, each a full stage of
logic as planned. No path is set by wire.

Density in each placement region (``flow/region_density.tcl``) answers DR-9:

==================  ===========  ==========
Region              Area (um2)   Density
==================  ===========  ==========
slice_0 to slice_7  135,492      40.3-40.4%
capture_0 to 7      7,970        26.0-27.5%
backend             333,977      50.5%
ring                66,070       47.1%
==================  ===========  ==========

The other checks of this run: equivalence of the placed netlist with the RTL
passed, the early sign-off run passed lock, sdc, constrained and exceptions in
both modes, all 645 floorplan checks passed, 6,454 of 6,580 flops (98.1%) sit
behind a clock gate, and the scan shift passed on all nine chains (774, 773
and 392 flops).
