bench-ring-1: the testbench's ring drop rule and its waits after a ring reset
==============================================================================

Run f900-bench-1 showed every run of the testbench failing at 1.111 ns at
its first ring frame::

   BENCH FAIL: ring_out is 00, expected c0 (mask ff) (core cycle 29)

The testbench was at fault twice. Its ring model dropped a start byte only
at the first rising edge of ``ring_clk`` after ``ring_rst_n`` rose, where
the interface specification (section "Register ring") drops one sampled at
the second edge as well, with its frame. And its first frame after the
initial reset waited four core cycles, which put the start byte on the
third edge at 1.25 ns but on the second at 1.111 ns. Behind these, its ring
master waited out its time-out of 12 ring cycles on a dropped frame. The
tile follows the specification and was not changed.

Fix
---

The model now drops a start byte sampled in reset or at the first or second
edge after it. The frame's other bytes leave as idle bytes. The model also
numbers every start byte that it samples and records the edge after the
ring reset that sampled it.

Every frame that the testbench means to be taken now waits, after any ring
reset, until its start byte will be sampled at the third edge or later. The
wait is counted in ring edges with the bytes already queued ahead of the
frame, so it holds at any ratio of the two clock periods and covers the
initial reset and every test that resets the ring. At 1.25 ns the first
frame's start byte is still sampled at the third edge, as before. A frame
whose start byte the model drops ends at once with a dropped result. A
frame that was meant to be taken then fails the run and names the edge.

The new test ``ring_reset_drop`` resets the ring three times with the core
running and places one start byte at the first, second and third edges
after the reset, by queuing idle bytes ahead of it. The first two frames are
writes of 0x00 to the mode register and must leave as idle bytes, with no
frame coming back. The third is a read of the capability register and must
come back with done set and the multiplier count. A read of the mode
register then must give 0x01. The test also checks that each start byte
was sampled at the edge that it aimed at. The sign-off takes twelve runs at
most (a thirteenth run failed its design check with ``bench/runs: 13 runs
(at most 12)``), so the ``ring_reset`` run goes on with the test, and
``+test=ring_reset_drop`` runs it alone. The design descriptions keep their
twelve runs.

ECO 1's testbench patch keeps its changes. Only its line numbers and one
context line (the list of test names) moved, and the patched copy applies
without fuzz.

Mutants
-------

``make bench-ring-mutants`` runs ``ring_reset_drop`` on a copy of the
design's RTL and on two copies patched from ``tests/ring``.
``take_second_edge.patch`` loads the node's input register in reset as
well, so a start byte sampled at the second edge is taken.
``drop_third_edge.patch`` clears the input register for one edge more, so
one sampled at the third edge is dropped. On the speed grade (ECO 1's RTL at
1.111 ns)::

   bench-ring-mutants: unmodified: passed, ok
   bench-ring-mutants: drop_third_edge: failed, ok
       BENCH FAIL: ring_out is 00, expected c0 (mask ff) (core cycle 34)
       BENCH FAIL: ring_out is 00, expected 40 (mask f0) (core cycle 38)
   bench-ring-mutants: take_second_edge: failed, ok
       BENCH FAIL: ring_out is c5, expected 00 (mask ff) (core cycle 128)
       BENCH FAIL: ring_out is 40, expected 00 (mask ff) (core cycle 132)
   bench-ring-mutants: 0 of 3 runs not as expected

The run of ``take_second_edge`` goes on to::

   BENCH FAIL: mode write with its start byte at edge 2 came back as c54040 (core cycle 147)

and the run of ``drop_third_edge`` ends with::

   BENCH FAIL: no ring frame back for header 80 (core cycle 80)

Note that ``drop_third_edge`` is caught already at the capability read of
the initial reset, whose start byte the new wait places on the third edge,
before the test's own third frame. The target gave the same verdicts on the
released tile and on the derivative at 1.25 ns (core cycles 30 and 114 for
the first failures).

To see the target fail, it was run with a patch that changes only a
comment of the ring node in place of ``drop_third_edge.patch``::

   bench-ring-mutants: comment_only: passed, WRONG
   bench-ring-mutants: 1 of 3 runs not as expected
   make: *** [Makefile:177: bench-ring-mutants] Error 1

Short runs
----------

Each row ran the twelve runs of the sign-off list and ``ring_reset_drop``
alone in the four-state simulator (``make bench-sim`` with
``BENCH_TESTS`` and ``CORE_PERIOD_NS`` given, the ring at 5 ns). A design
with ECO 1 runs its ECO tests after five of the released runs.

=============================== ======= ============ ============ ============ ======
Design                          Core    Runs passed  Pass cycles  Step latency Time
=============================== ======= ============ ============ ============ ======
``soapberry_tc_eco1``           1.0 ns  13 of 13     33,041       15 cycles    112 s
``soapberry_tc_eco1``           1.111   13 of 13     33,041       15 cycles    115 s
``soapberry_tc_eco1``           1.2     13 of 13     33,041       15 cycles    115 s
``soapberry_tc_eco1``           1.25    13 of 13     33,041       15 cycles    111 s
``soapberry_tc_eco1``           1.4     13 of 13     33,041       15 cycles    114 s
``soapberry_tc``                1.25    13 of 13     33,041       15 cycles    98 s
``soapberry_tc_m32``            1.25    13 of 13     16,657       13 cycles    89 s
``soapberry_tc_m32_eco1``       1.25    13 of 13     16,657       13 cycles    91 s
=============================== ======= ============ ============ ============ ======

The sign-off's bench check on ``soapberry_tc_f900`` (``--only bench``, in
Verilator at 1.111 ns) passed all twelve runs, the ``ring_reset`` run with
the new test among them, in 12.9 s of simulation, and gave a pass of 33,041
cycles, 16 multipliers and a step latency of 15 cycles. The check still
ends FAIL on one item::

   fail pending/*: nothing fails under the pending row soapberry_tc_f900:bench: remove the row

The row stands in ``tb/pending``, which is locked and was not changed here.
The coverage and mutant checks of the same configuration (``--only
coverage,mutants``) end the same way, each failing only on its pending
row, with these figures:

=============================== ============================================
Check                           Result at 1.111 ns
=============================== ============================================
bench                           12 of 12 runs pass
coverage                        99.07% of lines, 98.82% of branches
mutants                         93.3% of all, 80% in control logic
=============================== ============================================

The six mutant survivors are those of run f900-bench-1 (0, 16, 92, 95, 97
and 101).

Not run
-------

Gate-level simulation, power, the drop and the goals of the speed grade were
not run, since this build folder holds no netlist or layout of it. No whole
sign-off was run, and the pending rows of the speed grade's bench-based
checks still stand. The four-state runs used one seed, and the times in the
table are wall-clock times with four rows running side by side.
