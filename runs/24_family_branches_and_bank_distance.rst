Family branch gates and the bank collision check
================================================

Two families of clock gates that are seldom open now hang below a branch gate
each, and every CIR bank checks in every run that no address is written and
read too close together. The runs below used main's working tree from commit
da526a6 on, which also held other units' uncommitted 3.0 changes.

Branch gates
------------

The STS generator's 16 state-byte gates take their clock from
``u_sts_gen.u_branch_gate``, and the ring interface's 43 register gates on
``clk_ring`` from ``u_ring_if.u_branch_gate``. Each branch is a
``krx_clock_gate`` with ``scan_en`` as its test enable, and its enable is the
OR of the gates' enables below it, with nothing registered. The instance name
is the slices' own, so the tree stage places both at the centroid of their
gates and reports their lead over them. Synthesis keeps both branch gates,
with the 16 and 43 gates on their outputs.

We measured the duty of each enable in the workload run with a monitor beside
the testbench (cycles of the family's own clock):

==========================  ===========  ===========  ======================
Enable                      6.009 ns     7.011 ns     Plan
==========================  ===========  ===========  ======================
state byte gate, mean       1.97%        2.09%        2.0%
state branch                7.35%        7.78%        n/a
register gate, mean         0.085%       0.077%       0.1%
register branch             3.65%        3.32%        n/a
==========================  ===========  ===========  ======================

A block keeps the state branch open for about 41 of its 51 cycles, because
some byte is written in each mix cycle. The 47 register writes of the run
are the register branch's open cycles.

Each family has two assertions, checked on the family's clock while its reset
is released and ``scan_en`` is low: no gate below opens while the branch is
shut, and the branch never opens without a gate below it.

Bank collisions
---------------

In 3.0 a bank's ``A_CLK`` and ``B_CLK`` come from their own taps, up to 0.4
ns apart, and the SRAM resolves no collision between its ports. The assertion
in ``krx_cir_bank`` fails when one address is read and written at the same
edge, or at two edges in a row in either order. It keeps the last cycle's
access in registers that only the check reads. Neither the synthesized
netlist nor the reference that the equivalence check builds from the RTL has
them, and the synthesized netlist stayed equal to the RTL (3,759 of 3,759
compare points). The check has no reset or scan guard, because the bank has
neither pin and the SRAM takes an access at a reset edge like any other.
It waits for a known enable instead, which the first reset gives.

``make bank-distance`` runs every bench case with ``tests/bank/bank_distance.sv``
as a second top, which watches the eight banks' ports and gives the shortest
distance in cycles between edges that access one address. Both grades gave
the same distances (accesses at 7.011 ns):

======================  ========  =============  =============
Run                     Accesses  Write to read  Read to write
======================  ========  =============  =============
test=workload           6,640     54             3
test=b2b                65,520    18             3
test=stalls,seed=1      13,972    29             3
test=stalls,seed=2      13,972    29             3
test=core_reset         105,946   18             3
test=core_reset,seed=2  105,946   18             3
test=ring_reset         13,484    18             3
test=ring_reset,seed=2  13,484    18             3
test=abort              92,734    18             3
test=limits             117,096   18             3
test=registers          15,784    18             3
test=underrun           906       18             3
======================  ========  =============  =============

The read-to-write distance of 3 is every read-modify-write's own read and
write. The write-to-read distance of 18 is the detector's first read of tap 0
after the last drain wrote it, with the eight-cycle settle between them. In
the workload the detector starts on segment 0 long after its last write, so
the shortest distance there is a read-modify-write 32 beats after the write
(54 cycles).

Assertion faults
----------------

Each assertion has a patch in ``tests/faults`` that makes it fail in its case
(``make check-assertions``, 7.011 ns):

==================================  ===========  ==========================================  ===========
Patch                               Case         Fault                                       ERROR lines
==================================  ===========  ==========================================  ===========
``assert_sts_gen_branch_late``      workload 1   the OR registered, so the branch opens a    109
                                                 cycle late
``assert_sts_gen_branch_idle``      workload 1   branch on ``block_load || engine_busy``,    110
                                                 open in the key phases
``assert_ring_if_branch_late``      registers 1  the OR registered                           129
``assert_ring_if_branch_idle``      registers 1  branch on ``execute``, open for reads too   226
``assert_cir_bank_collision``       workload 1   the slice's write address taken from the    1,824
                                                 entry stage, not from the add stage
==================================  ===========  ==========================================  ===========

With the wrong write address a read-modify-write writes the tap that entered
a cycle or two later, and the first collision comes at beat 66 of the first
segment, in the first window that reads the bank. ``make bank-distance`` runs
the same patch and fails unless its monitor sees a distance under two cycles
(it sees 1).

Sign-off
--------

``signoff run signoff/korcula_rrx.toml --only lock,design,bench,mutants,coverage``
passed before and after the branch gates took their final names
(``build/signoff/h_family_142`` and ``h_family_142_final``, the second on
commit 84b50f8): bench 16 of 16, coverage 99.91% of lines and 99.51% of
branches, mutants 30 of 30 and 19 of 20 in control logic. The draw held seven
mutants in these three units (a byte gate's position compare, the register
write's lock term, a bank's write enable among them), and the bench caught
each.
The control survivor is ``gen_phase[2].u_slice.capture_enable`` stuck at 1 in
``krx_tap_slice``, an enable that only opens a gate more often. Sign-off
simulates each mutant in a netlist that Yosys writes from the RTL without its
assertions, so no RTL assertion can catch it there. All 12 cases passed in the
simulator at both grades, and the four-state reset check on the RTL found no
unknown control output.

What is open
------------

* The clock tree must place both branch gates no more than about 0.6 ns of
  clock before the gates below them. Their enables have not been timed yet.
* The survivor above belongs to the slice, and sign-off's mutants cannot be
  answered by an assertion.
* The commit of the bank check says the fault collides in the first drain.
  It collides earlier, at beat 66, as given above.
