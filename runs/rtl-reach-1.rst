rtl-reach-1: reach of the RTL comparison under load
===================================================

The sign-off command's rtl check compares the final netlist with the RTL
register by register and rests every point that it cannot decide on 64 random
runs of 20,000 cycles. Run signoff-5 left 343 of 22,056 compare points to the
random runs, all in the multiplier array. A later whole release sign-off of
commit 84f8171, with the same design files, passed with 607, among them bits
of the product tree. Its files were not kept. This record finds what moves
the count.

Cause
-----

The check hands its open points to ABC twice, each time as one
single-threaded ``yosys-abc`` process that runs SAT sweeping and then a SAT
call for each open point. The second pass takes only what the first one left
open. Each pass has a conflict limit, which gives the same answers on every
run, and a wall-clock time-out, which does not. The sign-off configuration sets
``patience = 3``, which triples every time-out:

====== ================= ============ ================
Pass   Conflicts a node  Time-out     At patience = 3
====== ================= ============ ================
first  100               3 minutes    9 minutes
second 3,000             2 minutes    6 minutes
====== ================= ============ ================

The sign-off help (section logic) gives the random runs and patience, but not
these passes. They were read from the command's source, version 1.6d. When the
second pass times out, the check keeps the first pass's answers, marks every
point that was still open as undecided, and passes with nothing more than a
larger count in its note. No line of the output says that a pass was stopped.
The seed is fixed, so the random patterns and the register matching are the
same on every run.

The question that the second pass of run signoff-5 was given holds exactly 607
open points, and the netlist that it wrote back holds 343. So 607 is what the
first pass leaves and 343 what the second leaves. The second pass needs about
280 s of one core (277 s of CPU when its saved command line was run again by
hand on that question). It therefore finishes within the 360 s allowed only
where it gets at least about 78% of a core for those six minutes. The time-out
counts from the moment the pass gets one of the run's ``-j`` slots, so waiting
for a slot costs nothing. In the whole sign-off, though, ``-j 8`` lets seven
other tools of the same run work beside it, on a machine that other runs share.
A busy machine is enough to lose the pass and move the count from 343 to 607.
The ``-j`` value of an ``--only rtl`` run changes nothing, since the check runs
one ABC process at a time.

Runs
----

Each run is ``signoff run signoff/soapberry_tc.toml --only rtl`` in its own
folder, on the release run's synthesized netlist and routed DEF (the same
SHA-256 as in its report). The machine's load average from other work was
between 5 and 16 on 15 cores throughout. Runs 3 and 4 were started together
and both held to one core with ``taskset``. Run 5 shared one core with a busy
loop and read a copy of the configuration with ``patience = 6``. The times of
the second pass are those of the files that the check writes when it asks ABC
and when ABC answers.

=== ============================== ==== ======== ================ ========= =====
Run Conditions                     -j   Patience Second pass      Undecided Check
=== ============================== ==== ======== ================ ========= =====
1   alone                          4    3        finished, 284 s  343       416 s
2   alone                          1    3        finished, 279 s  343       430 s
3   with run 4 on one core         2    3        stopped at 360 s 607       746 s
4   with run 3 on one core         2    3        stopped at 360 s 607       749 s
5   one core shared with a loop    2    6        finished, 590 s  343       873 s
=== ============================== ==== ======== ================ ========= =====

Runs 1, 2 and 5 listed exactly the 343 points of run signoff-5, and runs 3 and
4 the same 607 points as each other, the 343 among them. Every run passed all
seven items with no difference in the random runs. The first pass took about
10 s in run 2, where its files were watched, far inside its 9 minutes.

Run 1, where the second pass finished (``abc.log.cmd``, ``abc.cases`` and the
report's note)::

    yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; &put; write_cex abc.cases'
    # DONE
    note: not a full proof: 343 of 22056 compare points rest on 20000 random cycles (u_step_pipe.u_slice_mul_array.multiplier[0].high_part[10], ...

Run 3, where it was stopped. The same command line was written, then the log
and ``abc.cases`` stayed empty and no ``abc.rest.aig`` was written::

    registers: 5866 of 6473 registers' next states proved equal to the RTL
    note: not a full proof: 607 of 22056 compare points rest on 20000 random cycles (u_step_pipe.u_product_tree.odd_sum[29], u_step_pipe.u_product_tree.odd_sum[30], u_step_pipe.u_product_tree.odd_sum[31] and 604 more)

What a run proves
-----------------

On this netlist a run proves between 21,449 and 21,713 of the 22,056 compare
points, and the rest go to 64 random runs of 20,000 cycles (1,280,000 cycles
in all). The count is 343 when the second pass finishes and 607 when it is
stopped, and no other count was seen.

============================== ==============================================
Item                           Proved in every run
============================== ==============================================
ports                          the same port bits as the RTL
outputs                        269 of 269 (the 17 scan outputs not compared)
clocks and edges               6,473 of 6,473 registers
resets and sets                6,473 of 6,473 registers
macro inputs                   2,368 of 2,368
registers' next states         5,866 of 6,473 always, 6,130 when the second
                               pass finishes
============================== ==============================================

Note that every comparison holds ``scan_en`` at 0.

The 343 points that always rest on random cycles are the middle bits of the
slice products in ``u_step_pipe.u_slice_mul_array``. They are bits 6 to 18 of
``low_part`` and ``high_part`` in the multipliers with a 14-bit slice of
``a`` (bits 6 to 15 in multipliers 12 to 15), and of ``low_part`` alone in
multipliers 3, 7, 11 and 15, whose ``high_part`` is only 4 bits of ``b`` wide.

The 264 points that rest on random cycles only when the second pass is stopped
are:

============================== ===== ==========================================
Unit                           Bits  Registers
============================== ===== ==========================================
``u_slice_mul_array``          161   bits 4 and 5 and the top two bits of each
                                     half, and ``high_part`` from bit 4 up in
                                     multipliers 3, 7, 11 and 15
``u_product_tree``             54    ``odd_sum[81:29]`` and ``product[78]``
``u_slot_map``                 49    ``key_held[34:0]``, eight bits of
                                     ``slot_held`` and ``c_hit_held[8:3]``
============================== ===== ==========================================

For the README, in place of its line on the RTL comparison:

    The sign-off RTL comparison proves every output, clock, reset and macro
    input, and 5,866 to 6,130 of the 6,473 registers' next states (21,449 to
    21,713 of 22,056 compare points). The other 343 to 607 points, in the
    multiplier array and, on a loaded machine, also in the product tree and
    the slot map, are covered only by 64 random runs of 20,000 cycles, not by
    a proof (run rtl-reach-1).

What keeps the 343
------------------

Nothing was changed in this run. ``patience = 6`` held the 343 in run 5 under
the same half-core share that lost them in runs 3 and 4. It costs nothing
where the passes finish, but it doubles every tool's time-out, so a hung tool
takes twice as long to fail the run. Running the rtl check by itself
(``--only rtl``) on a quiet machine also keeps them, as runs 1 and 2 show.

The 32-multiplier derivative
----------------------------

This is an expectation until it is measured. The multiplier array, the product
tree and the limb shifter double, and the array alone grows to about 13,000
cells. Each multiplier keeps its width, so the cone of each point stays the
same, and the second pass's work should grow at least with the number of
points that the first pass leaves open. Of the 607 here, 558 are in the array
and the product tree, so you should expect about 1,100 to 1,200 open points
after the first pass and a second pass of about 560 s of one core, more if the
larger sweep costs more. That is beyond the 360 s allowed at ``patience = 3``
even on an idle machine. Expect the second pass to be stopped on every run,
with about 1,100 to 1,200 points on random cycles, against about 690 if it
finished. At ``patience = 6`` (720 s) it should finish on a quiet machine and
still be lost under load, as the 16-multiplier design is at 3. ``patience =
12`` would leave about twice the expected time. The first pass, at about 10 s
against 9 minutes, should not be at risk. The check passes in either case,
since undecided points are excused, so only the note's count will show it.

Not checked
-----------

- The 607 of the whole sign-off of commit 84f8171 could not be examined, since
  its files were not kept. That its second pass was stopped is inferred from
  the exact count and the first names, which match runs 3 and 4.
- No whole sign-off was run, and no rtl run used ``-j 8``. The load was made by
  sharing one core, not by the other checks of a sign-off.
- The load from other work on the machine was not controlled.
- ``patience = 6`` was tried only under the half-core share of run 5, and no
  other value was tried.
- The 32-multiplier derivative was not run.
- How much of the undecided logic the random runs exercise was not examined.
