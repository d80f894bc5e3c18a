Hand-off views against the routed block
=======================================

The hand-off views of Korcula-RRX were checked as the top-level owner will
use them, on the layout of commit ab5be88 (the routed block that passed
sign-off in ``06_second_review.rst``). The layout came from a snapshot of that
run's final DEF, GDS, netlist and database, with sign-off's parasitics and
timing reports. The views recipe was run by hand on that database into a
scratch folder (VIEWS below), and the new target was pointed at it::

   make check-views THREADS=3 CHECK_VIEWS_DIR=VIEWS CHECK_VIEWS_DEF=SNAPSHOT/final/korcula_rrx.def \
       CHECK_VIEWS_GDS_REFERENCE=SNAPSHOT/final/korcula_rrx.gds

On the rebuilt layout of ``08_closure.rst`` ``make views check-views`` ran the
same checks, and the GDS was compared with the stream named in
``signoff/korcula_rrx.toml``. That run is at the end of this record.

Views
-----

The views folder lacked the GDS and the pin order. The recipe now copies the
final GDS, the stream that sign-off reads, and writes the pin order from the
final DEF with ``scripts/pin_order.py``, so that the folder holds every file
below. The pin order came out equal to ``doc/pin_order.csv``.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``korcula_rrx.gds``            layout with the eight SRAMs merged in
``korcula_rrx.lef``            abstract
``korcula_rrx.v``              final netlist without fill
``korcula_rrx_slow.lib``,      timing models, one session a corner
``korcula_rrx_fast.lib``
``korcula_rrx_slow.spef``,     parasitics, one file a corner
``korcula_rrx_fast.spef``
``korcula_rrx_func.sdc``,      constraints of each mode
``korcula_rrx_shift.sdc``
``korcula_rrx_pin_order.csv``  pin order, as in ``doc/pin_order.csv``
=============================  ==============================================

Timing models
-------------

Each model is timed in a top level (``flow/views_top.v``) that reads the
abstract and the model, drives every input with ``sg13g2_buf_4``, loads every
output with 20 fF and applies the budgets of ``constraints/korcula_rrx_func.sdc``.
Those budgets count from the clock arrival at the block's reference register,
so the top counts the setup budgets from that register's late arrival and the
hold budgets from its early one, as the block's own SDC does through
``-reference_pin``. The reference is the flat block at the same corner, timed
in ``sta`` from the views' netlist and SPEF with the block's SDC. Every port's
worst setup and hold slack is compared, 540 checks a corner, and 6 (the two
clocks and ``scan_en``) are untimed in both.

The models as built were far off. Both faults made the model look better
than the block:

* The model writer keeps the derates in the port checks but leaves them out of
  the clock-to-output arcs, so every output was 5% of its delay too good in
  setup and in hold (``scan_out[6]`` setup 0.188 ns at slow, 0.071 ns at fast,
  against the views' own SPEF). The views session now scales those tables and
  the clock tree delays by the SDC's derates, the early groups by 0.95 and the
  late ones by 1.05.
* The views' SPEF came from the layout database's own extraction, whose
  resistance summed over all nets is 26% of what sign-off extracts from the
  final DEF. Its clock tree is faster, and ``clk_core`` reached the reference
  register about 50 ps earlier at slow and 70 ps earlier at fast. A model built on it
  made, for example, the hold of ``rst_core_n`` at the fast corner 76 ps better
  than in the block as sign-off times it. The views now take their SPEF from
  OpenROAD's extraction of the final DEF (``flow/parasitics.tcl``), which
  came out equal to sign-off's SPEF of both corners, save the date line.

===================================  ==================  ==================
``clk_core`` reference arrival (ns)  Slow, early / late  Fast, early / late
===================================  ==================  ==================
layout database's extraction         1.746 / 1.929       0.710 / 0.785
sign-off's extraction                1.796 / 1.985       0.774 / 0.856
===================================  ==================  ==================

Run on the views as built, with only the GDS and the pin order added,
``make check-views`` stops at the slow corner, where 233 of the 540 checks
differ by more than 20 ps::

   FAIL corner slow: largest difference +188.1 ps, setup of scan_out[6]

That run compares the model with the views' own SPEF and so sees the derates
alone. The tables below compare each model with the flat block on sign-off's
extraction. A positive difference means that the model shows more slack than
the block.

Slow corner (1.08 V, 125 C):

======================  ==========================  ==============================  ==========
Model                   Largest setup difference    Largest hold difference         Over 20 ps
======================  ==========================  ==============================  ==========
as built                +252.1 ps, ``scan_out[5]``  +140.6 ps, ``report_data[61]``  517 of 540
derates only            +74.0 ps, ``scan_out[5]``   +60.0 ps, ``scan_in[4]``        497 of 540
derates and extraction  -17.5 ps, ``rst_core_n``    +17.0 ps, ``rst_core_n``        0 of 540
======================  ==========================  ==============================  ==========

Fast corner (1.32 V, -40 C, SRAMs at -55 C):

======================  ==========================  ========================  ==========
Model                   Largest setup difference    Largest hold difference   Over 20 ps
======================  ==========================  ========================  ==========
as built                +154.1 ps, ``scan_out[5]``  +76.0 ps, ``rst_core_n``  413 of 540
derates only            +86.0 ps, ``scan_out[5]``   +76.0 ps, ``rst_core_n``  499 of 540
derates and extraction  -11.7 ps, ``rst_core_n``    +10.3 ps, ``rst_core_n``  0 of 540
======================  ==========================  ========================  ==========

With both fixes ``make check-views`` reports::

   PASS corner slow: largest difference -17.5 ps, setup of rst_core_n
   PASS corner fast: largest difference -11.7 ps, setup of rst_core_n

The outputs now agree within 9 ps. What is left sits on the inputs with long
nets inside the block (``rst_core_n``, ``report_ready``, ``scan_in[7]``). The
model gives such a net one lumped capacitance, so the top's driver sees the
whole 0.076 pF of ``rst_core_n`` at once, where the flat block sees it behind
the wire's resistance. At slow the flat block reads::

   0.076    0.145    0.114    5.604 ^ rst_core_n (in)
   0.155    0.498    0.491    6.096 ^ input6903/X (sg13g2_buf_2)
                              1.254   slack (MET)

and the model in the top::

   0.076    0.140    0.102    5.593 ^ rst_core_n (in)
                     0.011    6.829   library setup time
                              1.236   slack (MET)

The check allows 20 ps. That covers the lumped loads with little to spare at
slow (17.5 ps) and is less than half the 50 ps hold uncertainty that the top
keeps for such errors.

Rebuilt layout
--------------

The first rebuild of ``08_closure.rst`` moved the ring interface next to the
STS generator, and its input buffers stayed near the logic, up to 1,600 um
from the left-edge pins. The check then failed on exactly what the lumped load
hides::

   FAIL setup of ring_in_data[4] is 139.5 ps worse in the model
   FAIL hold of ring_in_data[4] is 108.1 ps better in the model
   FAIL corner slow: largest difference -139.5 ps, setup of ring_in_data[4]

with 107 ports over 20 ps. The flow now places every port buffer next to its
pin after the last global placement and keeps it out of repair, so that the
top's driver sees the pin alone. On the final layout (commit 5719fca)
``make check-views`` reports::

   PASS corner slow: largest difference -4.8 ps, setup of report_data[50]
   PASS corner fast: largest difference -3.2 ps, setup of scan_out[8]

and the abstract, pin order and GDS checks pass as below, with the GDS equal
to the stream that the whole sign-off run of ``08_closure.rst`` checked.

Abstract and GDS
----------------

The abstract holds the 273 signal pins with the same layer, rectangle,
direction, edge and order as the final DEF and both pin order files, ``VDD``
and ``VSS`` on TopMetal1 only and equal to the DEF's straps, obstructions on
Metal1 to TopMetal1 and nothing on TopMetal2. The views' GDS is byte for byte
the final stream, its only top cell is ``korcula_rrx``, and it places eight
``RM_IHPSG13_2P_256x32_c2_bm_bist`` whose 169 cells match the kit's layout in
shapes per layer and instances, with Activ, GatPoly and Cont present.

Each check also failed on its bad input in the same run: the slack files in
``tests/cases`` (an output 63 ps better in the model, a hold check untimed in
it), the slow model with the setup check of ``beat_data[5]`` moved by 0.1 ns
(104.7 ps worse), the small LEF with a pin on TopMetal2, two left-edge pins
swapped, ``VSS`` on Metal5 and obstructions on TopMetal2, and a GDS with seven
empty SRAM abstracts and a second top cell.

The recipe took about 40 s on three threads, 29 s of it in the extraction,
and ``make check-views`` took 1 minute 49 s.

Not checked
-----------

Only the functional mode is modelled and compared. The shift mode, the
typical corner and the views' SDC files were not checked. Note that the views'
SDC names a different ``clk_core`` reference register from the one that
sign-off's run picks, though both are chosen nearest the mean arrival.
``make check-views`` times the model against the views' own SPEF, so a change
of extraction shows only against sign-off's parasitics, which were compared
here by hand. The top was not routed against the abstract.
