Closure of the routed block
===========================

The block of ``06_second_review.rst`` passed sign-off, with weaknesses that
the layout carried past it: repair buffers moved back to their pins by
script, one gcell edge over capacity at global routing, ``scan_en`` untimed in
both modes, 1,068 hold buffers and no post-route stage. This record follows
each to its cause. Every run below is ``make place cts grt`` or ``make final``
on 8 threads (about 1 to 2 minutes), or the same in a copy of the checkout
with 3 to 6 threads. The final layout is that of commit 5719fca, and the
whole sign-off run on it is at the end.

Repeaters outside their regions
-------------------------------

The placement regions hold each slice, capture strip, the back end and the
ring interface in global placement. The legalizer keeps every cell that
belongs to no group out of all regions, and so does the repair when it places
its own buffers. A first try added each new cell to the group of the region
under it before every legalization, in all stages. It moved nothing, because
the repair had already legalized its hold buffers outside the regions (301
stranded at placement, up to 1,620 um away).

The regions have done their work once global placement ends, so
``flow/pre_resize.tcl`` now removes them before the first repair, and every
later legalization keeps a cell next to where placement or repair put it.
The move-back script in ``flow/pre_cts.tcl`` is gone. A repeater (buffer,
inverter or delay cell) counts as away when it lies more than 20 um from the
middle of the box of its other pins, and as stranded when it lies more than
20 um outside that box. A buffer that drives one part of a long net is often
away but never stranded, so the stranded count is the measure of this fault
(``flow/repeater_report.tcl``).

======================================  ======================  =====================
Layout                                  Before (ab5be88)        After (5719fca)
======================================  ======================  =====================
placement: repeaters, away, stranded    7,717, 5,317, 332       7,626, 5,003, 54
clock tree: repeaters, away, stranded   9,608, 4,699, 132       8,912, 6,161, 53
final: repeaters, away, stranded        10,076, 4,977, 143      9,194, 6,337, 51
placed WNS (ideal clocks)               +0.189 ns               -0.073 ns, 2 ends
clock tree WNS slow, hold fast          +0.486, +0.100 ns       +0.680, +0.100 ns
======================================  ======================  =====================

Before, the clock-tree figures are after the move-back. The placed WNS is on
ideal clocks and the placement estimate, and its two ends (in the report
unit's serial multiplier) are met once the tree is built.

The scan_en tree
----------------

The tree was built on the first global placement and marked dont_touch. The
second global placement then moved the flops, and its timing-driven mode
buffered ``scan_en`` again on its own (1,459 buffers and inverters in the
final run). The leaf
nets, 75 mm as built, had grown to 324 mm, and 616 of 866 spanned more than
200 um. ``flow/pre_resize.tcl`` now removes the placer's buffers and builds
the tree of eight loads a buffer on the final places, hanging from the port
buffer.

=================================  ==========================  ==========================
scan_en tree at placement          Before                      After
=================================  ==========================  ==========================
buffers, leaf nets                 996, 866                    994, 866
leaf net length                    324 mm (616 over 200 um)    87 mm (44 over 200 um)
upper levels                       73 mm                       64 mm
=================================  ==========================  ==========================

Both modes held ``scan_en`` by case analysis, so its tree was timed in
neither. The shift mode's SDC now times it as an input at the 40 ns shift
period against each shift clock, and a launch from one clock is bounded by a
shift period at the other's registers. ``make scan-en-timing`` reports, on the
final layout::

   slow: scan_en: 6921 SCE pins, arrival 3.369 to 26.145 ns, largest slew 0.507 ns
   fast: scan_en: 6921 SCE pins, arrival 1.292 to 22.362 ns, largest slew 0.205 ns

with the worst setup slack at 14.20 ns (slow) and the worst hold slack at
0.59 ns (fast). The latest arrival counts the 20 ns input delay, so the tree
takes about 4.8 ns at the slow corner, part of it in two small buffers that
repair added on its root net (0.76 ns of slew there). That meets the shift
period with room, and was left. The report was seen to fail on a shift
period of 4 ns (8 violated ends).

Global routing overflow
-----------------------

The congestion reports named each last edge and its nets, and every fix below
went after those nets. Overflow is counted after the last repair of the stage.

======  ====================================================  ========  ===============================
Run     Change                                                Overflow  Last edges and their nets
======  ====================================================  ========  ===============================
a       new cells joined to regions at each legalization      stopped   (301 stranded)
b       regions off before repair                             about 20  bottom band, ring registers
c, d    scan_en tree on final places                          9         x 511 to 561 and 1,000 to 1,540
e       ring interface in the band beside the back end        6         report and readback outputs
v1      same at 75% density                                   4
v2      ring interface in the free third beside STS gen.      1         readback mux, x 1,382
v3      readback region at 40% density                        5         (dropped)
v4      50% density cap at the foot of channel 1              2         (dropped)
v5      45% density cap over the port logic band              7         (dropped)
v6      whole design routed again after the last repair       0
v11     banks clocked early (below)                           20        die margin left of bank 6
v12     ingress region at the foot of channel 0               0
======  ====================================================  ========  ===============================

The ring interface's registers drive the STS key and IV into the STS
generator (256 of their 317 loads outside the interface). At the band's left
end those 256 nets crossed the whole bottom band, whose horizontal capacity
is about 19 tracks a gcell over its 123 um. The interface now takes the lower
left corner of the free third, next to the generator, and only its byte-wide
port and clock run to the left-edge pins.

After the last repair at global routing, the incremental routing of the new
buffers' nets reroutes only the nets around an overflow, in up to three
passes, and left one edge over. ``flow/post_grt.tcl`` now routes the whole
design once more (about 1 second) and counts the router's overflow markers.
The stage report says ``overflow_edges 0``.

The ingress broadcasts every beat to all eight slices. Under the beat pins at
the band's left end, its broadcast to slices 0 and 3 climbed the 10 um die
margin beside bank 6, which the banks leave as the only way up on the left,
and overflowed it once the bank clocks had changed the repair. A cut of the
margin's capacity made it worse (39 edges), because the nets had no cheaper
way. The ingress now has a region at the foot of channel 0, which is sized
for these routes.

Hold buffers
------------

``flow/hold_report.tcl`` counts the hold buffers by what the worst hold path
through each serves, on the final DEF with sign-off's extraction, and lists
the worst hold paths of one corner. On the layout of ab5be88 it gave 565
buffers in front of the banks, 297 on scan links and 206 elsewhere. It also
showed where they come from.

* Scan links. 3,923 of 6,642 chain links stepped from one clock gate's flops
  to another's, across two branches of the tree with up to 0.18 ns of skew at
  the fast corner, and every scan hold buffer sat on such a link. The chains
  now take each gate's flops together, in nearest-neighbour order, and the
  gates' groups by place. The chain wire grew from 235 to 276 mm.
* Bank inputs. The banks' hold times at DIN and ADDR (about 0.3 ns at the
  fast corner, up to 0.96 ns at the slow one) exceed the clock to output of
  the slice registers, and placement repairs them on ideal clocks. Setup into
  the banks has over 4 ns to spare. ``flow/post_cts.tcl`` now clocks each
  bank from the highest non-inverted net of its branch within 400 um and at
  most 0.8 ns ahead of its leaf, through one buffer under the bank, and
  ``flow/pre_cts.tcl`` removes the placement's hold buffers so that hold is
  repaired again on the tree. On the final layout seven banks are clocked
  from taps 0.46 to 0.69 ns (slow) ahead of their old leaves. Bank 6 found no
  tap within those bounds and keeps its leaf.

==============================  ===============  ===============  ===============
Hold buffers                    ab5be88          scan grouped     banks early
==============================  ===============  ===============  ===============
after the clock tree            772              852              569
after global routing            1,068            998              693
in front of the banks           565              904              540
on scan links                   297              7                16
other                           206              87               137
area                            14,460 um2       10,896 um2       7,733 um2
worst hold, fast (extracted)    +0.053 ns        +0.053 ns        +0.077 ns
==============================  ===============  ===============  ===============

The classes are at the fast corner with the functional SDC. With scan
grouping alone, the bank inputs took more buffers than before (904 against
565), and these runs do not show why. Most buffers left stand on B_DIN (429),
where the advance at the fast corner, roughly 0.2 to 0.3 ns, is still short of
the banks' hold time. A repair margin of 0.05 ns in place of 0.1 was also
tried: it left 1,029 buffers after global routing and was dropped.

Worst hold paths at the fast corner on the final layout, functional mode
(skew is the capture clock's late arrival minus the launch clock's early one):

===  ======  ======  ======================================================  ==================
#    Slack   Skew    Startpoint and endpoint                                 Hold buffers
===  ======  ======  ======================================================  ==================
1    0.078   0.006   slice 6 write_data[18] to bank 6 B_DIN[18]              0
2    0.078   -0.136  slice 1 write_data[15] to bank 1 B_DIN[15]              1
3    0.078   n/a     beat_data[34] to ingress port_data[34]                  0
4    0.080   n/a     beat_data[29] to ingress port_data[29]                  0
5    0.082   n/a     beat_data[33] to ingress port_data[33]                  0
6    0.083   -0.175  slice 1 entry_read_address[4] to bank 1 A_ADDR[4]       0
7    0.083   -0.213  slice 4 write_data[25] to bank 4 B_DIN[25]              2
8    0.083   -0.152  slice 2 write_data[23] to bank 2 B_DIN[23]              2
9    0.085   -0.214  slice 4 write_data[21] to bank 4 B_DIN[21]              2
10   0.085   -0.138  slice 1 write_data[16] to bank 1 B_DIN[16]              2
===  ======  ======  ======================================================  ==================

The next ten are bank inputs of slices 0, 2, 4, 5 and 6 between 0.087 and
0.091 ns. The full list is in ``flow/hold_report.tcl``'s report
(``REPORT_FILE``).

Port buffers
------------

Two faults at the ports came up on the way. Setup repair after the tree took
out the buffer between ``report_ready`` and its logic, which sign-off's
electrical check requires. And the port buffers stood where global placement
put them, up to 1,200 um inside the block, so the timing models, which take a
port net as one lumped load, were up to 140 ps off (``07_views.rst``).
``flow/pre_resize.tcl`` now places every port buffer next to its pin and
keeps it and its port net out of repair.

Post-route stage
----------------

``make eco`` (``flow/eco.tcl``) reads the routed database and each corner's
SPEF, extracted from the routed DEF as sign-off does, and repairs setup and
then hold only where some end misses, with no margin and no rebuilt logic. It
legalizes the changed cells, destroys the wires of every net they touch, and
routes those nets again, globally and in detail, before the fill. Its report
on the final layout::

   before: slow setup_wns 0.600 setup_tns 0.000 hold_wns 0.193 hold_tns 0.000
   before: fast setup_wns 2.031 setup_tns 0.000 hold_wns 0.077 hold_tns 0.000
   after: slow setup_wns 0.600 setup_tns 0.000 hold_wns 0.193 hold_tns 0.000
   after: fast setup_wns 2.031 setup_tns 0.000 hold_wns 0.077 hold_tns 0.000
   changes: added 0 resized 0 removed 0 rerouted_nets 0

The path that changes the layout ran once, on an earlier layout, when the
stage still read the functional SDC with ``scan_en`` free: it took the
``scan_en`` paths for misses (-1.941 ns), added one hold buffer, resized one
buffer, rerouted 4 nets and left the detailed routing with no violation. The
hold repair of the layout tool pads ends that meet narrowly even at a margin
of 0, which is why the stage calls it only on a miss.

Whole sign-off
--------------

``signoff run signoff/korcula_rrx.toml -j 8 --record`` on the final layout
took 74 minutes (DRC alone 4,449 s) and ends::

   PASS  slack        30 of 30 items passed, 395 s
   PASS  clocks       16 of 16 items passed, 779 s
   PASS  drc          3 of 3 items passed, 4449 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS korcula_rrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the frozen outline (die 2378.9 x 1202 um, 2.8595e+06 um2).

==============================  =====================  =====================
Sign-off figure                 ab5be88 (06)           5719fca (this run)
==============================  =====================  =====================
setup slack, slow               +0.201 ns              +0.601 ns
hold slack, fast / slow         +0.053 / +0.217 ns     +0.078 / +0.193 ns
setup slack, shift, slow        n/a                    +3.040 ns
cell area                       804,329 um2            797,068 um2
wire length                     3.621 m                3.049 m
power, workload run             18.15 mW               18.42 mW
clock latency, slow             1.89 ns                2.01 ns
clock skew figure               0.278 ns               0.530 ns
port skew, functional, slow     0.095 ns               0.111 ns
IR drop                         0.08%                  0.08%
mutants                         29 of 30, 20 of 20     30 of 30, 20 of 20
==============================  =====================  =====================

The skew figure grew because the banks are clocked ahead of their registers
on purpose. The port skew figure of the run, 0.412 ns, is the shift mode's,
where ``scan_en`` now makes every register a port register (limit 1.2 ns).
The RTL comparison rests on random cycles for 39 of 22,528 compare points, in
the detector's squarers, and ``make equivalence-final`` proves the final
netlist equal to the RTL at all 3,381 of its compare points.

The own checks ran on the same final netlist (``make signoff`` without the
sign-off run): floorplan and scan chains, beat-bus exceptions, region density
at global placement, the hand-off views, the final netlist's equivalence with
the RTL, ``scan_en`` timing, scan shift through all nine chains, the four-state
reset check, every own check on its bad input, and the gating share (98.0%).
A clean checkout passed ``make ci`` in 5 minutes 39 seconds with an empty
HOME.

Not done
--------

The bank clocks could go further: at the fast corner most B_DIN pins need
0.1 to 0.2 ns more advance than the taps within 400 um give, which a deeper
tap or a second buffer stage under each bank could supply. The ``scan_en``
root net keeps the two small buffers that repair chose. The typical corner
was not examined in the hold report.
