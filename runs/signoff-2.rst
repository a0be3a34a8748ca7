signoff-2: whole sign-off from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 8e26c08, with an empty build
folder: synthesis, every layout stage to the GDS, the sign-off command in both
modes, and the project's own checks. The clone stood outside the project's
usual place, so the lock check had no locked folder to compare and printed
N/A. Of the sign-off checks, 26 passed and two failed:

::

    FAIL  gatesim      13 of 24 items passed, 866 s
            fail synth/test=workload: fails from seed1: BENCH FAIL: step 1 of a pass read
            0 cycles after the step before it (core cycle 0) ...
    SIGNOFF FAIL soapberry_tc (not signed off): 26 passed; failed: gatesim, record

Of the project's own checks, the reset, clock and floorplan checks passed and
the scan shift check could not run, because the scan chain record is written
by the placed-design export, which ``make final`` does not build.

Figures
-------

=============================== ========================================
Figure                          Value
=============================== ========================================
setup, worst over modes         +50.7 ps
hold, worst over modes          +9.2 ps
clock latency, skew (sign-off)  316 ps, 31 ps
skew, insertion (clock report)  58.6 ps, 332.0 ps
hold buffers, SLVT              3.19%, 10.64% of cells
power at the workload           149.7 mW, of which 136.0 mW in macros
static drop                     VDD 1.87%, VSS 2.28% (limit 3%)
DRC                             no marker in judged rules; 83,269 in 13
                                rules that stock blocks also break
router violations               0
mutants                         90% over all modules, 80% in control
coverage                        99.1% of lines, 98.8% of branches
=============================== ========================================

The macro power is the Liberty views' own figure with the specification's 3 mW
and 2 mW a macro added on top, so the power and the drop rest on abstract
models and are estimates. The worst VSS drop lies at the east end of the south
arm, the farthest point from a VSS bump.

Causes and fixes
----------------

The gate-level runs from a random start failed at core cycle 0: the bench's
macro models logged the reads that the random state made before the first
reset reached the tile, and two of them in one cycle looked like steps. The
models now log accesses only once reset has acted, as their own checks
already did. All runs on the synthesized netlist then passed from three random
starts and from all ones.

The record check failed because no figures were recorded yet. The next whole
run records them with ``--record``. The sign-off target now builds every layout
stage, so the scan chain record exists when the scan shift check runs.
