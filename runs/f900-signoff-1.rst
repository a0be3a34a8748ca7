f900-signoff-1: record run of the speed grade
==============================================

``make DESIGN=soapberry_tc_f900 signoff-command SIGNOFF_FLAGS=--record``
signed off the layout of run f900-close-1 and wrote the speed grade's
figures into ``runs/signoff.csv``. It ended::

   SIGNOFF OPEN soapberry_tc_f900 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record

Every check that does not rest on the testbench passed: lock, design, size,
equivalence with the synthesized netlist, the RTL comparison, structure,
crossings, the frozen comparison with the released tile's routed layout
(ports, pins, pin order and outline, 4 of 4), placement, macros, grid,
routing, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions. The open checks are those of run f900-bench-1,
each in ``tb/pending`` with its reason. A first run of the same layout
without ``--record`` gave the same figures and failed only on these and on
the missing record row.

============================== ======================================
Figure                         Value
============================== ======================================
setup at SS, func and shift    +33.3 ps, +176.0 ps
setup at FF and TT, func       +221.9 ps, +160.0 ps
hold at FF and SS              +11.2 ps, +14.8 ps
timed ends, exceptions         36,725, 13 (covering 14,664 ends)
longest bound                  7.361 ns of set_max_delay in all
cells after synthesis          35,576 (the sign-off's count)
standard-cell area             6,997.7 um2
die and core area              52,670.2 um2, 51,683.5 um2
wire length                    531,269 um
DRC                            0 in the 106 windows sampled
============================== ======================================

The project's own checks ran on the same layout and its sign-off
extraction (``make DESIGN=soapberry_tc_f900 signoff-checks``):

=================================== ================================================
Check                               Result
=================================== ================================================
scan shift                          51 passed, through all 17 chains
reset from an unknown state         2 passed, RTL and netlist
clock report                        6 passed: skew 54.8 ps, insertion 320.9 ps,
                                    hold buffers 4.01%, SLVT 12.60%
floorplan and scan                  28 passed
hand-off views                      4 passed, 1 failed (below)
abstract against the released tile  615 passed (``make check-grade-pins``)
=================================== ================================================

The hand-off check holds each timing model to flat timing within 5 ps at
the checked ports. The slow model is 7.12 ps optimistic on the setup check
of ``cmd_valid``, and the typical and fast models 4.57 and 3.44 ps; every
other checked port agrees within 0.01 ps::

   cmd_valid      max  input       980.57     987.69     7.12  FAIL
   handoff: slow model within 5.0 ps of flat timing at 21 of 22 port ends, 1 failed

The flat worst path from ``cmd_valid`` runs through the full adder
``u_cmd_port._102_`` from CI to CON and on through the cell's arc from CON
to SN. With that arc disabled in a scratch session of the slow view, flat
timing gives 988.07 ps, within 0.4 ps of the model, so the model writer
leaves the output-to-output arc out and takes the shorter arc from CI to
SN. The released tile's path from ``cmd_valid`` has no such arc. The item
stands open in ``tb/pending``, the project's one list of open items, under a
key of its own. A first pass of this check wrote the
views from the released tile's constraints, because the hand-off's own make
calls did not pass the design's functional constraints down; that was
corrected before the figures above.

Not run here: the probe (run f900-bench-1) and the released designs, which
run signoff-10 signs off.
