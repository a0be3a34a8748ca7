eco1-bench-1: ECO 1 in the top-level testbench
==============================================

ECO 1 makes a NOP with bit 0 set (CLEAR) clear the status error bit, and ring
register 3 read the revision 0x01. The testbench learns both through
``eco/eco1/bench.patch``, which ``make eco-source`` applies with the RTL
patch to the copy in ``build/eco1/src``. The frozen bench stays as released.

Bench changes
-------------

The ring model now expects 0x01 from register 3, and it compares every data
byte of a register 3 read, so the two released register 3 checks of the
``ring`` run expect 0x01 as well. The bench also keeps a model of the error
bit in command order. Each command taken at the port updates it: an unknown
opcode sets it, a CLEAR clears it, and an ACC pass sets it unless the pass
before it had HOLD. A core reset clears it. The new tests compare the status
read over the ring with this model. Each comparison waits four core cycles for
the last command to leave the queue and seven ring cycles for the status to
reach the node (the interface specification allows six). It then reads the
status twice, and both reads must agree with the model.

The sign-off takes twelve bench runs at most, and the released bench already
has twelve, so a design description that listed the five tests as runs of
their own failed the design check::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/runs: 17 runs (at most 12)

Each new test therefore follows one released run in the same simulation,
after that run's own end checks, and starts with a core reset of its own. The
ECO designs list the twelve released runs again. Every new test can also be
run alone with ``+test=NAME``.

=============== ============== ============================================================
Test            Run            Checks
=============== ============== ============================================================
``clear``       ``chain``      CLEAR with no error, after an unknown opcode and after a
                               dropped ACC pass. NOP 0x00000000 and 0x0FFFFFFE leave
                               the bit set, and 0x0FFFFFFF clears it. Opcodes 2, 8 and F
                               with bit 0 set are unknown opcodes.
``clear_order`` ``run_change`` Four pairs taken on consecutive cycles, each from error 0
                               and from error 1: ACC pass without a held D then CLEAR
                               (0), CLEAR then unknown opcode (1), unknown opcode then
                               CLEAR (0), CLEAR then ACC pass (1). Then a stream of seven
                               commands at the queue's own rate.
``clear_reset`` ``core_reset`` A core reset clears the bit. A CLEAR taken at the first
                               edge at which ``cmd_ready`` is high after the reset, alone
                               and with an unknown opcode right behind it. An error set
                               and cleared in the first two cycles. Ring resets with the
                               bit set and clear, and commands taken during a ring reset.
``clear_pass``  ``stall``      Three chained passes (``chain`` case, HOLD, ACC and HOLD,
                               ACC) with a CLEAR in each. A CLEAR behind an ACC pass that
                               waits at the head, and an unknown opcode after that CLEAR
                               has left. The drained D, the step count and the pass count
                               of 3.
``revision``    ``ring``       Reads of register 3, writes of 00, FE, FF, 33 and 01 that
                               change neither it nor the mode, a register 3 read for the
                               next node, frames cut by an idle byte, and a read cut by a
                               ring reset.
=============== ============== ============================================================

A command cannot reach the queue before the first cycle after a core reset,
so no error can be set between the reset and a CLEAR in that cycle.
``clear_reset`` covers that case with an unknown opcode in the first cycle
and the CLEAR in the second.

Checks on the frozen RTL
------------------------

The patched bench was run on ``rtl/`` through a copy of each ECO design
description, kept in the build folder, that names the frozen RTL. The sign-off
bench check failed every run that holds a new test, and every new test run
alone, at 16 and at 32 multipliers. These are the first failures of the tests
run alone::

    run/test=clear: BENCH FAIL: CLEAR after an unknown opcode: status reads 08, error bit expected 0 (core cycle 315)
    run/test=clear_order: BENCH FAIL: ACC pass without a held D, then CLEAR, from error 0: status reads 08, error bit expected 0 (core cycle 99)
    run/test=clear_reset: BENCH FAIL: CLEAR behind an unknown opcode in the first cycle: status reads 08, error bit expected 0 (core cycle 635)
    run/test=clear_pass: BENCH FAIL: CLEAR taken while pass 0 runs: status reads 09, error bit expected 0 (core cycle 947)
    run/test=revision: BENCH FAIL: ring_out is 40, expected 41 (mask ff) (core cycle 66)

The four-state runs of the team simulator (``make bench-sim`` with the patched
bench) go on past the first failure. They fail 7, 5, 4, 9 and 16 checks, every
one a CLEAR that did not clear or a register 3 read of 00, at both
multiplier counts. The checks that expect the bit to stay set pass on the
frozen RTL, as they should.

The released bench on the patched RTL (``make DESIGN=soapberry_tc_eco1
bench-sim``, and the same for the derivative) passes 11 of 12 runs. The
``ring`` run fails at its register 3 reads and nowhere else::

    BENCH FAIL: ring_out is 41, expected 40 (mask ff) (core cycle 118)
    BENCH FAIL: reserved register: register 3 reads 01, expected 00 (core cycle 119)
    BENCH FAIL: ring_out is 41, expected 40 (mask ff) (core cycle 238)
    BENCH FAIL: reserved register after a write: register 3 reads 01, expected 00 (core cycle 239)
    BENCH FAIL: 4 checks failed

Hazards and mutants of the changed lines
----------------------------------------

The sign-off's mutant draw put no mutant on the lines that the ECO changes. So
scratch copies of the patched RTL were made with one change each and run
against the five new tests alone. The first two rows are the command order
hazards. In each, the error bit's set and a CLEAR fall in the same cycle, and
each priority gets one of the two required orders wrong.

========================================= ======================================================
Change                                    First failure
========================================= ======================================================
ACC drop taken one cycle late, set wins   ``clear_order``: ACC pass without a held D, then
                                          CLEAR, from error 0: status reads 08
CLEAR taken one cycle late, clear wins    ``clear_order``: CLEAR, then unknown opcode, from
                                          error 0: status reads 00 (also ``clear_reset``)
CLEAR decoded without bit 0               ``clear``: NOP with bit 0 low: status reads 00
CLEAR decoded without the NOP opcode      ``clear_pass``: CLEAR behind pass 1 at the head:
                                          status reads 05, expected 0d
CLEAR decoded without the head's valid    ``clear_pass``: unknown opcode after the CLEAR that
                                          waited: status reads 11
CLEAR never decoded                       every CLEAR test, as on the frozen RTL
CLEAR sets the bit                        ``clear``: CLEAR with no error pending: status
                                          reads 08
revision 0x00, 0x81 or 0x11               ``revision``: ring_out is 40 (48, 41), expected 41
                                          (40)
CLEAR tested before the set               none, and none can show it, because no command at
                                          the head is both a NOP and a PASS or unknown opcode
========================================= ======================================================

The CLEAR decoded without the head's valid bit survived the first version of
the tests. When the queue empties, its head entry still holds the last command
that moved through it, and after a CLEAR has waited behind a PASS that copy is
a CLEAR, so the changed decode clears every error set afterwards. The
``clear_pass`` test now sends an unknown opcode after that CLEAR has left and
expects the bit to stay set.

Sign-off
--------

``signoff run signoff/soapberry_tc_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same for
``soapberry_tc_m32_eco1`` passed every check on commit c364787. A later
commit changes only a comment of the patch, and lock, design and bench passed
again on it::

    SIGNOFF PARTIAL soapberry_tc_eco1 (not signed off): 5 passed; not run: gatesim, ...
    SIGNOFF PARTIAL soapberry_tc_m32_eco1 (not signed off): 5 passed; not run: gatesim, ...

The figures before are those of run signoff-8 and ``runs/signoff.csv``,
except the simulation time, which the base designs' bench gave on the same
machine just before.

============================= =============== =============== =============== ===============
Figure                        soapberry_tc    soapberry_tc    soapberry_tc    soapberry_tc
                                              _eco1           _m32            _m32_eco1
============================= =============== =============== =============== ===============
bench runs passed             12 of 12        12 of 12        12 of 12        12 of 12
step latency, pass cycles     15, 33,041      15, 33,041      13, 16,657      13, 16,657
coverage, lines and branches  99.07%, 98.82%  99.07%, 98.82%  99.08%, 98.82%  99.08%, 98.82%
mutants, all and control      93.3%, 80%      93.3%, 80%      90%, 75%        90%, 75%
simulation of all runs        8.0 s           9.6 s           5.5 s           4.2 s
============================= =============== =============== =============== ===============

The derivative's mutant figures are those of its own bench alone, which binds
at a release. With the directed bench they are 93.3% and 80%. Its survivors
are 0, 17, 25, 92, 95, 96, 98 and 102, as in run signoff-8. The released
tile's survivors are 0, 16, 92, 95, 97 and 101. The wall time of a run varies
with the machine's load by up to a factor of two. The core cycles of each run
are exact, and the seven runs without a new test take exactly as many as on
the base designs.

==================== ========= ========= ======= ========= ========= =======
Run                  16: base  16: ECO   16: s   32: base  32: ECO   32: s
==================== ========= ========= ======= ========= ========= =======
``workload``         132,992   132,992   1.81    67,456    67,456    0.64
``numeric``          66,910    66,910    0.73    34,142    34,142    0.36
``random``           67,413    67,413    0.76    34,621    34,621    0.35
``lead``             68,022    68,022    0.94    35,254    35,254    0.35
``stall``            68,723    168,446   1.88    35,893    86,470    0.95
``chain``            100,618   101,870   1.05    51,470    52,722    0.51
``core_reset``       72,510    73,710    0.80    37,746    38,946    0.37
``core_reset_short`` 4,874     4,874     0.04    4,874     4,874     0.02
``ring_reset``       34,108    34,108    0.42    17,724    17,724    0.18
``ring``             35,138    35,770    0.36    18,754    19,386    0.18
``run_change``       40,016    41,126    0.45    23,632    24,742    0.19
``test_mode``        34,370    34,370    0.41    17,986    17,986    0.17
==================== ========= ========= ======= ========= ========= =======

Not checked
-----------

No netlist of the ECO designs was built here, so gate-level simulation of the
new tests has not run. The team simulator's ``make bench-sim`` takes the new
test names only through ``BENCH_TESTS``. For a failed run it reports the first
line that contains the word error, which for the new tests is a progress note
rather than the ``BENCH FAIL`` line, so the failures above were read from the
logs.
