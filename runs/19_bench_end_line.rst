Testbench end line
==================

A run of the testbench used to print ``BENCH PASS`` at its end whenever it
reached the end, even after failed checks. Most checks report with
``$error`` and let the run go on, so only the ``ERROR`` lines and the exit
status showed that a run had failed. The bench now counts its failed checks
and ends every run in ``BENCH PASS`` (exit status 0) or ``BENCH FAIL`` with
the count (non-zero exit status), in both simulators.

How each simulator treats $error
--------------------------------

We ran a small module with three ``$error`` calls (the last one the action of
a failed immediate assertion), then ``$display("BENCH PASS")`` and
``$finish``, in Verilator 5.046 built as sign-off builds the bench
(``--binary --timing``) and in the simulator:

=============  ==========================================  ===========
Tool           What it printed                             Exit status
=============  ==========================================  ===========
Verilator      the first ``%Error`` line, then ``Verilog   1
               $stop`` and ``Aborting...``, and nothing
               after the first ``$error`` ran, not even a
               final block
simulator      all three ``ERROR`` lines, then             1
               ``BENCH PASS``
=============  ==========================================  ===========

So in sign-off a failed run stopped at its first error with no end line, and
in ``make sim`` it went on and printed ``BENCH PASS``. Both gave exit status
1. Verilator also lets the process that calls ``$finish`` run on to the end of
its time step, so the end line must be the last thing a run does. A
``$fatal`` ends the run at once in both, with exit status 1.

The fix
-------

No check calls ``$error`` any more, because the first one would end a
Verilator run before the count and the end line. Every ``$error`` of the bench
became a call of the macro ``BENCH_ERROR`` with the same message, which prints
an ``ERROR`` line with the file, line and simulated time and counts one error.
The immediate assertions on ``STATUS`` keep their conditions and call it in
their else branch. The six ``$fatal`` calls (an unusable case file, missing
underrun rows, a case of another tap count, an underrun start refused at the
ring or never taken, an unknown test) became ``BENCH_FATAL``, which counts the
error and ends the run at once. The watchdog counts as an error as well.

At the end, and at the watchdog, ``finish_run`` prints ``BENCH PASS`` and
calls ``$finish`` when the count is zero. Otherwise it prints ``BENCH FAIL 1
error`` or ``BENCH FAIL N errors`` and calls ``$fatal``, which gives the
non-zero exit status in both simulators. A run also ends at its 100th error,
so that a broken ring interface, whose monitor checks every ring cycle, does
not write a line every 26 ns up to the watchdog. Every check and message is
kept. A token comparison of the old and new bench, with the macro calls
turned back into ``$error`` and ``$fatal``, differs only in the new functions,
the watchdog and the end of the run.

The bad case
------------

``tests/cases/workload_bad`` is a copy of ``workload`` whose report file has
segment word 1 as ``17c0151a0105b86b`` instead of the model's
``17c0151a0105b86a``, a peak power one higher. The pass bits are untouched,
so the pass rule checks and the ``STATUS`` check hold, and exactly one check
fails. ``make check-bench-end`` (``tools/sim.mk``) runs the workload test on
it and on ``workload`` in the simulator, and it is part of ``make ci``.

Runs
----

Before, on the bench of commit edeac6c. In the simulator, the command of
``make sim TEST=workload`` with ``+case=workload_bad`` added, at 6.009 ns, on
a copy of that bench in ``build/endline``::

   ERROR: build/endline/before_tb.sv:655: case workload_bad: report word 1 is 17c0151a0105b86a, expected 17c0151a0105b86b
          Time: 27202743  Scope: korcula_rrx_tb.check_report
   FIGURE pulse_rate_mhz 72.83
   FIGURE verdict_latency_cycles 343
   test workload finished at 33.5 us after 123 background STATUS reads
   BENCH PASS
   exit status 1

In Verilator, the bench that ``signoff run signoff/korcula_rrx.toml --only
lock,design,bench --out build/signoff/endline_before_142 -j 4`` built, run as
sign-off runs it with ``+case=workload_bad`` added, at 7.011 ns::

   build/signoff/endline_before_142/bench/obj/bench +verilator+seed+1 +test=workload +case=workload_bad +period_ns=7.011
   [30042000] %Error: korcula_rrx_tb.sv:655: Assertion failed in korcula_rrx_tb.check_report.unnamedblk14: case workload_bad: report word 1 is 17c0151a0105b86a, expected 17c0151a0105b86b
   %Error: /work/main/tb/korcula_rrx_tb.sv:655: Verilog $stop
   Aborting...
   exit status 1

After, ``make check-bench-end``::

   ERROR: tb/korcula_rrx_tb.sv:691: case workload_bad: report word 1 is 17c0151a0105b86a, expected 17c0151a0105b86b (27.203 us)
   BENCH FAIL 1 error
   exit status 1
   BENCH PASS
   exit status 0

The same target with ``BENCH_FILES`` pointing at a copy of the old bench
fails at its ``grep -qx "BENCH FAIL 1 error"`` step, so it does not pass on a
bench that prints ``BENCH PASS`` after an error.

In Verilator, the bench built by the sign-off run below at 7.011 ns::

   build/signoff/endline_142/bench/obj/bench +verilator+seed+1 +test=workload +case=workload_bad +period_ns=7.011
   ERROR: /work/main/tb/korcula_rrx_tb.sv:691: case workload_bad: report word 1 is 17c0151a0105b86a, expected 17c0151a0105b86b (30.042 us)
   FIGURE pulse_rate_mhz 62.42
   FIGURE verdict_latency_cycles 343
   test workload finished at 36.9 us after 136 background STATUS reads
   BENCH FAIL 1 error
   [36946000] %Fatal: korcula_rrx_tb.sv:125: Assertion failed in korcula_rrx_tb.finish_run: run failed
   exit status 1

On ``workload`` the same binary ends in ``BENCH PASS`` with exit status 0,
and ``+test=nosuch`` gives ``ERROR: ... unknown test nosuch (0.802 us)``,
``BENCH FAIL 1 error`` and exit status 1.

========================================  ===============================  ===============================
Run                                       Before                           After
========================================  ===============================  ===============================
``workload_bad``, simulator               ``BENCH PASS``, exit 1           ``BENCH FAIL 1 error``, exit 1
``workload_bad``, Verilator               stops at the error, no end       ``BENCH FAIL 1 error``, exit 1
                                          line, exit 1
``workload``, both                        ``BENCH PASS``, exit 0           ``BENCH PASS``, exit 0
watchdog at 20 us (copy), simulator       n/a                              ``BENCH FAIL 1 error``, exit 1
``workload_bad`` at a limit of 1 (copy)   n/a                              stops at the error,
                                                                           ``BENCH FAIL 1 error``, exit 1
========================================  ===============================  ===============================

The last two rows ran in the simulator on a copy of the bench under
``build/endline`` that reads the watchdog time and the error limit from
plusargs.

Sign-off
--------

Each run was ``signoff run CONFIG --only lock,design,bench --out
build/signoff/FOLDER -j 4``, and each ended in SIGNOFF PARTIAL with its three
checks passed:

======================  ==========================  ===============================
Folder                  Configuration               Bench
======================  ==========================  ===============================
``endline_before_142``  ``korcula_rrx.toml``        16 of 16 items, 171 s, old bench
``endline_142``         ``korcula_rrx.toml``        16 of 16 items, 338 s
``endline_166``         ``korcula_rrx_166.toml``    16 of 16 items, 320 s
======================  ==========================  ===============================

The bench's time is mostly the C++ build, which took longer in the later
runs with other builds on the machine. The twelve runs took 10.0 s together
in Verilator at 7.011 ns and 13.7 s at 6.009 ns, against 13.6 s for the old
bench at 7.011 ns. The figures are unchanged: 62.42 and 72.83 MHz, 343
cycles.

Mutants and the planted fault
-----------------------------

A failed run in Verilator now goes on past its first error, so mutants and
the planted fault were run again at 7.011 ns with ``--only
lock,design,bench,mutants,faults --out build/signoff/endline_faults_142 -j
4``. All five checks pass: mutants 30 of 30 and 20 of 20 (one set aside, as
before), and ``tests/faults/clip_term_removed.patch`` fails the same six runs
as in ``16_clip_rule_sources.rst``, now each with its count:

========================  ========================
Run with the fault        End line
========================  ========================
``limits``                ``BENCH FAIL 12 errors``
``registers``             ``BENCH FAIL 7 errors``
``b2b``                   ``BENCH FAIL 5 errors``
``abort``                 ``BENCH FAIL 1 error``
``core_reset``            ``BENCH FAIL 1 error``
``core_reset``, seed 2    ``BENCH FAIL 1 error``
========================  ========================

The limits run shows the point of the change. The old bench would have
stopped it at its first error, at 32.1 us. Now it runs to its end at 422.0
us and reports the same six errors for ``clipfail`` as for ``saturate``::

   ERROR: .../tb/korcula_rrx_tb.sv:691: case saturate: report word 0 is 13e0001a80000000, expected 13a0001a80000000 (32.145 us)
   ...
   ERROR: .../tb/korcula_rrx_tb.sv:783: STATUS 10000110 after the verdict, expected 10000010 (217.116 us)
   BENCH FAIL 12 errors
   [422025000] %Fatal: korcula_rrx_tb.sv:125: Assertion failed in korcula_rrx_tb.finish_run: run failed

The checks took 655 s (bench), 798 s (mutants) and 704 s (faults), against
403, 555 and 268 s in the runs of ``16_clip_rule_sources.rst``. Most of that
is the C++ builds on a machine shared with other builds (the same bench build
took 171 s earlier in this work), and a failed run now lasts up to its end or
its 100th error instead of its first error. We did not time the two apart.

Not checked
-----------

The watchdog and the error limit ran in the simulator only. Coverage at both
grades, and the mutants and the fault at 6.009 ns, were not run again. A
Verilator build of the bench copy outside sign-off put the whole bench into
one 42 MB C++ file, which had not compiled after an hour, and it was stopped.
Both paths end through the same ``finish_run`` and ``$fatal`` as the unknown
test, which ran in Verilator. The gate-level runs were not repeated.
