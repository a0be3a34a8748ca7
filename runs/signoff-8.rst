signoff-8: release 1.1 of both designs
======================================

Run m32-tree-1 changed the derivative's clock tree, which moved its setup
and hold slack by more than the 2% that the record check allows. The
sign-off command refuses to write the record in a release run, so run
signoff-8 has two parts.

Record
------

The first try, ``make signoff SIGNOFF_FLAGS="--release --record"`` on commit
3c677e9, built both layouts and then stopped at the command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A record run of the derivative alone on those layouts, ``signoff run
signoff/soapberry_tc_m32.toml -j 8 --record``, took 23 minutes and ended
``SIGNOFF PASS soapberry_tc_m32: 28 passed``. Commit 9c3fd1a holds the
figures that it wrote into ``runs/signoff.csv``:

======================= ============== ==============
Figure                  Before         Recorded
======================= ============== ==============
setup slack             +69.2 ps       +39.2 ps
hold slack              +10.0 ps       +11.0 ps
cell area               9,489.3 um2    9,519.0 um2
power                   161.4 mW       161.6 mW
wire length             640,513 um     636,568 um
timed endpoints         44,672         44,675
======================= ============== ==============

The released tile's layout came out byte for byte that of run signoff-7, so
its record stands.

Release
-------

``make signoff SIGNOFF_FLAGS=--release`` then built both designs from a
fresh clone of commit 9c3fd1a beside the locked limits, with an empty build
folder, in 45 minutes. Both layouts came out byte for byte those of the
record part (routed DEF), and the run ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 0 of 12 steps failed

========================== ============================ ============================
Step                       soapberry_tc                 soapberry_tc_m32
========================== ============================ ============================
sign-off command           SIGNOFF PASS                 SIGNOFF PASS
scan shift                 51 passed over 6,473 flops   51 passed over 8,056 flops
reset from unknown state   2 passed                     2 passed
clock report               6 passed                     6 passed
floorplan and scan         28 passed                    28 passed
hand-off views             4 passed (name check 13)     4 passed (name check 13)
========================== ============================ ============================

================================== ======================= =======================
Figure                             soapberry_tc            soapberry_tc_m32
================================== ======================= =======================
setup at SS, func and shift        +55.7 ps, +189.7 ps     +39.2 ps, +167.3 ps
hold at FF and SS                  +11.4 ps, +16.1 ps      +11.0 ps, +16.3 ps
skew, insertion (clock report)     54.2 ps, 327.3 ps       59.3 ps, 329.7 ps
hold buffers, SLVT                 3.06%, 11.87%           3.20%, 10.73%
static drop, VDD and VSS           1.92%, 2.05%            2.25%, 2.77%
power at the workload              150.1 mW                161.6 mW
step latency, pass cycles          15, 33,041              13, 16,657
pass overhead                      273                     273
cells after synthesis, placed      34,700, 48,395          51,842, 73,007
RTL comparison, random points      343 of 22,056           647 of 26,805
coverage, lines and branches       99.07%, 98.82%          99.08%, 98.82%
mutants, all and control           93.3%, 80%              90%, 75%
die                                52,670 um2              59,311.73 um2
================================== ======================= =======================

Every figure of the released tile equals run signoff-7's. Against run
signoff-7 the derivative moved only where run m32-tree-1 changed its tree:
insertion delay 345.8 to 329.7 ps, skew 62.5 to 59.3 ps, setup +69.2 to
+39.2 ps (func) and +204.5 to +167.3 ps (shift), hold at FF +10.0 to +11.0 ps
and at SS +18.5 to +16.3 ps, hold buffers 3.48 to 3.20%, SLVT 6.86 to 10.73%,
placed cells 72,389 to 73,007, power 161.4 to 161.6 mW and VSS drop 2.766 to
2.769%. The setup loss comes from the timing repair, which left a chain of
full adders on a multiplier's product adder, as run m32-tree-1 explains. At
the release bars the derivative's extra bench does not count, so its mutant
share is that of the locked testbench, with the survivors 0, 17, 25, 92, 95,
96, 98 and 102, as in run signoff-7.

Not checked in this run: the drop of the placed designs before routing (run
m32-drop-1), which no whole sign-off runs, and has not been repeated on the
derivative's new tree.
