m32-signoff-1: first whole sign-off of the derivative
=====================================================

The derivative's layout of run m32-trial-1 (side 243.54 um) was signed off
twice, both times with the sign-off command at ``-j 8``, and then checked by
the project's own five steps.

First run
---------

A scratch configuration equal to ``signoff/soapberry_tc_m32.toml`` at
patience 3 ran on commit 2e657a9's layout in 23 minutes and ended::

    SIGNOFF FAIL soapberry_tc_m32 (not signed off): 27 passed; failed: gatesim, record; ...

The record check had no figures of the derivative yet. The gate-level runs
failed 22 of 24 items, every run but ``test_mode`` from one of the three
random starts (seed 2) on both netlists::

    BENCH FAIL: unexpected result beat 4d768ab9...a6 (core cycle 1), after: FIGURE step_latency_cycles 0

The locked testbench takes any result beat with ``res_valid`` and
``res_ready`` high, from the first core edge on, while the core reset pin
has been low for one edge only. The interface holds the ports closed from
the third edge after ``core_rst_n`` falls, and the sign-off command asks a
bench to judge no output before reset has acted. From that start the
derivative's netlists come up with ``res_valid`` high, the released tile's
did not, and every run passes from the other two random starts and from all
ones. The design is left as it is, and the item is listed in ``tb/pending``
against the locked bench.

The RTL comparison left 1,975 of 26,805 compare points on random cycles,
because its second proof pass ran into its time limit (run rtl-reach-1).
The derivative's configuration now has patience 10 (commit 4dae7fb).

Record run
----------

``signoff run signoff/soapberry_tc_m32.toml --record -j 8`` on the same
layout, with the configuration of commit 4dae7fb, took 23 minutes, wrote 17
figures to ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN soapberry_tc_m32 (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL comparison now left 645 points on random cycles. The project's own
steps passed on the same layout (``make DESIGN=soapberry_tc_m32`` with the
run's SPEF):

========================== =====================================================
Step                       Result
========================== =====================================================
sign-off command           SIGNOFF OPEN, gatesim listed in ``tb/pending``
scan shift                 51 passed, 0 failed over 17 chains and 8,056 flip-flops
reset from unknown state   RTL and netlist, 4 passed each
clock report               6 passed: skew 62.5 ps, insertion 345.8 ps, hold
                           buffers 3.48%, SLVT 6.86%
floorplan and scan         28 passed, 0 failed
hand-off views             3 passed; models within 5 ps of flat timing at 22
                           port ends in each view
========================== =====================================================

================================== ======================= =================
Figure                             soapberry_tc_m32        Limit
================================== ======================= =================
setup at SS, func and shift        +69.2 ps, +204.5 ps     >= 0
hold at FF and SS, both modes      +10.0 ps, +18.5 ps      >= 0
skew, insertion (clock report)     62.5 ps, 345.8 ps       80 ps, 350 ps
hold buffers, SLVT                 3.48%, 6.86%            10%, 28%
static drop                        2.77% (19.4 mV, VSS)    3%
power at the workload              161.4 mW, 136.1 in the  
                                   macros
step latency, pass                 13 cycles, 16,657       16, 16,704
pass overhead                      273 cycles              320
cells after synthesis, placed      51,842, 72,389          96,000
coverage, lines and branches       99.08%, 98.82%          90%
mutants, all and control           90%, 75%                86.7%, 70%
die                                59,311.73 um2           at freeze
DRC, router violations             0, 0                    0
================================== ======================= =================

The insertion delay is the closest figure to its limit: 4.2 ps under 350 ps,
at ``u_acc_banks.step_tag_q[9]`` in the corner's south strip, against 22.7 ps
of margin in the released tile. The worst drop is on VSS at the south arm's
east edge, 43 um from the nearest VSS bump of the 40 um lattice that the
released tile assumes.

Four new mutants survive. Survivor 25 moves the pass end by one edge
(``TAIL_WRITE``), which the locked bench does not time exactly, and
survivor 96 inverts the clock enable of slot 13, the lowest slot, which
only a step with 14 distinct limbs reaches. Survivors 17 and 102 are the
test and force pins of clock gates, and 0, 92, 95 and 98 are those of the
released tile (run mutants-1). A directed top-level bench now answers 25
and 96: its ``low_slot`` run puts the deciding term of a rounding tie into
slot 13, and its ``timing`` run holds the pass end, the chained pass's first
read and the first result beat to exact cycles. Both mutants, applied by
hand, fail it, and the derivative's configuration lists it as an extra
bench, which the mutants check counts outside release runs (28 of 30 and 16
of 20 caught with it).

The drop of the placed design before routing is checked on the same
placement in run m32-drop-1.
