Release 1.1 ECO: the clip flag
==============================

Release 1.1 adds the segment word's clip flag (``plan.rst``, Clip flags) as a
functional ECO on the routed database of release 1.0. The patch
``eco/clip_flag.patch`` is applied to a copy of the sources, the copy is
synthesized with the 1.0 script, and ``make eco-final`` then runs the ECO
stage on the 1.0 database, the repair rounds, the fill, the GDS and the views
in ``build/korcula_rrx_eco``. The start is the layout that ``make final``
rebuilds from the 1.0 sources (final DEF ``c7bbdd368664...``, the same as in
``09_release.rst``).

What the ECO did
----------------

The patched synthesis has 35,255 logic cells against 34,991. The cone script
found 33 new registers (four flags in each slice and ``check_clipped``) and two
changed ones (``report_data[53]`` and ``skid_data[53]``), and copied 999 cells
of their fan-in cones. From ``reports/eco_functional.txt`` and the frozen check
of the sign-off run::

   eco: added 1199 (registers 33, ties 33, repair buffers 121) removed 2 moved 0 rerouted_nets 1707
   cells_added 1199, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 1890

The 121 buffers came from the design repair of the new nets and of the start
nets that the slices' cones read (22 fanout and 4 capacitance violations). Of
the flags, 20 hang on free room of their write gate's tree; slices 1, 4 and 6
had every leaf full, so each got a new leaf buffer (``clkbuf_eco_0`` to ``2``).
The new registers joined chains 0, 3, 5 and 7 as runs after a register of the
same gate, so those chains grew from 783, 795, 783 and 772 flops to 784, 803,
795 and 784. The incremental route left no violation after 44 antenna jumpers.
Of the 102,769 fill cells, 1,520 stood where new cells went. The others went
back under their own names and the final stage filled the gaps, so the frozen
check counts no fill.

Timing
------

The first repair round changed nothing in either mode, so the stage took one
round. Figures from the round's extraction (setup and hold WNS in ns):

==================  =============  =============  =============  =============
Layout              Setup, slow    Hold, slow     Setup, fast    Hold, fast
==================  =============  =============  =============  =============
release 1.0         +0.600         +0.193         +2.031         +0.077
release 1.1 ECO     +0.177         +0.162         +2.049         +0.067
==================  =============  =============  =============  =============

The worst setup path is now a slice's flag: from the DOUT capture register
through the 17-bit add of the clamp test into ``clipped[s]``, the same add that
the write data takes, with the flag's update behind it.

What failed on the way
----------------------

The stage was first run by hand in a scratch folder. Each failure below was
fixed in the script before the next run.

* Three runs stopped on the database: a dead net freed twice during the sweep
  of the old bit 53 logic, every leaf full under slice 1's write gate (now a
  new leaf buffer), and ``scan_en`` nets marked dont_touch by the 1.0 flow
  (ODB-0373; the hold is now lifted for each new load). The ``scan_en`` tree
  had no leaf with room at all, so the new registers get buffers of their own
  from a trunk beside the root.
* The first complete run missed setup by 2.324 ns at the slow corner. Each new
  cell had been put at the mean place of all its neighbours, so the flags
  and their update logic were pulled towards the OR gates on the way to the
  report unit, and the flag's D logic drove 0.13 to 0.17 pF of wire. Now a new
  register follows its D logic alone and a unit's new cells follow cells of
  that unit, and setup came to +0.177 ns with no repair.
* The design repair held every start net, and 21 start nets that the cones
  read were left over the fanout limit of 8 (RSZ-9473). Start nets that gain
  loads are now released to the repair (DR-23).
* The first fill put back stood before the repair rounds, leaving a repair no
  site (DR-18). It now goes back after the last round. The restored cells
  first lacked the fill's source type, so the floorplan check counted them as
  logic (94.56% placed). They now get it, and the check reads 53.61%.
* The chain lengths came out short because a link may pass inverter pairs,
  buffers and delay cells on its way to the next SCD. The walk now goes
  through them.
* The first frozen check failed on the three new leaf buffers, which were not
  listed under ``except``, and on a ``FILLER*`` entry that matched nothing,
  because the check does not count fill.

Own checks on the ECO
---------------------

From ``make eco-checks``::

   floorplan check: core 2358.72 x 1179.36 um, floorplan utilization 53.56%, placed 53.61%, 6684 scan flops
   floorplan check: all 645 passed
   PASS corner slow: largest difference -4.8 ps, setup of ring_out_data[2]
   PASS corner fast: largest difference -3.2 ps, setup of ring_out_data[3]

Not checked
-----------

The ECO was not compared with a fresh build of the patched RTL, since its
purpose is to leave the 1.0 layout in place.
