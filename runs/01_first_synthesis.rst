First synthesis and the tap count
=================================

The first synthesis of the whole RTL ran at the plan's 128 taps, at the slow
corner with every register kept under its RTL name. The count follows
sign-off's ``logic_cells``, so the buffers and the tie cells on the banks'
tied pins are left out (``scripts/count_cells.py``).

==========  ========  =========  =====  ===========
NUM_TAPS    cells     buffers    ties   logic cells
==========  ========  =========  =====  ===========
128         44,340    2,759      18     41,563
96          37,869    2,091      18     35,760
==========  ========  =========  =====  ===========

The plan sets ``NUM_TAPS`` to the value in range (96 to 160, steps of 8)
whose count comes nearest 33,000. Every step down takes about 1,450 cells out
of the eight slices, so 96 is the nearest even though it stays about 2,800
over. We built 96.

The slices cost more than the plan's estimate (about 3,550 cells a slice at 16
taps against 3,000) because the 24 adders of the accumulate loop and three
flush data stages in flight take about 2,000 cells. The detector (about 6,000
cells against 2,500) holds the squarers split into byte products and a shared
32 x 8 multiplier. Neither holds cells that serve no function, so the tap
count is what moved.

At 96 taps the verdict bound of ``interface.rst`` is 40 + 4 x (96 + 30) = 544
cycles, and the workload run measures 329 (see ``README.md``).
