signoff-12: release 1.4, whole sign-off of seven designs
========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES_EACH=4`` ran from a
fresh clone of commit 5178179 beside the locked limits, with an empty build
folder, from 04:28 to 08:00 on this machine (15 cores, 47 GB). It built
the four base layouts side by side (released tile, derivative, speed grade
and base B), then the three ECO layouts, and signed off at most three
designs at a time at -j 4 each. Memory peaked at 39 GB. Each design's own
checks passed (0 of 5 failed, 0 of 6 on the speed grade, 0 of 7 on base B
and 0 of 8 on ECO 2). The run ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: soapberry_tc: 0 of 6 steps failed
    signoff: soapberry_tc_m32: 0 of 6 steps failed
    signoff: soapberry_tc_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_m32_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_f900: 0 of 7 steps failed
    signoff: soapberry_tc_f900b: 0 of 8 steps failed
    signoff: soapberry_tc_f900b_eco2: 0 of 9 steps failed
    signoff: 0 of 48 steps failed

Every layout came out as before. The five released designs' files have
release 1.3's hashes (run signoff-11), and base B's and ECO 2's routed DEFs
are those of their record runs (run f900b-signoff-1):

==================================== ==============
File                                 SHA-256, first 12
==================================== ==============
``build/synth/soapberry_tc.v``       3f52d86c868c
``build/pnr/final.def``              e753ee3390ed
``build/m32/pnr/final.def``          b05fe4a49bd6
``build/eco1/pnr/final.def``         31beda43ad41
``build/m32/eco1/pnr/final.def``     4d201f454c3f
``build/f900/synth/...v``            589f649aa20a
``build/f900/pnr/final.def``         1f38425eb6d5
``build/f900b/synth/...v``           589f649aa20a
``build/f900b/pnr/final.def``        f4c5e65e5d10
``build/f900b/pnr/final.v``          8075a0908d57
``build/f900b/eco2/synth/...v``      13a1dc0b5db6
``build/f900b/eco2/pnr/final.def``   2bc5fb584400
``build/f900b/eco2/pnr/final.v``     ab4d0f2f04ab
==================================== ==============

Base B's synthesized netlist is the speed grade's, byte for byte. The
record check passed on every design, so every figure of ``signoff.csv``
was met again.

The command slots went to the ECO designs' commands before base B's, since
each waiting command takes the first slot that frees, and the ECO layouts
were done by then. Base B's command therefore ran last, from 06:56, which
lengthened the run by about an hour. The whole run was not repeated with
another order.
