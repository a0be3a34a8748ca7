signoff-5: release 1.0
======================

The release was signed off after three whole runs, each ``make signoff`` in a
fresh clone beside the locked limits with an empty build folder.

First try
---------

``make signoff SIGNOFF_FLAGS="--release --record"`` on commit 0403c0e built
the layout, and the sign-off command then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's steps still ran. The hand-off views failed on the missing
sign-off SPEF, as they should, but the clock report fell back to the flow's
own extraction and passed. Commits 5e367d8 and 3182e90 make the whole
sign-off give the clock report the sign-off extraction alone, so that it fails
without it.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` built commit 3182e90 and wrote
``runs/signoff.csv``. The project's steps passed, and the command failed one
check::

    FAIL  crossings    6 of 7 items passed, 207 s
            fail unlisted/shift: 751 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_step_pipe.u_unpack.step_phase[3] (core_clk), ...
    SIGNOFF FAIL soapberry_tc (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``scan_en`` no longer held at 1 in the shift mode (run scan-en-1), the
crossings check searches the functional paths of that mode, where
``test_mode`` takes both reset pins past their synchronizers to 751
flip-flops. The reset's entry covers the functional mode only, so these
paths had none. Commit 2645b78 lists them for the shift mode with their
reason, under the scheme ``other``, which the command takes on the reason
without verifying it. ``--only crossings`` on the same layout then passed 8 of
8 items. The recorded figures do not depend on that check, and commit 655ff84
holds them.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` built commit 655ff84. The layout came
out the same as in the record run, and the command ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project's copy of the limits, with the outline
goal, against the locked ones, and the record check held 19 figures to
``runs/signoff.csv``, both passing. The goals check passed the outline at
52,670 um2 (52,669 to 52,671). The project's steps ended with
``signoff: 0 of 6 steps failed``:

========================== =====================================================
Step                       Result
========================== =====================================================
sign-off command           SIGNOFF PASS under the release bars
scan shift                 51 passed, 0 failed over 17 chains and 6,473 flip-flops
reset from unknown state   RTL and netlist passed
clock report               6 passed: skew 54.2 ps, insertion 327.3 ps, hold
                           buffers 3.06%, SLVT 11.87%, on the sign-off extraction
floorplan and scan check   27 passed, 0 failed
hand-off views             abstract and three timing views read back; each model
                           within 5 ps of flat timing at all 22 port ends
========================== =====================================================

========================================= ==========================================
Figure                                    Value
========================================= ==========================================
setup, func, SS                           +55.7 ps
setup, shift, SS                          +189.7 ps (``scan_en`` into the ring
                                          domain, against the 1,250 ps crossing
                                          bound)
hold, func and shift, FF                  +11.4 ps
hold, func and shift, SS                  +16.1 ps
clock latency, skew (sign-off)            315 ps, 33 ps
port skew, clock slew                     21 ps, 41 ps
skew over flops and macro pins (report)   54.2 ps (limit 80)
insertion delay (report)                  327.3 ps (limit 350)
hold buffers (report)                     3.06% of standard-cell area (limit 10%)
SLVT (report)                             11.87% of cells (limit 28%)
standard cells                            34,700 after synthesis, 48,395 placed
outline                                   bounding box 52,670 um2, side 229.5 um
utilization over the L after routing      52.77% (49.96% at the floorplan stage)
power at the workload                     150.1 mW, 136.0 mW of it in macros:
                                          72.0 mW of Liberty power and 64.0 mW
                                          of the specification's estimate
static drop                               VDD 1.92%, VSS 2.05% (limit 3%)
DRC                                       no marker in judged rules; 75,408 in 14
                                          rules that stock blocks also break
router violations                         0
timed ends, excepted ends, exceptions     36,725, 14,645, 10
gate-level runs                           24 of 24, from three random starts and
                                          from all ones, on both netlists
mutants                                   90% over all modules, 80% in control
coverage                                  99.1% of lines, 98.8% of branches
step latency, pass                        15 cycles, 33,041 cycles (273 overhead)
hand-off model output arcs                0.8 to 2.9 ps off flat timing
========================================= ==========================================

Against run signoff-4, hold at the fast corner rose from +5.7 to +11.4 ps
(run hold-1), the hold buffers from 3.01% to 3.06%, and the shift mode's
worst setup moved to the scan enable (run scan-en-1). Every other figure is
unchanged.

Notes that the command printed
------------------------------

- size: the design has 34,681 of the 100,000 cells planned.
- structure: 26 unread inputs are listed (the reserved command bits).
- lvs and drc: the macros are black boxes, taken as their LEF pins. ASAP7 has
  no LVS deck, so the GDS's metal and vias were traced to the cells' pins and
  no device was extracted.
- electrical: neither Liberty nor the SDC limits fanout.
- slack: paths that touch the macros are estimates, since their timing views
  are typical only.
- corners: one set of RC rules serves the slow and the fast corner.
- equiv and rtl: compared only with ``scan_en`` at 0, and the 17 scan outputs
  are not compared.
- rtl: not a full proof. 343 of 22,056 compare points, all in the multiplier
  array, rest on 20,000 random cycles.
- crossings: ``scan_en`` and the scan inputs are taken as 0, so paths along the
  chains are not searched. An input timed against a clock is taken as
  synchronous unless a crossing entry names it. The reset pins' test-mode
  bypass is listed with a reason and not verified. Gray coding, pulse widths
  and data stability are left to the bench.
- routing: nets with a non-default rule were held to the LEF's spacing, not
  to that rule's.
- power: the activity comes from a run without cell delays, so glitch power
  is left out, and the macro power is only what Liberty and the
  specification's estimate state, so power and drop are estimates.
- ir: static, with ideal supplies at the 180 VDD and 119 VSS points of the
  power sources.
- drc: the deck ran on 106 of the die's 529 windows.
- mutants: seven survivors, 0, 10 and 16 over all modules and 92, 95, 97 and
  101 in control, the same as in the mutants record.
- constrained: the reset pins are timed by a maximum delay alone, with no
  port budget.
- sdc: the design's flow SDC is not a listed mode, since it serves the flow
  only.
