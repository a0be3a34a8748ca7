signoff-6: both designs from one clean checkout
===============================================

``make signoff`` built both designs from a fresh clone beside the locked
limits, with an empty build folder, and signed them off. It builds the two
layouts side by side and then runs the two sign-off commands one after the
other at ``-j 8``, each design's own five checks beside the next command.

First try
---------

The first try, on commit adb13ed, failed the lock check of both designs::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 50 locked files are missing or changed: tests/cases/README.rst

The directed bench's commits had described their new case in the locked
description of the bench cases. Commit 00e7e5e restores that file from the
lock and moves the description into the case's generator. The try was
stopped during the derivative's sign-off, and every other check of the
released tile had passed.

Run
---

The second try built commit 00e7e5e in 51 minutes. Both layouts came out the same as in
runs signoff-5 and m32-signoff-1, and the commands ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN soapberry_tc_m32 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held 19 figures of each design to ``runs/signoff.csv``, and
the goals check passed the released outline at 52,670 um2. The derivative's
gate-level simulation fails from one random start, as in run m32-signoff-1,
and is listed in ``tb/pending`` against the locked bench, so its command step
counts as failed. The last line was::

    signoff: 1 of 12 steps failed

========================== ============================ ============================
Step                       soapberry_tc                 soapberry_tc_m32
========================== ============================ ============================
sign-off command           SIGNOFF PASS                 SIGNOFF OPEN (gatesim)
scan shift                 51 passed over 6,473 flops   51 passed over 8,056 flops
reset from unknown state   RTL and netlist pass         RTL and netlist pass
clock report               6 passed                     6 passed
floorplan and scan         28 passed                    28 passed
hand-off views             3 passed                     3 passed
========================== ============================ ============================

================================== ======================= =======================
Figure                             soapberry_tc            soapberry_tc_m32
================================== ======================= =======================
setup at SS, func and shift        +55.7 ps, +189.7 ps     +69.2 ps, +204.5 ps
hold at FF and SS                  +11.4 ps, +16.1 ps      +10.0 ps, +18.5 ps
skew, insertion (clock report)     54.2 ps, 327.3 ps       62.5 ps, 345.8 ps
hold buffers, SLVT                 3.06%, 11.87%           3.48%, 6.86%
static drop, VDD and VSS           1.92%, 2.05%            2.25%, 2.77%
power at the workload              150.1 mW                161.4 mW
step latency, pass cycles          15, 33,041              13, 16,657
pass overhead                      273                     273
cells after synthesis, placed      34,700, 48,395          51,842, 72,389
RTL comparison, random points      343 of 22,056           645 of 26,805
coverage, lines and branches       99.07%, 98.82%          99.08%, 98.82%
mutants, all and control           93.3%, 80%              93.3%, 80%
die                                52,670 um2              59,311.73 um2
================================== ======================= =======================

Every figure of the released tile equals run signoff-5's but the mutant
share, whose draw moved with the RTL's text (run m16-recheck-1). Every
figure of the derivative equals run m32-signoff-1's but the mutant share,
which now counts the directed bench. The released tile's RTL comparison
finished its second proof pass and kept its 343 points.

Not checked in this run: the drop of the placed designs before routing
(run m32-drop-1), which no whole sign-off runs.
