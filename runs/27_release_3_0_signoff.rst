Release 3.0 sign-off
====================

The layout of run 26's second attempt (tree buffer sizing, flow of 11fadf3)
is the 3.0 layout. This record gives its recorded sign-off at both grades,
the fix of the hand-off model's one port, and the release run from a clean
checkout.

Repeatability
-------------

Sign-off's record check compares a release run's figures with
``runs/signoff.csv`` within 2%, which for a hold slack of 0.097 ns leaves 2
ps, so the release build must repeat the recorded one. A clean clone of
a136bad (main, whose flow differs from 11fadf3 only in comments) built with
``make final views`` at 8 threads in 7 minutes and gave the recorded build's
final DEF, database, tree database and Liberty byte for byte. The GDS differs
only in the time stamps of its library and structure records. After the
model fix below and a comment change in the tree stage the same clone was
built again, with the same result.

Hand-off model
--------------

``make check-views`` failed on one port: the slow model read the hold of
``report_ready`` 38.1 ps worse than the flat block (0.513 against 0.551 ns),
over the 20 ps tolerance. The plan's first reading, that the model paired the
latest capture clock with the shortest path, was wrong. The model writer
works out each endpoint on its own, as the flat block does, and its worst
endpoint (``report_data[30]``, 1.7498 ns) was exact for the layout tool's
timer. That timer differs from sign-off's at one cell. ``report_ready``
drives A1 and B2 of each data bit's output multiplexer (``sg13g2_a22oi_1``),
and the layout tool reads inputs that carry one signal as switching together
and takes a conditional arc of 50.4 ps from B2, where sign-off's timer takes
the default arc of 83.5 ps. All 64 data bits moved by 37 to 38 ps; the three
valid registers did not move. At the fast corner the same arc made the model
16.3 ps worse, inside the tolerance.

The views sessions now time each input of a gate on its own (tools/), and
only the ``report_ready`` groups of both models changed:

============  =====  ========  ==============  =============
Port          Check  Flat      Model before    Model after
============  =====  ========  ==============  =============
report_ready  hold   0.551 ns  0.513 (slow)    0.551 (slow)
report_ready  hold   0.191 ns  0.175 (fast)    0.191 (fast)
============  =====  ========  ==============  =============

::

    PASS corner slow: largest difference -3.2 ps, setup of scan_out[2]
    PASS corner fast: largest difference -2.6 ps, setup of scan_out[3]
    every view check failed on its bad input

Which of the two readings is closer to the silicon was not measured. The
layout's hold repair used the faster one, and the port keeps 0.55 ns of hold
slack at slow and 0.19 ns at fast under either. The report valid registers'
clock buffer, first placed for this miss, bought 4 ps of it and stays, since
it clocks the port's valid and data registers together.

Recorded runs
-------------

Both whole runs with ``--record`` were made on the clean build of 11fadf3,
one at a time, at 8 threads.

==================================  ==================  ==================
Figure                              6.009 ns            7.011 ns
==================================  ==================  ==================
verdict                             FAIL (see below)    SIGNOFF PASS
checks passed                       28                  29
power in the workload run           19.266 mW           17.303 mW
setup, slow, OCV                    +0.247 ns           +1.068 ns
hold                                +0.097 ns           +0.097 ns
IR drop (sign-off's activity)       0.082%              0.070%
placed cells                        44,407              44,407
cell area                           803,694 um2         803,694 um2
port registers within               0.157 ns            0.157 ns
clock slew                          78.1 ps             78.1 ps
DRC, LVS                            passed (3,534 s)    passed (3,881 s)
whole run                           n/a                 74 min
==================================  ==================  ==================

At 6.009 ns the faults check ended in error, because its copies of the
project filled the disk. Run again on its own on the clean build of main
(``--only faults``), it passed in 703 s: the planted fault fails the bench.
Every other check of that run passed, and its figures are the recorded ones.

Release run
-----------

``make release`` on a clean clone of 5e8b6a8 with an empty ``build/`` (8
threads, started 12:34 UTC) ran the model's tests (107 passed), the verdict
runs, the layout from synthesis to GDS and its views (final netlist equal to
the RTL, 3,759 of 3,759 compare points, by 12:47), every own check, and both
sign-off runs with ``--release``. It passed in 73 min 45 s; from 13:02 a
rebuild of 2.1 in another folder shared the machine at lower priority.

::

    PASS gated flops 6536 of 6674 (97.9%), least 75%
    SIGNOFF PASS korcula_rrx_166: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS korcula_rrx: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: every own check and both sign-off runs passed

Every recorded figure repeated exactly (record: 17 of 17 at each grade), and
the goals passed: power 19.266 mW (at most 19.5) and 17.303 mW (at most
17.4), 44,407 placed cells (at most 45,000). The final DEF's SHA-256 begins
a664024ad3bdce3f. The own checks' bad inputs failed as they must (the
gating, exception, assertion and bank-distance lines that print FAIL or
ERROR in the log are those).

Sign-off's DRC in the release runs ran 590 rules of the kit's KLayout deck
and ended 980 s (6.009 ns) and 1,437 s (7.011 ns) into each run. It noted
that the kit's extra rules were not run, since the release has over 10,000
cells, and that density was not checked. In the recorded runs above DRC
ended 3,534 and 3,881 s in; their notes were not kept, so whether they ran
the extra rules is not on record.

Power of the release layout
---------------------------

On the release build, after the release run, ``make power-ir`` at both grades
(split by phase and the grid at the beat phase) and ``make power-compare``
against a rebuild of 2.1 from 2af75b1 (``make eco-metal-final`` with 2.1's
release settings, whose split repeats run 26's 2.1 figures: 21.045 and
18.832 mW). Typical corner, nominal extraction, mW, whole run:

==============================  ============  ============  ======  ============  ============  ======
Item                            Saving 6.009  Plan 6.009    Result  Saving 7.011  Plan 7.011    Result
==============================  ============  ============  ======  ============  ============  ======
slice branch gates              0.820         0.55 to 0.80  above   0.670         0.50 to 0.70  inside
accumulator upper halves        2.902         0.55 to 1.40  above   2.635         0.50 to 1.20  above
ungated registers (69 found)    0.420         0.10 to 0.40  above   0.358         0.10 to 0.35  above
family branch gates             0.172         0.15 to 0.20  inside  0.156         0.15 to 0.20  inside
hold buffers (383 to 44)        0.119         not given             0.105         not given
tie cells (3,162 to 1,391)      0             0             inside  0             0             inside
total as the tool counts        1.909                               1.643
total, banks and flops counted  1.361                               1.161
==============================  ============  ============  ======  ============  ============  ======

No item saves less than its range. The items overlap as in run 26 (an
upper half's before figure holds the tap tree below its slice), so their sum
is larger than the total. In the beat phase the upper halves save 6.98 mW
(6.009 ns) and 5.99 mW (7.011 ns) and the slice branch gates only 0.13 and
0.11 mW: a branch is open whenever a gate below it opens, which the beats
keep doing. The plan names 76 ungated registers; the compare found 69 of
them in the netlists.

================================  ==========  ==========  ==========  ==========
Figure                            2.1, 6.009  3.0, 6.009  2.1, 7.011  3.0, 7.011
================================  ==========  ==========  ==========  ==========
whole run, tool                   21.045      19.135      18.832      17.189
whole run, banks counted          26.377      24.467      23.649      22.006
whole run, flops by kit tables    18.951      17.590      16.982      15.821
whole run, both                   24.283      22.922      21.799      20.638
whole run, sign-off               21.17       19.266      18.94       17.303
beat phase, tool                  38.233      36.041      32.829      30.939
beat phase, both                  44.920      43.585      38.558      37.403
clock, root to branch gates       4.957       3.494       4.263       3.003
clock, branch gates to gates      0           0.745       0           0.674
clock, gates to registers         7.092       5.556       6.381       5.011
clock network                     12.048      9.796       10.644      8.689
================================  ==========  ==========  ==========  ==========

The split by phase (``power/<grade>/figures.rst`` of the release build, mW;
sign-off gives the whole run only):

=====================  =====  ======  =============  ===================  ======  ========
Phase                  Grade  Tool    Banks counted  Flops by kit tables  Both    Sign-off
=====================  =====  ======  =============  ===================  ======  ========
before the first beat  6.009  5.457   5.475          4.822                4.840
beat phase             6.009  36.041  45.987         33.638               43.585
after the last beat    6.009  9.371   12.396         8.461                11.486
whole run              6.009  19.135  24.467         17.590               22.922  19.266
before the first beat  7.011  4.820   4.838          4.265                4.283
beat phase             7.011  30.939  39.464         28.878               37.403
after the last beat    7.011  8.307   11.020         7.506                10.218
whole run              7.011  17.189  22.006         15.821               20.638  17.303
=====================  =====  ======  =============  ===================  ======  ========

Static IR drop at the beat phase's activity, worst point per rail (limit 3%):

=========  ==========  ===============  ===============
Grade      Power (mW)  VDD              VSS
=========  ==========  ===============  ===============
6.009 ns   36.00       1.07 mV, 0.089%  1.03 mV, 0.086%
7.011 ns   30.90       0.93 mV, 0.077%  0.88 mV, 0.073%
=========  ==========  ===============  ===============

With the banks counted (46.0 and 39.5 mW) the worst drops are the same.

What failed or is open
----------------------

* Global routing left 4 gcell edges over by one track each; detailed routing
  cleared them (sign-off routing and DRC passed).
* At the extracted final layout three ``A_CLK`` pins (banks 2, 5 and 7) and
  two ``B_CLK`` pins (banks 0 and 4) lie 0.01 to 0.05 ns past the upper end
  of their windows at slow; all were inside at the tree stage, and every
  bank's pins are within 0.17 ns of each other (``make check-bank-clocks``).
* The 7.011 ns power passes by 0.6% (17.303 against 17.4 mW), inside the
  spread of about 1.5% between layouts of the same flow at other thread
  counts; the build must keep 8 threads to repeat.
* The mutant survivor 93 and the other open items of run 26 stand.
