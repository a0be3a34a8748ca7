m32-drop-1: static drop of the placed derivative
================================================

The derivative's power grid was solved on its placed design (the placement
of run m32-trial-1, signed off in run m32-signoff-1) before any routing, so
that a grid too weak for the corner shows up a whole route and sign-off
earlier. The released tile's placed design was solved the same way.

Method
------

``make DESIGN=soapberry_tc_m32 check-placed-drop`` runs
``flow/placed_drop.tcl`` in OpenROAD on ``build/m32/pnr/placed.def`` and
writes ``build/m32/checks/placed_drop/placed_drop.rpt``. The script reads the
TT libraries of all three Vt flavours and the macros' views, estimates the
parasitics from placement with the platform's layer RC and the M8 and M9
values of the final report, and reads the workload's activity as SAIF. Each
macro carries its library power plus the power that the limits file gives it
(3 mW for each ``fakeram_256x64``, 2 mW for each ``fakeregfile_128x64``).
VDD at 0.7 V and VSS are solved on the feed points of the design's power
sources file, each a square of the strap width on the M9 strap under a bump
pad. The worst drop of each rail is reported over the whole core and over
the corner quarter (the southwest quarter of the core's bounding box, below
x = 121.77 um and y = 121.77 um in the derivative), and each is held to the
limit file's 3%.

The activity comes from ``make placed-activity``, which runs the released
bench's ``workload`` test on the placed netlist in the simulator and dumps
every net's toggles as SAIF. On the derivative the whole workload (84.32 us,
four passes, ``BENCH PASS``) took 44 minutes of simulation. A shorter run
of the first 12.5 us (``ACTIVITY_ARGS=+stop_ns=12500``, about 6 minutes)
covers reset, the first fills and about 8,700 cycles of steps, and it is
the one used on the released tile. Every one of the derivative's 252,577
pins was annotated.

The check fails a rail over the limit, a feed point that lies on no strap of
its rail, and a rail that the solver could not finish, and the target fails
unless the script prints its PASS line.

Results
-------

=================== ============================== ============================== ==============================
Rail and region     Placed, first 12.5 us          Placed, whole workload         Routed sign-off (m32-signoff-1)
=================== ============================== ============================== ==============================
VDD, whole core     2.13% (14.9 mV), bank 6 macro  2.13% (14.9 mV), bank 6 macro  2.25% (15.7 mV), bank 6 macro
VDD, corner         2.13% (14.9 mV), bank 6 macro  2.13% (14.9 mV), bank 6 macro  2.25% (15.7 mV), bank 6 macro
VSS, whole core     2.52% (17.7 mV), south arm,    2.53% (17.7 mV), south arm,    2.77% (19.4 mV), south arm,
                    east edge                      east edge                      east edge
VSS, corner         2.14% (15.0 mV), bank 6 macro  2.14% (15.0 mV), bank 6 macro  2.22% (15.5 mV), bank 6 macro
power               158.8 mW, 136.1 in the macros  159.7 mW, 136.1 in the macros  161.4 mW, 136.1 in the macros
=================== ============================== ============================== ==============================

The shorter run gives the same figures within 0.01%, and the worst places
are the sign-off's own: VDD at (50.28, 30.05) um on
``u_acc_banks.u_acc_bank6.u_macro``, VSS at (234.03, 21.89) um on
``u_operand_buffers.u_b1_bank3.u_macro`` at the south arm's east edge, and
VSS in the corner at (50.28, 29.66) um on bank 6. The sign-off figures by
region were read from its voltage files with the same quarter. The report
of the placed design ends::

    placed_drop: VSS core: PASS worst 2.53% (17.7 mV) at (234.03, 21.89) um, u_operand_buffers.u_b1_bank3.u_macro, limit 3%
    placed_drop: VSS corner: PASS worst 2.14% (15.0 mV) at (50.28, 29.66) um, u_acc_banks.u_acc_bank6.u_macro, limit 3%
    placed_drop: PASS: every rail within 3% over the core and the corner quarter

The placed figures are 0.08 to 0.24 points of the supply below the routed
ones, so treat a placed result within about 0.3 points of the limit as a
likely sign-off failure.

The released tile's placed design (``make check-placed-drop`` on the first
12.5 us of its workload) gives:

=================== ============================== ==============================
Rail and region     Placed, first 12.5 us          Routed sign-off (signoff-5)
=================== ============================== ==============================
VDD, whole core     1.75% (12.2 mV)                1.92%
VDD, corner         1.75% (12.2 mV)                not kept
VSS, whole core     2.10% (14.7 mV)                2.05%
VSS, corner         1.72% (12.1 mV)                not kept
power               147.7 mW, 136.0 in the macros  150.1 mW, 136.0 in the macros
=================== ============================== ==============================

Failing inputs
--------------

The check was run once on each of three bad inputs on the derivative, and
failed each time (``make`` exit 2):

======================================= ===========================================================
Input                                   Result
======================================= ===========================================================
feed points of one bump on each rail    VDD 57.45%, VSS 37.18% over the core, 4 failures
macro power ten times the specified     VDD 8.00%, VSS 14.85% over the core, 4 failures
one VDD feed point moved 2 um off its   ``FAIL VDD: 1 feed points lie on no strap of the rail``,
strap                                   VDD not analysed, 2 failures
======================================= ===========================================================

What differs from the sign-off
------------------------------

The placed design has no clock tree, no hold buffers and no routed wires.
Its clocks are ideal, its net loads come from the placement estimate, and
its power lacks that of the tree and the buffers. The macros carry the same
136 mW in both, so the cells' share is where the two differ. The grid itself is the same, since the grid is built at the
floorplan and the later stages add only fill under it.

The sign-off solves with its own sheet resistances (0.401 ohm per square on
M7, M8 and M9). The check takes the flow's values, which give M8 and M9
0.336 and 0.356 ohm per square at their 40 nm width, so the top straps are
11% to 16% less resistive in the check than in the sign-off. Both feed the
same points of the power sources file.

The solver inside the router replaces the library's power of an instance
with the power set for it, where OpenROAD's adds the two, and the script
tests which one it runs on before it sets the macros. On the placed .odb in
the router (``DROP_EXE``, ``DROP_DESIGN``) the same inputs give VDD 2.68%
at bank 7 and VSS 2.84% at bank 6, higher than OpenROAD and at other
places, so the target solves in OpenROAD, as the sign-off does.

Not checked
-----------

- The whole workload on the released tile, which would take about an hour
  of simulation, so its figures rest on the first 12.5 us. A stopped run
  prints no ``BENCH PASS``, so the results of that run are not judged.
- Drop at other corners than TT at 0.7 V, dynamic drop and current density.
- The released tile's drop by region and its worst places at sign-off, whose
  voltage files were not kept.
