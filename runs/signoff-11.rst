signoff-11: release 1.3, whole sign-off of five designs
=========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES_EACH=4`` ran from a
fresh clone of commit 064a533 beside the locked limits, with an empty build
folder, from 22:01 to 00:27 on this machine (15 cores, 47 GB). It built the
released tile's, the derivative's and the speed grade's layouts side by
side, then the two ECO layouts, and signed off the first three side by side
at -j 4 each. Each ECO command took the first of the three command slots
that freed (23:05 and 23:09). Memory peaked at 35.3 GB, while the layouts
were built beside the first commands. Each design's own checks passed (0 of 5 failed, and 0 of 6 on the speed
grade). The run ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: soapberry_tc: 0 of 6 steps failed
    signoff: soapberry_tc_m32: 0 of 6 steps failed
    signoff: soapberry_tc_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_m32_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_f900: 0 of 7 steps failed
    signoff: 0 of 31 steps failed

Every layout came out as before. The synthesized netlists, routed DEFs and
routed netlists of the four designs of release 1.2 have the hashes of run
f900-rebuild-1, which are release 1.2's, and the speed grade's routed DEF
is that of its record run f900-signoff-2 (``1f38425e``):

================================== ==============
File                               SHA-256, first 12
================================== ==============
``build/synth/soapberry_tc.v``     3f52d86c868c
``build/pnr/final.def``            e753ee3390ed
``build/pnr/final.v``              41ae8caaf898
``build/m32/synth/...v``           60e32de06bb2
``build/m32/pnr/final.def``        b05fe4a49bd6
``build/m32/pnr/final.v``          907c976339cd
``build/eco1/synth/...v``          a27cdde1fa75
``build/eco1/pnr/final.def``       31beda43ad41
``build/eco1/pnr/final.v``         33907049ecc9
``build/m32/eco1/synth/...v``      0cd8a52563c4
``build/m32/eco1/pnr/final.def``   4d201f454c3f
``build/m32/eco1/pnr/final.v``     1a418d598f98
``build/f900/synth/...v``          589f649aa20a
``build/f900/pnr/final.def``       1f38425eb6d5
``build/f900/pnr/final.v``         5ad1780066e0
================================== ==============

The released designs' timing figures are release 1.2's (setup +55.7 and
+39.2 ps, hold +11.4 and +11.0 ps at FF), and their bench-based figures,
measured with the corrected testbench, did not move either: coverage,
mutants, power, drop, step latency and pass length are those of run
signoff-9 to the last digit shown. The record check passed on every design.

A first try on commit a36921d was stopped after 11 minutes. The two ECO
layouts renewed the shared ECO source's input hash at the same time, and
one failed on the other's temporary file::

    mv: cannot stat 'build/eco1/src/inputs.sha256.new': No such file or directory

so the released tile's ECO had no layout to sign off. Each hash renewal now
writes its own temporary file (commit 064a533), and the run was started
again from an empty build folder.
