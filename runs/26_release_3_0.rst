First 3.0 layout
================

Main's 3.0 sources (the slice branch gates and upper halves, the gates of
the other units, the family branch gates and the bank check, runs 22 to 24)
went through the 3.0 flow from synthesis to GDS in ``build/korcula_rrx``.
Four things changed on the way, each found in a run: the banks' clock
buffers, the setup margin, the trim of a shared bank clock chain and the
clocks of the report's valid registers. The layout then meets timing, cells,
hold buffers and the 6.009 ns power target, and misses the 7.011 ns power
target by 0.04 mW.

Bank clock buffers
------------------

The first build gave each bank's ``A_CLK`` and ``B_CLK`` a chain of their own
behind a trunk of ``sg13g2_buf_16`` (run 23). The split of its routed layout
put the banks' clock buffers at 0.561 mW at 6.009 ns, against 0.120 mW in
2.1: eight trunk buffers at 37 to 57 uW and sixteen chain buffers at 13 uW.
``A_CLK`` now shares ``B_CLK``'s last buffer when both pins then land in their
windows, and the trunks use ``sg13g2_buf_8``. On the same sources the bank
clocks fell to 0.332 mW and the block from 19.48 to 19.25 mW (split, 6.009
ns). A later trial left slice 0's ``B_CLK`` 0.007 ns short of its window,
because ``A_CLK``'s load was not timed back on ``B_CLK`` and the trim could not
shorten a shared chain (DR-60). Both are fixed, and every pin now lands in its
window at the tree stage.

Setup margin
------------

With setup repaired to 0.1 ns, the trial signed off at +0.007 ns at 6.009 ns.
The nearest ends are the upper accumulator gates' enables: 4.5 ns of logic
from the entry registers through the pick and the 6-bit add, with a
``sg13g2_nor2_1`` carry driving 100 fF at 1.29 ns of slew, to a gate clocked
0.7 ns before its launch registers (DR-59). Repaired to 0.25 ns on the same
sources, the same flow signed off at +0.078 ns, and its power fell too,
because the repair sharpened the slow carries::

    margin 0.10:  figures: power_mw=19.382 period_ns=6.009 setup_slack_ns=0.007081 hold_slack_ns=0.085976
    margin 0.25:  figures: power_mw=19.09  period_ns=6.009 setup_slack_ns=0.077557 hold_slack_ns=0.091377

The margin cost 433 cells at global routing in that trial.

Report valid registers
----------------------

``make check-views`` failed on the next build: the slow timing model read
the hold of ``report_ready`` 38.4 ps worse than the block (tolerance 20 ps).
The model pairs the latest clock among the port's 67 capture registers with
the shortest path to any of them. The new gate of the report's valid
registers put six of them 0.1 ns ahead of the 64 data registers, and the
data registers' own spread of clock and hold time adds about 20 ps more. The
tree stage now feeds that gate's clock pin through a buffer until its
registers come within 0.03 ns of the data registers (2.516 to 2.622 ns
against 2.598 ns at slow), which took the difference to 34.3 ps. The check
still fails. The model is pessimistic, so a top level that uses it sees less
hold slack on ``report_ready`` than the block has (0.507 against 0.545 ns at
slow; the fast corner agrees within 3.1 ps), and the miss stays listed.

The layout
----------

Figures of ``build/korcula_rrx`` at commit a03b939 (flow and sources as at
2ac8259):

=======================================  ===========================  ============================
Figure                                   3.0                          2.1
=======================================  ===========================  ============================
cells after global routing               44,437 (ties 1,127 of them)  45,845
hold buffers (``make hold-report``)      31: scan 23, other ports 4,  383
                                         beat and Ipatov 2, bank
                                         address 1, registers 1
floorplan utilization                    53.41% on what placement     54.02%, 54.10% placed
                                         starts from, 54.24% placed
2.x count, from a second synthesis       54.18%                       n/a
global routing, 6.009 ns, flow report    +0.450 ns setup, +0.054 ns   +0.355 ns
                                         hold (fast), 3 edges over
post-route stage, slow                   -0.172 to +0.091 ns in one   +0.096 ns
                                         round
detailed routing                         0 violations, 0 antenna      0
branch gate lead (slow)                  0.58 to 0.67 ns              n/a
bank clock leads, extracted (slow)       A 1.11 to 1.21 ns, B 1.12    0.58 to 0.99 ns, shared
                                         to 1.24 ns, at most 0.17 ns
                                         apart
=======================================  ===========================  ============================

On the extracted final layout three pins end 0.01 to 0.04 ns past the upper
end of their windows (``make check-bank-clocks``), which gives the read more
time and the write data more hold; no bank's pins lie more than 0.17 ns
apart at either corner.

Power
-----

``make power-compare`` split the workload on 2.1 and on this layout at both
grades, over the whole run and the beat phase (typical corner, nominal
extraction). As the tool counts:

==========================  ==========  ==========  ==========  ==========
Figure                      2.1, 6.009  3.0, 6.009  2.1, 7.011  3.0, 7.011
==========================  ==========  ==========  ==========  ==========
whole run                   21.045      19.291      18.832      17.327
beat phase                  38.233      36.276      32.829      31.142
banks counted               26.377      24.623      23.649      22.144
flops by the kit's tables   18.951      17.744      16.982      15.958
both                        24.283      23.076      21.799      20.774
==========================  ==========  ==========  ==========  ==========

Sign-off's power check on this layout at 7.011 ns gives 17.441 mW, over the
17.4 mW target by 0.24%. At 6.009 ns sign-off has read 0.6 to 0.7% above the
split on every layout so far, about 19.41 mW here, inside 19.5 mW.

By kind of cell, at 6.009 ns (``instances_full.tsv`` of both splits):

=========================  ========  ========  ========
Kind                       2.1 (mW)  3.0 (mW)  Change
=========================  ========  ========  ========
registers                  9.024     7.724     -1.299
clock tree buffers         5.799     4.768     -1.032
clock gates                1.008     0.993     -0.015
bank clock buffers         0.120     0.350     +0.230
pin and hold delay cells   0.100     0.470     +0.371
other buffers              1.648     1.296     -0.352
logic                      2.694     3.039     +0.345
banks                      0.653     0.653     0
=========================  ========  ========  ========

The gates save 2.3 mW in registers, tree and gates together. The banks'
early taps cost 0.23 mW, and the slices' new enables and the upper-half
logic 0.35 mW. The pin delay cells of the beat and Ipatov inputs cost about
what 2.1's pin buffers and hold cells did, because each toggles with the
testbench's data between beats.

Each plan item, from ``make power-compare`` (mW, 6.009 ns, whole run; the
7.011 ns and beat phase tables are in the build's ``power/compare.rst``):

=========================  ======  =====  ======  ============  ======
Item                       2.1     3.0    Saving  Plan          Result
=========================  ======  =====  ======  ============  ======
slice branch gates         2.111   1.325  0.786   0.55 to 0.80  inside
accumulator upper halves   7.837   4.971  2.866   0.55 to 1.40  above
ungated registers          0.899   0.482  0.417   0.10 to 0.40  above
family branch gates        0.260   0.093  0.166   0.15 to 0.20  inside
hold buffers               0.123   0.002  0.121   not given
tie cells                  0       0      0       0             inside
=========================  ======  =====  ======  ============  ======

The items' savings add up to 4.36 mW against a total of 1.75 mW. Each item
takes its cells' share of the tree above them, so an item's figure overlaps
its neighbours' (the upper halves' before figure holds the whole tap tree
below the slice), and the costs above fall outside every item. The table by
kind of cell is the one that adds up.

Static IR drop at the beat phase's activity (``make power-ir``, typical
corner, fed at the TopMetal1 strap pins as sign-off's check is), worst point
per rail; the banks' counted power changes neither:

=========  ==========  ===============  ===============
Grade      Power (mW)  VDD              VSS
=========  ==========  ===============  ===============
6.009 ns   36.30       1.33 mV, 0.111%  1.45 mV, 0.121%
7.011 ns   31.10       1.14 mV, 0.095%  1.25 mV, 0.104%
=========  ==========  ===============  ===============

Second attempt: tree buffer sizes
---------------------------------

The split showed the clock tree from the root to the branch gates at 3.58 mW
in every phase, and many tree buffers of size 8 or 16 driving one gate or a
short net. After the banks take their taps, the tree stage now takes each
tree buffer down a size at a time while its output at slow stays within 20
ps of its first arrival and its slew under 0.12 ns (``flow/post_cts.tcl``).
Run before the bank taps, it left two banks on taps about 870 um away, since
a tap needs a driver of size 4 or more. On the placement of a03b939, each
variant signed off with ``--only power,slack`` at both grades:

=======================================  ==========  ==========  ========  ======
Layout                                   7.011 ns    6.009 ns    Setup     Hold
=======================================  ==========  ==========  ========  ======
first 3.0 layout                         17.441 mW   19.421 mW   +0.051    +0.089
sizing, 20 ps                            17.303 mW   19.266 mW   +0.247    +0.097
sizing, 20 ps, and a rule for leaves     17.316 mW   19.280 mW   +0.204    +0.079
sizing, 30 ps                            17.265 mW   19.222 mW   +0.232    +0.071
=======================================  ==========  ==========  ========  ======

The split at 7.011 ns puts the saving in the tree buffers (0.178 mW, 0.098 of
it above the branch gates). The flow keeps 20 ps: 30 ps gained only 0.04 mW
more and lets the sinks below a buffer move further (DR-72). A tree built
without size 16 buffers took 279 more buffers, 0.42 ns more latency and 0.08
mW more, and plain buffers at the beat and Ipatov pins would need about 0.5
ns more hold than the port-register bound allows from an earlier clock, so
neither was kept.

What failed or is open
----------------------

* Power at 7.011 ns, 17.441 mW against 17.4 mW: the first attempt at the
  target. Layouts of the same flow at other thread counts gave 19.09 to
  19.38 mW at 6.009 ns, so the spread between runs (about 1.5%) is larger
  than the margin. The banks' early taps and the pin delay cells are the
  parts that grew.
* ``make check-views``: the slow model's hold on ``report_ready`` is 34.3 ps
  worse than the block's, over the 20 ps tolerance, on the pessimistic side.
  The cause lay in the model session's timer and is fixed in run 27.
* A release run on a clean checkout of 2ac8259 with ``RELEASE_FLAGS="--release
  --record"`` built the layout and ran the own checks in 12 minutes (only
  ``make check-views`` failed), and sign-off then refused both runs: a release
  compares figures with the record, which must be written in a run of its
  own.
* The recorded runs on a clean build of 11fadf3 (the flow with tree sizing):
  at 6.009 ns 28 checks passed (power 19.266 mW, setup +0.247 ns, hold +0.097
  ns, DRC, LVS, goals) and the faults check ended in error, because its
  copies of the project filled the disk; the figures went to
  ``runs/signoff.csv``. The run at 7.011 ns stopped on the full disk. Neither
  grade is signed off yet.
