signoff-3: whole sign-off passes on the sized outline
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
831cbab, with an empty build folder and the locked limits beside it. It built
the frozen RTL through synthesis and every layout stage at the side of
229.5 um, ran the sign-off command in both modes at every corner, and then the
project's own scan, reset, clock and floorplan checks. The command ended::

    SIGNOFF PASS soapberry_tc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks ended with ``signoff: 0 of 5 steps failed``. The
record check is not applicable in a run that writes the record: this run
wrote ``runs/signoff.csv``, which later runs are held to.

========================================= ==========================================
Figure                                    Value
========================================= ==========================================
setup, func, SS                           +55.7 ps
setup, shift, SS                          +389.7 ps
hold, func and shift, FF                  +5.7 ps
hold, func, SS                            +15.2 ps
clock latency, skew (sign-off)            315 ps, 33 ps
port skew, clock slew                     20 ps, 41 ps
skew over flops and macro pins (report)   54.2 ps (limit 80)
insertion delay (report)                  327.3 ps (limit 350)
hold buffers (report)                     3.01% of standard-cell area (limit 10%)
SLVT (report)                             11.89% of cells (limit 28%)
utilization over the L after routing      52.76% (49.96% at the floorplan stage)
power at the workload                     150.1 mW, 136.0 mW of it in macros
static drop                               VDD 1.92%, VSS 2.05% (limit 3%)
DRC                                       no marker in judged rules; 75,408 in 14
                                          rules that stock blocks also break
router violations                         0
gate-level runs                           24 of 24, from three random starts and
                                          from all ones, on both netlists
mutants                                   90% over all modules, 80% in control
coverage                                  99.1% of lines, 98.8% of branches
scan shift                                51 passed, 0 failed
reset from unknown state                  RTL and netlist passed
========================================= ==========================================

Notes that the command printed
------------------------------

- Paths that touch the macros are estimates, since their timing views are
  typical only, and so are power and drop, since the macro power is the
  Liberty views' own figure with the specification's estimate added.
- The RTL comparison rests 343 of 22,056 compare points, all in the
  multiplier array, on 20,000 random cycles instead of a proof.
- DRC ran on 106 of the die's 529 windows.
- The reset pins are timed by a maximum delay alone, with no port budget.
- ASAP7 has no antenna rules and no LVS deck: the GDS's metal and vias were
  traced to the cells' pins, and the macros are black boxes.

In this run the clock report looked for the sign-off extraction under a wrong
file name and read the flow's own extraction instead, which gave 56.5 ps of
skew and 327.5 ps of insertion delay. With the name corrected it reads the
sign-off extraction of the same layout and gives the figures above.

Hold at the fast corner, +5.7 ps, is positive but the smallest margin in the
design, and below the 10 ps that repair aims for.
