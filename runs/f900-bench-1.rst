f900-bench-1: the locked testbench at 1.111 ns, and a probe with one wait more
===============================================================================

The speed grade's sign-off runs the locked testbench with ECO 1's locked
patch on the patched copy, at the speed grade's period. Every one of the
twelve runs failed at the same place, on the RTL and on both netlists::

   [0] stall: start, core_clk 1.111 ns, ring_clk 5.000 ns
   [17] stall: out of reset
   BENCH FAIL: ring_out is 00, expected c0 (mask ff) (core cycle 29)

With no passing run, coverage, mutants, power, the drop and the goals that
read the testbench's figures could not be measured either.

Cause
-----

The testbench's initial reset raises ``ring_rst_n`` at a falling edge of
``ring_clk``, raises ``core_rst_n`` at the next falling core edge, waits four
core cycles and then starts its first ring frame, the capability read. A
monitor of the ring pins in the four-state simulator (run ``ring_reset``)
gave the start byte's arrival at each period. ``ring_rst_n`` rises at
15.3 ns, and the ring clock rises at 17.8, 22.8 and 27.8 ns:

=========== ========================= ======================= ======================
Core period First frame queued        Start byte sampled      Run
=========== ========================= ======================= ======================
1.25 ns     after the 20.3 ns edge    27.8 ns, third edge     passes
1.2 ns      before the 20.3 ns edge   22.8 ns, second edge    fails at core cycle 27
1.15 ns     after the 20.3 ns edge    27.8 ns, third edge     passes
1.111 ns    before the 20.3 ns edge   22.8 ns, second edge    fails at core cycle 29
=========== ========================= ======================= ======================

The queued byte reaches ``ring_in`` at the next falling ring edge, 20.3 or
25.3 ns, and the tile samples it at the rising edge after that.

The interface specification says that the ring side leaves reset at the
second rising edge of ``ring_clk`` after ``ring_rst_n`` rises, that a start
byte sampled at that edge or earlier is dropped with its frame, and that
one sampled at the third edge or later is taken. The tile does exactly
this: its reset synchronizer releases the ring node after the second edge,
and the node's input register is cleared at that edge. The testbench's ring
model drops a byte only in reset and at the first edge after it
(``ring_high_edges == 1``), so it expects the frame back and fails when the
tile drops it. At 1.25 ns the four core cycles happen to end after the
falling ring edge at 20.3 ns, and at 1.111 ns they end before it. The testbench counts the wait in core
cycles where the specification counts ring edges.

The testbench is locked, so it stays as it is, and the speed grade's bench,
gate simulation, coverage, mutants, power, drop and bench goals stand open in
``tb/pending`` with this reason. The tile is not changed: taking a start
byte at the second edge would break the specification on every tile.

A second fault of the testbench shows behind the first. With its model
corrected to drop the byte at the second edge as well, the run still fails,
now with ``no ring frame back for header 80 (core cycle 75)``, because its
ring master does not send a dropped frame again.

Probe
-----

``tests/grade/ring_wait.patch`` adds one line to a copy of the patched
testbench: ``ring_tick(1)`` at the end of the initial reset, so that the
first start byte is sampled at the third ring edge at either period. At
1.25 ns the frame goes out at the same ring edge as before. ``make
grade-probe`` runs the sign-off command on ``signoff/soapberry_tc_f900_probe.toml``,
which is the speed grade's configuration with the bench read from that copy,
and only on the checks that rest on the bench, with placement for the
outline goal. It ran on the layout of run f900-close-1:

=============================== ============================================
Check                           Result with the corrected copy
=============================== ============================================
bench                           16 of 16 items, all 12 runs pass at 1.111 ns
gate simulation                 24 of 24, synthesized and final netlists
coverage                        99.07% of lines, 98.82% of branches
mutants                         93.3% of all, 80% in control logic
power at the workload           169.0 mW, 152.6 mW of it in the macros
static drop                     VDD 2.16%, VSS 2.29%
step latency                    15 cycles
multipliers                     16
pass                            33,041 cycles, 36,708.6 ns, overhead 273
outline                         52,670 um2
=============================== ============================================

The six mutant survivors are those of the released tile (0, 16, 92, 95, 97
and 101). The twelve runs also passed with the corrected copy in the
four-state simulator at 1.111 ns, and ``ring_reset`` at 1.2 and 1.25 ns.

This is no sign-off of the speed grade. Its own configuration keeps the
locked testbench and stays open on these checks until the testbench is
corrected. The probe shows only that the tile meets the released tests at
1.111 ns once the first frame waits for the ring to leave reset.
