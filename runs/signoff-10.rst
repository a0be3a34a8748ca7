signoff-10: release 1.3, stopped before the ECO designs' commands
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
36279b0 beside the locked limits, with an empty build folder. It built all
five layouts (the released tile, the derivative and the speed grade side by
side, then the two ECO designs) and signed off the first three side by side
at -j 3 each. The ECO designs' commands wait for those three and their own
checks, and the run was stopped before they started, when the session's time
ran out. The record run f900-signoff-1 had written the speed grade's
figures into ``runs/signoff.csv`` first.

When it was stopped, the log stood at::

    SIGNOFF FAIL soapberry_tc_f900 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    soapberry_tc_m32: 21 checks passed and none failed so far; mutants, drc and the shift-mode audit still running
    soapberry_tc_eco1, soapberry_tc_m32_eco1: layouts built, commands not started

Every layout came out as before. The synthesized netlists, routed DEFs and
routed netlists of the four designs of release 1.2 have the hashes of run
f900-rebuild-1, which are those of release 1.2, and the speed grade's routed
DEF is its record run's (c610eb7f8cf5).

Two earlier tries stopped:

- On commit 4fa82d8 every sign-off command stopped at once with ``SIGNOFF
  ERROR: there are two lists of open items, tb/pending and signoff/pending;
  keep one``, and the run ended ``signoff: 16 of 31 steps failed``. The
  speed grade's hand-off item moved into ``tb/pending`` (commit 242de1d).
- On commit 242de1d the commands ran one after the other at -j 8. The
  released tile's command had passed every check but one after 54 minutes,
  with a single timing audit of the shift mode still running alone while the
  other cores stood idle. Five commands in a row would have taken about five
  hours, so the run was stopped by hand, and the whole sign-off now signs
  off the first three designs side by side at -j 3 (commit 36279b0). Its ECO
  wave waits for all earlier jobs, so the ECO designs' commands follow the
  first three rather than their own layouts. This kept three commands, about
  20 to 32 GB, on the machine's 47 GB at a time.

The released tile's own checks passed (``signoff-checks: soapberry_tc: 0 of
5 checks failed``). Its setup and hold figures, +55.7 and +11.4 ps, are
release 1.2's, and so are the derivative's (+39.2 and +11.0 ps at FF, +16.3
at SS), whose command was still running.

Not run: the rest of the derivative's command and its own checks, the ECO
designs' sign-off commands and own checks, the speed grade's own checks (run
f900-signoff-1 ran them on the same layout), and the final count of steps.
