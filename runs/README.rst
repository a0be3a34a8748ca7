Runs
====

Each row is one run that reached the stage shown. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps of setup uncertainty, in ps.
Hold is at the fast corner. Area is the standard-cell area in um2 without the
macros. A dash means the stage did not give the figure. The record of each
run that decided something is in this folder under the run's name.

============ ================== ======= ======= ====== ======== ===== ======= =========
Run          Stage reached      WNS     TNS     Hold   Overflow DRC   Area    Commit
============ ================== ======= ======= ====== ======== ===== ======= =========
synth-1      synthesis          -75     -2,504  \-     \-       \-    5,056   2dfc951
place-1      detailed placement -4.9    -27.3   \-     \-       \-    \-      2dfc951
route-1      GDS                +51.3   0       +8.8   5 edges  0     6,693   f1b9d1b
signoff-1    sign-off, stopped  +57.4   0       +9.0   \-       \-    \-      6dfdb30
signoff-2    sign-off, all      +50.7   0       +9.2   5 edges  0     6,618   8e26c08
route-2      GDS                +48.4   0       +9.2   0        0     \-      1c3889c
tree-1       GDS                +74.0   0       +8.4   0        0     \-      831cbab
outline-1    GDS                +44.1   0       +7.0   0        0     \-      30936b7
signoff-3    sign-off, all      +55.7   0       +5.7   0        0     6,638   831cbab
signoff-4    sign-off, all      +55.7   0       +5.7   0        0     6,638   5c4fa58
hold-1       GDS, sign-off      +55.7   0       +11.4  0        0     6,641   045e850
             slack
signoff-5    sign-off, stopped  \-      \-      \-     0        0     \-      0403c0e
             (first try)
signoff-5    sign-off, all but  +55.7   0       +11.4  0        0     6,641   3182e90
             crossings (record)
signoff-5    sign-off, release  +55.7   0       +11.4  0        0     6,641   655ff84
m32-synth-1  synthesis          \-      \-      \-     \-       \-    7,328   2e657a9
m32-trial-1  detailed placement -20.8   -24.7   \-     \-       \-    \-      2e657a9
m32-signoff  sign-off, all but  +69.2   0       +10.0  0        0     9,489   2e657a9
-1           gatesim, record
m32-signoff  sign-off, open     +69.2   0       +10.0  0        0     9,489   4dae7fb
-1           on gatesim
             (record)
signoff-6    sign-off, stopped  \-      \-      \-     0        0     \-      adb13ed
             (first try)
signoff-6    sign-off, both     +55.7,  0       +11.4, 0        0     6,641,  00e7e5e
             designs, 1 of 12   +69.2           +10.0                 9,489
             steps failed
m32-tree-1   GDS, sign-off      +39.2   0       +11.0  0        0     9,519   6ecbdc0
             slack and clocks
signoff-7    sign-off, both     +55.7,  0       +11.4, 0        0     6,641,  b8ba123
             designs, release   +69.2           +10.0                 9,489
             bars, 0 of 12
             steps failed
signoff-8    sign-off,          \-      \-      \-     0        0     \-      3c677e9
             stopped (release
             and record)
signoff-8    sign-off, m32      +39.2   0       +11.0  0        0     9,519   3c677e9
             (record)
signoff-8    release 1.1, both  +55.7,  0       +11.4, 0        0     6,641,  9c3fd1a
             designs, 0 of 12   +39.2           +11.0                 9,519
             steps failed
eco1-tile-1  ECO, sign-off      +55.7   0       +11.4  \-       0     6,642   da01f45
             (record)
eco1-m32-1   ECO, sign-off      +39.2   0       +11.0  \-       0     9,520   da01f45
             (record)
signoff-9    release 1.2, both  +55.7,  0       +11.4, 0        0     6,641,  ecd672e
             designs and both   +55.7,          +11.4,                6,642,
             ECOs, 0 of 24      +39.2,          +11.0,                9,519,
             steps failed       +39.2           +11.0                 9,520
f900-close-1 GDS, sign-off       +33.3   0       +11.2  4 edges  0     6,998   4efbfea
             slack
f900-signoff sign-off, record,  +33.3   0       +11.2  \-       0     6,998   96f4552
-1           open on the bench
f900-bench-1 probe, bench-based \-      \-      \-     \-       \-    \-      6cfd607
             checks
signoff-10   release 1.3,       +55.7,  0       +11.4, 0, 0,    \-    6,641,  36279b0
             stopped before the +39.2,          +11.0, 4 edges        9,519,
             ECO designs; the   +33.3           +11.2                 6,998
             speed grade open
             on its bench
bench-ring-1 bench at five core \-      \-      \-     \-       \-    \-      327d05f
             periods, ring
             mutants
handoff-     GDS, sign-off      +20.2   0       +10.7  6 edges  0     6,987   5e776fc
model-1      timing and logic
handoff-     hand-off views     \-      \-      \-     \-       \-    \-      7f3d4ab
model-2      of five designs
f900-        sign-off, record   +20.2   0       +10.7  \-       0     6,987   31ce961
signoff-2    of the speed grade
ci-time-1    CI alone, 17 steps \-      \-      \-     \-       \-    \-      16420d0
ci-time-2    CI alone, 22 steps \-      \-      \-     \-       \-    \-      d132829
signoff-11   release 1.3,       +55.7,  0       +11.4, 0, 0,    0     6,641,  064a533
             five designs       +39.2,          +11.0, 6 edges        9,519,
             signed off         +20.2           +10.7                 6,987
eco2-bench-1 bench, revisions 1 \-      \-      \-     \-       \-    \-      5affa07
             and 2, in-flight
             mutant
f900b-       sign-off, record   +23.9   0       +11.3  10 edges 0     7,093   3c2ebdd
signoff-1    of base B
eco2-        GDS, ECO on base   +39.5   0       +12.1  \-       0     7,093   071537d
layout-1     B's spares (flow
             extraction)
f900b-       sign-off, record   +23.3   0       +11.3  \-       0     7,093   3c2ebdd
signoff-1    of ECO 2
signoff-12   release 1.4, seven +55.7,  0       +11.4, \-       0     \-      5178179
             designs signed off +39.2,          +11.0,
                                +20.2,          +10.7,
                                +23.9,          +11.3,
                                +23.3           +11.3
============ ================== ======= ======= ====== ======== ===== ======= =========

Rows named m32 are of the derivative ``soapberry_tc_m32``, rows named
eco1 of the ECO designs, whose overflow the incremental route does not
report, and rows named f900 of the speed grade ``soapberry_tc_f900`` at
1.111 ns. The speed grade's global route left 4 gcell edges over capacity,
which detailed routing cleared. Its synthesis
met the period by 9 ps at the synthesizer's layout estimate, and its area
there excludes the macros' Liberty area.

The synthesis slack is the synthesizer's own figure with ideal clocks and
wires estimated by fan-out, before any repair. Its layout estimate met the
period by 11 ps.

Seventeen records have no row: m16-recheck-1 shows the released tile's netlist
and function checks unchanged by the derivative's RTL, m32-outline-1 sizes
the derivative's outline at its RTL freeze, m32-drop-1 solves the drop of
both placed designs before routing, checks-1 shows each of the project's own checks
failing once on a bad input, mutants-1 gives the mutant survivors with the
tests that answered them, bench-1 shows the testbench deriving its step
timing from the capability register, mults-1 shows elaboration stopping at a
multiplier count other than 16, scan-en-1 times the scan enable in the
shift mode on the layout of run signoff-4, rtl-reach-1 shows the RTL
comparison's reach moving with the machine's load, bench-arm-1 shows the
testbench's port transfers waiting for the core reset, with gate-level
simulation of both designs and the faults that still fail it,
m32-handoff-1 shows each design's hand-off views under its own name,
handoff-paths-1 shows the hand-off check failing on the absolute paths of
release 1.1's clock reports and passing once they are relative, and
eco1-bench-1 shows the testbench's ECO 1 tests failing on the frozen RTL and
passing on the patched copy, f900-rebuild-1 shows the four released designs
rebuilt byte for byte beside the speed grade, f900-pins-1 shows the
abstract comparison passing on the speed grade and failing on a moved pin,
spares-1 holds base B's spare cells to their place through every stage
and measures them, failing on a moved spare, and mask-layers-1 shows the
mask-layer comparison passing and failing on altered copies of the speed
grade's GDS.

The figures that later whole sign-off runs are held to stand in
``signoff.csv``, written by the record run of signoff-5 for the released
tile, by the record part of signoff-8 for the derivative, and by the record
runs of eco1-tile-1 and eco1-m32-1 for the two ECO designs, by run
f900-signoff-2 for the speed grade, and by the two record runs of
f900b-signoff-1 for base B and ECO 2.
