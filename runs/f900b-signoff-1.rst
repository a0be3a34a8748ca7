f900b-signoff-1: base B and ECO 2, layouts and record runs
==========================================================

Base B (``soapberry_tc_f900b``) is the speed grade laid out again with the
spare field, from the speed grade's synthesized netlist (35,576 cells),
constraints, outline and pins. ``make DESIGN=soapberry_tc_f900b pnr`` built
it at commit 5cd7d4a and again at 071537d, with the same figures, once the spare
report's make rules had changed the layout stages' inputs. ECO 2 was made on
it in run eco2-layout-1. The record runs, ``make signoff-command
SIGNOFF_FLAGS=--record`` at 6 cores each, side by side, ran at commit
3c2ebdd and wrote 18 and 19 figures to ``signoff.csv``. Both ended::

   SIGNOFF PASS soapberry_tc_f900b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS soapberry_tc_f900b_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and each design's own checks ended with 0 failed, 7 of 7 on base B and 8 of
8 on ECO 2 (scan shift, reset from an unknown state, the clock report, the
floorplan and scan check, the hand-off views, the abstract against the
released tile's, the spare report, and on ECO 2 the mask comparison).

Layout
------

The spare field was created after the pins: 73 groups, 64 at the points of
the 20 um grid and 9 more where a sampled site was farther than 14 um from
a group, 949 cells. No group found room at 32 grid points, which fall on
macros, halos and pin channels. Global placement then read 39% in the flow's
report (20,390 um2 in the square core) against 20,275 um2 for the speed
grade, and the worst placed register path was -50.1 ps against -46.5 ps.

=================================== ===================== =====================
Stage                               ``soapberry_tc_f900`` ``soapberry_tc_f900b``
=================================== ===================== =====================
after the tree, setup / hold (flow) +10.6 / +5.5 ps       +42.5 / +6.7 ps
global route, gcell edges over      6                     10 (M4 1, M6 9)
global route, skew at SS (flow)     54.7 ps               81.7 ps
detailed route, violations          0                     0
final, setup / hold (flow)          +18.1 / +12.0 ps      +23.1 / +12.1 ps
=================================== ===================== =====================

The skew that the flow reads at global route fell back to 65.1 ps once the
wires were extracted, and the clock report on the sign-off extraction gives
63.4 ps. Its earliest pin is a macro clock pin (``u_a0_bank3``, 261.5 ps),
11 ps earlier than the speed grade's earliest, and its latest a flop of
round and pack (324.9 ps).

Figures
-------

Timing at 1.111 ns from the sign-off's reports, clock figures from the
project's clock report on the sign-off extraction:

================================ ================= ================= =================
Figure                           speed grade       base B            ECO 2
================================ ================= ================= =================
setup at SS, func / shift        +20.2 / +179.6 ps +23.9 / +159.6 ps +23.3 / +159.6 ps
hold at SS / FF                  +25.6 / +10.7 ps  +17.8 / +11.3 ps  +17.8 / +11.3 ps
core skew, insertion             51.0, 323.7 ps    63.4, 324.9 ps    63.4, 324.9 ps
hold buffers, SLVT               3.66%, 12.96%     4.09%, 11.02%     4.09%, 11.02%
placed cells (without spares)    52,311            53,568 (52,619)   53,568 (52,619)
utilization over the L           53.67%            53.95% (53.70%)   53.95% (53.70%)
drop, VDD / VSS                  2.16%, 2.30%      2.16%, 2.30%      2.16%, 2.30%
power at the workload            169.2 mW          169.3 mW          169.3 mW
coverage, lines / branches       99.07%, 98.82%    99.07%, 98.82%    99.34%, 99.12%
mutants, all / control           93.3%, 80%        93.3%, 80%        93.3%, 80%
step latency, pass               15, 33,041 cycles 15, 33,041 cycles 15, 33,041 cycles
register 3 (``bench_revision``)  1                 1                 2
================================ ================= ================= =================

ECO 2's frozen comparison with base B's routed layout passed its six items
(ports, pins, pin order, outline, clock tree, base layers) with 0 cells
added, removed, resized and moved and 30 nets rerouted, against its goals
of 0 and at most 60.

The five worst setup paths at SS all start at the result port's
``res_ready``, as on the speed grade:

================================== =========== ===========
End                                base B      ECO 2
================================== =========== ===========
``u_result_port.issued[6]``        +23.9 ps    +23.3 ps
``u_result_port.in_flight[1]``     +26.0 ps    +25.3 ps
``u_result_port.out_data[251]``    +30.7 ps    +30.1 ps
``u_result_port.out_data[182]``    +32.2 ps    +31.7 ps
``u_result_port.out_data[201]``    +32.4 ps    +31.9 ps
================================== =========== ===========

Not done here: the drop of the placed design before routing (``make
check-placed-drop``) was not run on either design, and the record runs
used one seed for the mutants and sampled points.
