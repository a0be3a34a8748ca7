ci-time-1: CI alone with the speed grade's stream
====================================================

``env -u HOME .ci/run`` ran from a clean clone of commit 16420d0 with an
empty build folder, with nothing else on the machine (15 cores). It passed
17 of 17 steps in 703 s (11 minutes 43 seconds). The three streams ran side
by side, and the released tile's stream was the last to end:

==================== ================= ======= ============= ============== ===============
Stream               Function checks   Place   Equivalence   Early run      Floorplan
==================== ================= ======= ============= ============== ===============
``soapberry_tc``     360 s             86 s    21 s          205 s          10 s
``soapberry_tc_m32`` 262 s             105 s   26 s          178 s          16 s
``soapberry_tc_f900`` 367 s            90 s    \-            196 s          11 s
==================== ================= ======= ============= ============== ===============

The shared steps (model check, unit benches and design descriptions) took
19 s before the streams.

The same run on commit e037992, release 1.3's documentation head after the
whole sign-off, passed 17 of 17 steps in 697 s (11 minutes 37 seconds),
alone, with the released tile's stream again the last to end (349, 80, 20,
216 and 13 s). The commits between 16420d0 and e037992 change the
documents, the run records and the input-hash renewal of the make include
only. The speed grade's function checks now run the
whole bench, coverage and mutants at 1.111 ns, where on commit f78a791 they
stopped at the first failed run.

The ECO designs' function checks no longer run in CI. On f78a791 they ran
last, behind their base designs' streams, and CI's own run of that commit
took 1,449 s. Their time alone on this commit was not measured; the
released tile's function checks, which they repeat on the patched copy,
took 360 s here, so CI with them would end near 18 minutes.
