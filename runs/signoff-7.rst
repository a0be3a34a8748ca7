signoff-7: both designs at the release bars, before the tree change
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` built both designs from a fresh
clone of commit b8ba123 beside the locked limits, with an empty build
folder. The commit holds the testbench's arming fix (run bench-arm-1) and the
hand-off views under each design's name (run m32-handoff-1), but not yet the
derivative's clock tree change of run m32-tree-1. It took 55 minutes and
ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 0 of 12 steps failed

Both layouts came out the same as in run signoff-6, and every figure equals
that run's, so the record check passed 19 of 19 figures of each design
without ``--record``. Gate-level simulation of the derivative passed all 24
items, and ``tb/pending`` held only its locked rows. At the release bars the
derivative's extra bench does not count, so its mutant share was 90% over
all modules and 75% in control logic (bars 86.7% and 70%), with the
survivors 0, 17, 25, 92, 95, 96, 98 and 102.

========================== ============================ ============================
Step                       soapberry_tc                 soapberry_tc_m32
========================== ============================ ============================
sign-off command           SIGNOFF PASS                 SIGNOFF PASS
scan shift                 51 passed                    51 passed
reset from unknown state   2 passed                     2 passed
clock report               6 passed                     6 passed
floorplan and scan         28 passed                    28 passed
hand-off views             4 passed (name check 13)     4 passed (name check 13)
========================== ============================ ============================

The derivative's insertion delay stayed at 345.8 ps, 4.2 ps under its limit,
which run m32-tree-1 addresses. This run is not the release.
