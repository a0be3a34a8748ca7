signoff-9: release 1.2 of both designs and both ECOs
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` built both frozen designs and both
ECO designs from a fresh clone of commit ecd672e beside the locked limits,
with an empty build folder, in 92 minutes. The record runs of eco1-tile-1
and eco1-m32-1 had written the ECO designs' figures into
``runs/signoff.csv`` first, since the sign-off command writes no record in a
release run.

The two frozen layouts came out byte for byte those of release 1.1 (run
signoff-8), and each ECO layout that of its record run (routed DEF, with the
lines that name the build folder left out). The run ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 0 of 24 steps failed

========================== ================= ================= ================= =================
Step                       soapberry_tc      soapberry_tc_eco1 soapberry_tc_m32  soapberry_tc_m32
                                                                                 _eco1
========================== ================= ================= ================= =================
sign-off command           SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
scan shift                 51 passed         51 passed         51 passed         51 passed
reset from unknown state   2 passed          2 passed          2 passed          2 passed
clock report               6 passed          6 passed          6 passed          6 passed
floorplan and scan         28 passed         28 passed         28 passed         28 passed
hand-off views             5 passed          5 passed          5 passed          5 passed
========================== ================= ================= ================= =================

The hand-off check now has five parts, with the path check of run
handoff-paths-1 (12 views each, no absolute path) beside the name check (13
items each). The ECO designs' views carry their tile's name.

================================== ================ ================ ================ ================
Figure                             soapberry_tc     soapberry_tc     soapberry_tc     soapberry_tc
                                                    _eco1            _m32             _m32_eco1
================================== ================ ================ ================ ================
setup at SS, func and shift        +55.7, +189.7 ps +55.7, +189.7 ps +39.2, +167.3 ps +39.2, +167.7 ps
hold at FF and SS                  +11.4, +16.1 ps  +11.4, +16.1 ps  +11.0, +16.3 ps  +11.0, +16.3 ps
skew, insertion (clock report)     54.2, 327.3 ps   54.2, 327.3 ps   59.3, 329.7 ps   59.3, 329.7 ps
hold buffers, SLVT                 3.06%, 11.87%    3.06%, 11.87%    3.20%, 10.73%    3.20%, 10.73%
static drop, VDD and VSS           1.92%, 2.05%     1.92%, 2.05%     2.25%, 2.77%     2.25%, 2.77%
power at the workload              150.1 mW         150.1 mW         161.6 mW         161.6 mW
step latency, pass cycles          15, 33,041       15, 33,041       13, 16,657       13, 16,657
cells after synthesis, placed      34,700, 48,395   34,680, 48,404   51,842, 73,007   51,782, 73,015
cells added, removed, moved        \-               13, 4, 0         \-               11, 3, 0
nets rerouted                      \-               42               \-               41
RTL comparison, random points      343 of 22,056    343 of 22,056    647 of 26,805    639 of 26,805
coverage, lines and branches       99.07%, 98.82%   99.07%, 98.82%   99.08%, 98.82%   99.08%, 98.82%
mutants, all and control           93.3%, 80%       93.3%, 80%       90%, 75%         90%, 75%
================================== ================ ================ ================ ================

Every figure of the frozen designs equals run signoff-8's. Each ECO keeps its
base design's figures except for the cells that it changes: placed cells up
by 9 and 8, cell area by 0.9 and 1.0 um2, the derivative's shift-mode setup
slack by 0.4 ps, and the compare points that the RTL comparison leaves to
random cycles on the derivative (639 against 647), which move with each
netlist. The mutant survivors are those of signoff-8 on each base design
(0, 16, 92, 95, 97 and 101 on the released tile, 0, 17, 25, 92, 95, 96, 98
and 102 on the derivative), none of them in the ECO's logic.

Not checked in this run: the drop of the placed designs before routing,
which no whole sign-off runs.
