ci-time-2: CI alone on release 1.4's documentation head
========================================================

``.ci/run`` ran alone on a fresh clone of commit d132829, with an empty build
folder and no home folder, on this machine's 15 cores. It ended::

   ci: 22 passed, 0 failed

in 1,003 s (16 min 43 s), under the 20 minutes. The new stream of base B
(placement, early sign-off run, floorplan and scan check, spare report on
the placed design) ran beside the released tile's, the derivative's and the
speed grade's.

The first try on commit 044e4d7 failed base B's placement after 2 s: the
speed grade's and base B's streams both applied ECO 1's patches to the
shared copy at the same moment (``13 out of 13 hunks ignored``). CI now
makes that copy once among the shared steps. A second try was stopped by
hand, and a third failed its function checks on files that the stopped
run's processes had left in the new build folder; neither is a fault of the
project, and this run started from a folder of its own.
