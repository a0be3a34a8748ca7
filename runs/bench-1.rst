bench-1: the bench follows the capability register
===================================================

The top-level testbench used to assume 16 multipliers. The step interval was
a constant of 4 cycles, the waits allowed 40,000 cycles for each pass of
32,768 cycles of steps, and register reads were compared with a fixed 16, so
a tile with another multiplier count would have failed for the wrong reason
or passed a check that no longer held.

Every run now reads the capability register (ring register 0) right after the
initial reset and before any pass. A step does four binary64 products of 16
slice products each, so the step interval is 64 / multipliers cycles and a
pass of 8,192 steps lasts 524,288 / multipliers cycles. The exact interval
check at the memories, the pass overhead, every wait that spans steps and the
watchdog use these derived values. A register value that is unknown, 0 or not
a divisor of 64 stops the run at once with ``BENCH FAIL``, and a step read
before the register has been read fails as well.

The first read is taken as the tile's count. From then on the ring model
checks the data bits of every capability read against it, and the ``ring``
and ``test_mode`` runs read the register again, the first also after a write
to it. A register that disagrees with the tile's real step rate fails the
interval check in every run that starts a pass. That this RTL reports 16 is
held by the sign-off record (``bench_multipliers`` in ``signoff.csv``), not by
the bench.

Limits at 16 multipliers
------------------------

Every limit that depends on the pass length is now given in steps or in pass
lengths plus a fixed allowance for fills, drains and resets. At 16 none is
larger than before. The longest time outside steps in any run is that of
``run_change``, 7,248 cycles.

==================================== ============= ================================== =========
Limit                                Before        After                              At 16
==================================== ============= ================================== =========
step interval, exact                 4             64 / multipliers                   4
one pass to its result or drain      40,000        pass length + 7,000                39,768
passes of ``run_passes``             40,000 each   (pass length + 7,000) each         39,768
                                     + 4,000       + 4,000                            each
                                                                                      + 4,000
two ``lead`` passes                  80,000        2 x (pass length + 7,000)          79,536
1,000 steps into a pass              6,000         1,000 intervals + 2,000            6,000
2,000 steps into a pass              10,000        2,000 intervals + 2,000            10,000
first 100 steps, ``ring``            3,000         100 intervals + 2,600              3,000
steps in 1,200 cycles of stall       299 or more   1,200 / interval - 1 or more       299
watchdog, ``workload``               150,000       32,768 steps + 12,000              143,072
watchdog, ``chain``                  120,000       24,576 steps + 12,000              110,304
watchdog, ``core_reset``             90,000        17,384 steps + 12,000              81,536
watchdog, two-pass runs              90,000        16,384 steps + 12,000              77,536
watchdog, other runs                 60,000        8,192 steps + 12,000               44,768
==================================== ============= ================================== =========

Until the capability register has been read, the watchdog allows the
12,000 cycles alone. The step latency limit of 16 cycles and the overhead
limit of 320 cycles come from the interface specification and do not depend
on the multiplier count.

Figures
-------

The runs used the sign-off command with ``--only bench,coverage,mutants`` on
four threads. The mutant verdicts are the same for all 50 mutants, and so is
the list of seven survivors in mutants-1. Only the run named as catching a
mutant differs for 18 of them. That name also changed between two runs of the
new bench (``ring_reset`` in one, ``test_mode`` in the other, where
``run_change`` was named before), so it follows the order in which failing
runs end rather than what they check.

============================ ======================== ========================
Figure                       Before (d59349f)         After
============================ ======================== ========================
mutants, all modules         27 of 30 (90%)           27 of 30 (90%)
mutants, control             16 of 20 (80%)           16 of 20 (80%)
line coverage                99.07%                   99.07%
branch coverage              98.81%                   98.81%
step latency                 15 cycles                15 cycles
pass cycles                  33,041                   33,041
pass overhead                273 cycles               273 cycles
multipliers                  16                       16
============================ ======================== ========================

The four-state simulator passed all 12 runs as well, and the workload run
printed::

    [39] workload: capability register reads 16 multipliers
    [39] workload: step interval 4 cycles, 32768 cycles of steps a pass
    [132972] workload: pass overhead 273 cycles

Bad capability values
---------------------

A scratch copy of the RTL outside the repository had the capability
register's read value changed from ``MULTS`` to 12, with ``MULTS`` left at 16.
In the four-state simulator every one of the 12 runs failed at core cycle 39,
before any pass. The workload run printed::

    [39] workload: capability register reads 12 multipliers
    BENCH FAIL: capability register reads 12, which does not divide the 64 slice products of a step (core cycle 39)
    [39] workload: 0 steps measured, 0 result beats checked
    BENCH FAIL: 1 checks failed

A second copy reported 8. The bench derived the longer interval and then
failed every run at the first step after the first of a pass, because the
tile still steps every 4 cycles::

    [39] workload: capability register reads 8 multipliers
    [39] workload: step interval 8 cycles, 65536 cycles of steps a pass
    BENCH FAIL: step 1 of a pass read 4 cycles after the step before it (core cycle 816)

Neither copy is part of the repository.

Not checked
-----------

No tile with another multiplier count can be built, since the RTL accepts only
16. The derived limits at 8 or 32 multipliers were therefore never run. The
allowances do not scale with the count, because fills, drains and resets take
the same time at any count.

Commands
--------

From the root of the work tree, with ``FILES12`` and ``FILES8`` holding the
paths of the two scratch copies' RTL in the order of ``design.json``::

    signoff run signoff/soapberry_tc.toml --only bench,coverage,mutants -j 4 --out /var/cache/soapberry/tbwork/fn-before
    signoff run signoff/soapberry_tc.toml --only bench,coverage,mutants -j 4 --out /var/cache/soapberry/tbwork/fn
    signoff run signoff/soapberry_tc.toml --only bench,coverage,mutants -j 4 --out /var/cache/soapberry/tbwork/fn-final
    taskset -c 0-3 make bench-sim BUILD=/var/cache/soapberry/tbwork/sim-final
    taskset -c 0-3 make bench-sim BUILD=/var/cache/soapberry/tbwork/sim-cap12 RTL_FILES="$FILES12"
    taskset -c 0-3 make bench-sim BUILD=/var/cache/soapberry/tbwork/sim-cap8 RTL_FILES="$FILES8"

The first ran on commit d59349f. The second ran on the bench change before
two of its comments were reworded, and the rest on commit 46c4640. The figures
in the table are those of fn-before and fn-final.
