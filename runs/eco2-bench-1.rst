eco2-bench-1: revision 2's busy in the RTL and the testbench
=============================================================

On revision 1, status bit 0 (busy) is 1 only while a pass runs. A driver
that reads busy = 0 and queued = 0 and then resets the core can lose the
rest of a drain, or the beats that the result port still holds after the
last drain read (design review case 39, where ``d[31][20]`` to ``d[31][31]``
are lost). Revision 2 keeps busy at 1 while a pass runs, while the
accumulator is drained, and while a beat read from the accumulator has not
been taken at the result port. Register 3 reads 0x02. Everything else is
revision 1's.

``eco/eco2/rtl.patch`` applies without fuzz after ECO 1's patch. The result
port gives the sequencer a flag for a nonzero in-flight count
(``drain_pending``), and the sequencer's busy term is
``ACC_RUNNING | ACC_DRAINING | drain_pending``. The ring node's revision
constant is 0x02. The in-flight count rises with the last drain read, one
edge before the state leaves ``ACC_DRAINING``, so busy has no gap at the end
of a drain. The state moves from ``ACC_RUNNING`` to ``ACC_DRAINING`` at the
edge that ends the pass, so there is none between a pass and its drain
either. No register is added. The resynthesized copy
(``make DESIGN=soapberry_tc_f900b_eco2 synth``) has 6,473 registers, as base
B's synthesis does, and ``eco/eco2/registers`` names the three whose next
state changes: ``u_sequencer.status_q[0]``, ``u_ring.low_nibble[0]`` and
``u_ring.low_nibble[1]``. All three stand under these names in both
netlists.

Bench changes
-------------

``eco/eco2/bench.patch`` applies after ECO 1's bench patch. The sign-off
takes twelve runs, so each new test follows a released run that had none,
after that run's own end checks, and starts with a core reset of its own.
Each also runs alone with ``+test=NAME``, and the design description keeps
the twelve released runs.

=================== ==================== ===================================================
Test                Run                  Checks
=================== ==================== ===================================================
``busy_drain``      ``numeric``          A pass with HOLD, then a PASS with ACC = 0, which
                                         drains the held D before its C is loaded and runs.
                                         Busy must read 1 over the drain of the held D and
                                         over the drain after the second pass, which has no
                                         HOLD. ``res_ready`` is high 25% of the time in
                                         both drains, which then take about 1,000 cycles.
                                         After both, the status must read 0x20.
``busy_last_beats`` ``lead``             A pass without HOLD whose drain stops with 252
                                         beats taken. The bench then holds the last four
                                         beats for 40 ring cycles each and takes them one at
                                         a time. Meanwhile it reads the status in a loop, as
                                         the SM's driver does, and resets the core at the
                                         first read with busy and queued both 0. At that
                                         read all 256 beats must have been taken, after all
                                         four holds. The status must then read 0x00.
``busy_core_reset`` ``core_reset_short`` Two passes without HOLD, each with the result port
                                         held, after beat 100 (mid-drain) and after beat
                                         253, when every drain read is done and only the
                                         port's three beats are left. While the port is
                                         held, the status must read 0x11. A core reset with
                                         the port still held must give 0x00 during the
                                         reset and after it, and no beat may be offered
                                         after it.
``revision``        ``ring``             ECO 1's test, now with 0x02. It first reads
                                         register 3, prints ``FIGURE revision N`` with the
                                         value read, and fails unless it is 2.
=================== ==================== ===================================================

The status word reaches the ring node at most six ring cycles behind the
core, so ``busy_drain`` defines the reads that count for a drain as follows.
Each read notes the core cycle at which its header is queued and the one at
which its frame has come back. The node samples the status between the two.
A read counts when it was queued at least seven ring cycles (32 core
cycles at 1.111 ns, 28 at 1.25 ns) after the drain's first beat was taken,
and came back before its last beat was taken. Every counted read must show
busy, and a drain with fewer than four counted reads fails. The reads that
were sent earlier may show the status from before the drain, which for a
held D is busy = 0 on both revisions.

The bench prints the revision figure from ``revision`` alone, so the
sign-off takes ``bench_revision`` from the ``ring`` run, whose figures line
reads::

    figures: bench_pass_cycles=33041 bench_multipliers=16 bench_step_latency_cycles=15 bench_revision=2

Failures on revision 1
----------------------

``make DESIGN=soapberry_tc_f900b_eco2 bench-eco2-checks`` runs the four
tests alone on three copies of the RTL at 1.111 ns: revision 2 (the
twice-patched copy), revision 1 (``rtl/`` with ECO 1's RTL patch alone),
and revision 2 with ``tests/eco2/no_in_flight.patch``, which drops
``drain_pending`` from the busy term. Every test passes on revision 2. Each
fails on revision 1, with these first failures::

    busy_drain: BENCH FAIL: drain of a held D ahead of a PASS with ACC = 0: status reads 14 from 42 cycles after the first beat, busy expected (42 of 42 reads) (core cycle 34616)
    busy_drain: BENCH FAIL: drain after a pass without HOLD: status reads 20 from 38 cycles after the first beat, busy expected (44 of 44 reads) (core cycle 68443)
    busy_last_beats: BENCH FAIL: busy and queued read 0 (status 10) with 43 of 256 beats of D taken (core cycle 33650)
    busy_core_reset: BENCH FAIL: result port held after beat 100: status reads 10, expected 11 (core cycle 33771)
    busy_core_reset: BENCH FAIL: result port held after beat 253: status reads 10, expected 11 (core cycle 67764)
    revision: BENCH FAIL: ring_out is 41, expected 42 (mask ff) (core cycle 74)
    revision: BENCH FAIL: revision figure: register 3 reads 01, expected 02 (core cycle 75)

On revision 1 busy falls as the pass ends, so every counted read of both
drains shows busy = 0, and the driver of ``busy_last_beats`` resets the core
at beat 43. The ``revision`` run alone fails 18 checks, each a register 3
read, and prints ``FIGURE revision 1``.

Some sub-checks cannot fail on revision 1, because revision 1 already
behaves as revision 2 there, and they stay as regression checks: the status
of 0x00 during and after the core resets of ``busy_core_reset``, with no
beat offered after them, the status of 0x20 after both drains of
``busy_drain``, and the status of 0x00 after the driver's reset in
``busy_last_beats``. Each test also holds checks that do fail there, so
every test fails on revision 1.

The in-flight mutant fails ``busy_last_beats`` as design review case 39
describes. The state leaves ``ACC_DRAINING`` when the first held beat is
taken and the last read issues, and the driver resets the core with three
beats still at the port::

    busy_last_beats: BENCH FAIL: busy and queued read 0 (status 10) with 253 of 256 beats of D taken (core cycle 34077)
    busy_core_reset: BENCH FAIL: result port held after beat 253: status reads 10, expected 11 (core cycle 67791)

It passes the hold after beat 100 in ``busy_core_reset``, where the drain
reads are not done. The target's last line was::

    bench-eco2-checks: 0 of 10 runs not as expected

With a comment-only change of the sequencer in place of the mutant
(``ECO2_MUTANT=`` a patch that rewords the busy label), the two mutant runs
passed and the target failed, as it must::

    bench-eco2-checks: mutant busy_last_beats: passed, WRONG
    bench-eco2-checks: mutant busy_core_reset: passed, WRONG
    bench-eco2-checks: 2 of 10 runs not as expected
    make: *** [Makefile:253: bench-eco2-checks] Error 1

Whole bench
-----------

``make DESIGN=soapberry_tc_f900b_eco2 bench-sim`` passed all twelve runs at
1.111 ns and with ``CORE_PERIOD_NS=1.25``, and ``make
DESIGN=soapberry_tc_f900 bench-sim``, revision 1 with ECO 1's bench, passed
all twelve at 1.111 ns. The core cycles at the end of each run:

==================== ================= ================= =================
Run                  revision 1,       revision 2,       revision 2,
                     1.111 ns          1.111 ns          1.25 ns
==================== ================= ================= =================
``workload``         132,997           132,997           132,992
``numeric``          66,915            135,495           135,494
``random``           67,399            67,399            67,418
``lead``             68,027            102,707           102,610
``stall``            168,422           168,422           168,370
``chain``            102,051           102,051           101,870
``core_reset``       73,863            73,863            73,710
``core_reset_short`` 4,951             72,855            72,746
``ring_reset``       34,290            34,290            34,262
``ring``             35,935            35,958            35,790
``run_change``       41,313            41,313            41,126
``test_mode``        34,389            34,411            34,390
==================== ================= ================= =================

In ``busy_drain`` 46 and 44 reads counted at 1.111 ns, and 52 and 50 at
1.25 ns, none without busy. Pass cycles (33,041), step latency (15 cycles)
and the multiplier count (16) are those of revision 1.

``signoff run signoff/soapberry_tc_f900b_eco2.toml --only
lock,design,bench -j 4`` passed lock (3 of 3), design (14 of 14) and bench
(16 of 16) in Verilator, with the figures above and 17.4 s of simulation
for all twelve runs, against a limit of 40 s together. With ``--only
coverage,mutants -j 4`` it passed both:

============================ ================= =================
Figure                       ``soapberry_tc``  revision 2
                             (signoff-11)
============================ ================= =================
line and branch coverage     99.07%, 98.82%    99.34%, 99.12%
mutants, all and control     93.3%, 80%        93.3%, 80%
survivors                    0, 16, 92, 95,    0, 16, 92, 95,
                             97, 101           97, 101
============================ ================= =================

Changed checks of revision 1
----------------------------

Only the register 3 checks expect a new value. The ring model's value of
register 3, with which it compares every data byte of a register 3 read,
and the constant of the ``ring`` run's "revision register" and "revision
register after a write" reads and of every read in ``revision`` are now
0x02. ECO 1's bench on revision 2 passes eleven runs and fails ``ring``
with 20 checks, every one a register 3 read. Its first failures::

    BENCH FAIL: ring_out is 42, expected 41 (mask ff) (core cycle 132)
    BENCH FAIL: revision register: register 3 reads 02, expected 01 (core cycle 134)

No released status check expects a new value, but one takes longer. In
``test_mode``, "status after the pass in test mode" polls the status right
after the last beat is taken. On revision 2 its first read still shows busy
(0x11), because the status crosses up to six ring cycles behind, and its
second read gives 0x10. That is the run's 22 extra cycles. The ``ring`` run's
23 extra cycles are the revision figure's read. Every other released run
before its new test takes exactly as many cycles as on revision 1.

Synthesis
---------

``make DESIGN=soapberry_tc_f900b_eco2 synth`` synthesized the twice-patched
copy in 25 s: 35,642 cells with 6,473 registers, against 35,600 and 6,473
for base B (``make DESIGN=soapberry_tc_f900b synth`` in the same build
folder). The cell count moved in every unit, by up to 125 cells in the
multiplier array, so the resynthesized netlist differs from base B's far
beyond the three cones. Its estimate met the period by 2 ps, against 24 ps
for base B. The netlist is ``build/f900b/eco2/synth/soapberry_tc.v``, from
which the layout ECO takes the cones of the three registers.

Not checked
-----------

No gate-level simulation of the new tests has run, since ECO 2 has no
layout yet. The derivative has no revision 2, so the new tests ran at 16
multipliers only. ``busy_drain`` was not run on the in-flight mutant, and
the target does not expect a result there, since the drain state covers
most of the drain. Each bench run used one seed.
