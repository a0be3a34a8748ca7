handoff-model-1: hand-off timing models at every port bit
===========================================================

The hand-off check compared each timing model with flat timing at one bit
of six inputs and five outputs. On the speed grade (run f900-signoff-1) the
slow model was 7.12 ps optimistic on the setup check of ``cmd_valid``,
because the model writer leaves out the full adder's arc from CON to SN.

Check
-----

Commit 827a0ba records the flat setup and hold slack of every data port bit
in each view's session, at zero port budgets, and the model check times the
model at the same bits, at every corner, with a bar of 5 ps. A bit untimed in
both is counted, a bit timed in only one fails, and so does a bit that only
one side lists. The two clock ports are listed without figures. Each corner
has 1,216 port ends (608 data bits, setup and hold) and 2 clock ports, of
which 58 ends are untimed in both: ``scan_en`` and ``test_mode`` at 0, hold
from the two reset ports and the 26 unread ``cmd_data`` bits.

The check failed on the speed grade's earlier views (below), and on a flat
record of the released tile edited by hand, with one bit removed, one made
untimed and one bit added that the block does not have:

.. code-block:: text

   cmd_data[1]      input  max     untimed    1228.64        -  FAIL timed in one only
   fill_data[7]     input  max     missing    1262.05        -  FAIL missing from flat record
   bogus[0]         input  max       10.00          -        -  FAIL missing from the model
   handoff: slow model within 5.0 ps of flat timing at 1154 timed port ends, 58 untimed in both, 2 clock ports, 5 failed

Before the change
-----------------

``make handoff`` ran for every design on its signed-off layout and sign-off
extraction. The released tile, the derivative and the speed grade took the
extraction of their last whole sign-off; each ECO design took one from
``signoff run ... --only parasitics`` on its layout. The speed grade's
layout was the one of run f900-signoff-1 (final DEF ``c610eb7f``), kept
aside before the rebuild.

The worst difference (model slack less flat slack, so positive is an
optimistic model) of each port bus over the three corners, setup / hold, in
ps. F marks a bus with a failed bit. The last column is the rebuilt speed
grade of the next section:

============== ============= ============= ============= ============= =============== =============
Port bus       Tile          Derivative    Tile ECO 1    Deriv. ECO 1  Grade before    Grade after
============== ============= ============= ============= ============= =============== =============
``cmd_data``   +0.00 / +0.00 +0.00 / +0.00 +0.00 / -0.01 -0.01 / +0.00 +0.00 / +0.00   +0.00 / +0.01
``cmd_ready``  +2.55 / +2.91 +2.59 / +2.14 +2.55 / +2.91 +2.58 / +2.14 +1.32 / +1.12   +1.95 / +1.84
``cmd_valid``  +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +7.12 / +0.00 F +0.00 / +0.00
``core_rst_n`` +277.94 / - F +275.01 / - F +277.90 / - F +275.01 / - F +263.92 / - F   +280.57 / - F
``fill_data``  -0.01 / -0.01 -0.01 / +0.01 -0.01 / -0.01 -0.01 / -0.01 +0.01 / +0.01   +0.01 / +0.01
``fill_ready`` +2.93 / +2.44 +2.30 / +2.52 +2.93 / +2.44 +2.30 / +2.52 +2.45 / +2.39   +2.19 / +1.99
``fill_sel``   +0.00 / +0.01 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00   +0.00 / +0.00
``fill_valid`` +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00   +0.00 / +0.00
``res_data``   +2.58 / +2.41 +2.44 / +2.29 +2.58 / +2.41 +2.44 / +2.29 +2.94 / +2.56   +2.54 / +2.35
``res_ready``  +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.00 +0.00 / +0.01 +0.00 / +0.00   +0.00 / +0.00
``res_valid``  +1.62 / +1.51 +2.43 / +2.44 +1.41 / +1.51 +2.44 / +2.45 +1.68 / +1.66   +1.90 / +1.36
``ring_in``    +0.00 / +0.00 +0.00 / +0.00 +0.01 / +0.00 +0.01 / +0.00 +0.01 / +0.00   +0.00 / +0.00
``ring_out``   +2.84 / +3.06 +3.08 / +2.75 +2.84 / +3.05 +3.07 / +2.75 +3.54 / +3.26   +3.20 / +3.42
``ring_rst_n`` +97.43 / - F  +37.36 / - F  +97.45 / - F  +37.36 / - F  +93.37 / - F    +110.43 / - F
``scan_en``    untimed       untimed       untimed       untimed       untimed         untimed
``scan_in``    -0.01 / -0.02 +0.00 / -0.07 -0.01 / -0.03 -0.01 / -0.07 +0.00 / -0.01   +0.00 / +0.00
``scan_out``   +2.67 / +2.52 +3.21 / +2.96 +2.67 / +2.52 +3.22 / +2.96 +2.51 / +2.42   +2.42 / +2.07
``test_mode``  untimed       untimed       untimed       untimed       untimed         untimed
============== ============= ============= ============= ============= =============== =============

The worst difference of each design and corner, over every port bit but the
two reset ports, and the setup differences of ``core_rst_n`` and
``ring_rst_n`` in ps (the speed grade after the change is in the last row):

================ ====================== ====================== ====================== ============== ============= =============
Design           Worst SS               Worst TT               Worst FF               Resets SS      Resets TT     Resets FF
================ ====================== ====================== ====================== ============== ============= =============
Tile             +3.06 ``ring_out[2]``  +2.14 ``scan_out[11]`` +1.80 ``scan_out[11]`` +277.9, +97.4  +202.9, +74.6 +159.2, +61.0
Derivative       +3.21 ``scan_out[15]`` +2.15 ``scan_out[15]`` +1.46 ``scan_out[15]`` +275.0, +37.4  +205.2, +28.5 +164.2, +23.7
Tile ECO 1       +3.05 ``ring_out[2]``  +2.14 ``scan_out[11]`` +1.80 ``scan_out[11]`` +277.9, +97.5  +202.9, +74.7 +159.2, +61.0
Derivative ECO 1 +3.22 ``scan_out[15]`` +2.15 ``scan_out[15]`` +1.46 ``scan_out[15]`` +275.0, +37.4  +205.2, +28.5 +164.2, +23.7
Grade before     +7.12 ``cmd_valid``    +4.57 ``cmd_valid``    +3.44 ``cmd_valid``    +263.9, +93.4  +193.2, +71.1 +152.4, +58.0
Grade after      +3.42 ``ring_out[6]``  +2.36 ``ring_out[1]``  +1.74 ``ring_out[1]``  +280.6, +110.4 +204.0, +85.1 +160.2, +69.7
================ ====================== ====================== ====================== ============== ============= =============

Every model fails at ``core_rst_n`` and ``ring_rst_n`` (below), and the
speed grade's slow model also at ``cmd_valid``, 7.12 ps at SS, 4.57 ps at TT
and 3.44 ps at FF. Every other port bit is within 3.6 ps. The row of every
port bit, design and corner is in ``handoff-model-1.ports.csv``, written by
``scripts/handoff_ports_csv.py`` from the check's work logs, where
``build/f900-before`` held the earlier speed-grade layout and its views::

   python3 scripts/handoff_ports_csv.py --out runs/handoff-model-1.ports.csv --summary \
       before:soapberry_tc:build/handoff/work before:soapberry_tc_m32:build/m32/handoff/work \
       before:soapberry_tc_eco1:build/eco1/handoff/work \
       before:soapberry_tc_m32_eco1:build/m32/eco1/handoff/work \
       before:soapberry_tc_f900:build/f900-before/handoff/work after:soapberry_tc_f900:build/f900/handoff/work

Cause and fix
-------------

The flat worst path from ``cmd_valid`` ran through ``u_cmd_port._102_``
(FAx1) from CI to CON and on from CON to SN. The model writer carries no
arc from one output to another, and in the ASAP7 library only FAx1 and
HAxp5 have one. HAxp5 is barred from use. Each layout holds five FAx1 on
combinational port paths, one from ``cmd_valid`` and four from
``res_ready``; only the speed grade's worst path took the arc.

Commits 13bf647 and 5e776fc add ``flow/boundary_adders.tcl``, which the
speed grade's flow runs after the scan swap. It traces every combinational
path from an input port and to an output port, stopping at registers, clock
gates and macros, and replaces each FAx1 on one by XOR2x1 and XNOR2x1 for SN
and MAJx2 and INVx1 for CON, of the adder's own flavor:

.. code-block:: text

   Replaced FAx1_ASAP7_75t_R u_cmd_port._102_, reached from port cmd_valid, by XOR2x1, XNOR2x1, MAJx2, INVx1
   Replaced FAx1_ASAP7_75t_SL u_result_port._2741_, reached from port res_ready, by XOR2x1, XNOR2x1, MAJx2, INVx1
   Replaced FAx1_ASAP7_75t_R u_result_port._2743_, reached from port res_ready, by XOR2x1, XNOR2x1, MAJx2, INVx1
   Replaced FAx1_ASAP7_75t_L u_result_port._2746_, reached from port res_ready, by XOR2x1, XNOR2x1, MAJx2, INVx1
   Replaced FAx1_ASAP7_75t_R u_result_port._2748_, reached from port res_ready, by XOR2x1, XNOR2x1, MAJx2, INVx1
   Replaced 5 full adders on boundary paths, 2572 inside the block kept

The first rebuild named a new cell as its output wire
(``u_cmd_port._102__ab``), and the sign-off's netlist reader refused the
routed netlist. Commit 5e776fc gives cells and nets their own names. The
same trace on the rebuilt layout finds no full adder on a port path.

After the change
----------------

``make DESIGN=soapberry_tc_f900 pnr`` rebuilt the speed grade from its
unchanged synthesis. Global routing left 6 gcell edges over capacity, which
detailed routing cleared, and the router's last DRC report is empty. ``signoff run signoff/soapberry_tc_f900.toml --only
timing,equiv,rtl,frozen -j 4 --out build/so-f900-1`` then passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  parasitics   3 of 3 items passed, 731 s
   PASS  electrical   13 of 13 items passed, 731 s
   PASS  slack        36 of 36 items passed, 735 s
   PASS  corners      11 of 11 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 2478 s
   PASS  clocks       16 of 16 items passed, 2478 s
   PASS  constrained  19 of 19 items passed, 2478 s
   PASS  sdc          21 of 21 items passed, 2479 s
   SIGNOFF PARTIAL soapberry_tc_f900 (not signed off): 11 passed; not run: lock, design, bench, ...

The RTL check proved 5,865 of 6,473 registers' next states and took the rest
over 20,000 random cycles, against 5,868 on the earlier layout. The
comparison with the synthesized netlist (equiv) is a full proof. Slack in ps,
the earlier layout's from run f900-signoff-1:

============================ =================== ===================
Figure                       Before (c610eb7f)   After (1f38425e)
============================ =================== ===================
setup, func, SS              +33.3               +20.2
setup, func, TT              +160.0              +155.3
setup, func, FF              +221.9              +217.9
setup, shift, SS             +176.0              +179.6
setup, shift, TT             +324.6              +330.4
setup, shift, FF             +408.8              +411.7
hold, func and shift, SS     +14.8               +25.6
hold, func and shift, TT     +13.9               +17.5
hold, func and shift, FF     +11.2               +10.7
timed ends                   36,725              36,727
std cells, routed netlist    52,141              52,311
standard-cell area (um2)     6,997.7             6,986.8
FAx1 on port paths           5                   0
DEF components               143,936             144,855
============================ =================== ===================

The project's own checks passed on the rebuilt layout, the clock report
from the new extraction:

=================================== ================================================
Check                               Result
=================================== ================================================
floorplan and scan                  28 passed (``make check-floorplan``)
clock report                        6 passed: skew 51.0 ps, insertion 323.7 ps,
                                    hold buffers 3.66%, SLVT 12.96%
scan shift                          51 passed, through all 17 chains
reset from an unknown state         2 passed, RTL and netlist
abstract against the released tile  615 passed (``make check-grade-pins``)
=================================== ================================================

``make DESIGN=soapberry_tc_f900 handoff``, on the new layout and its
extraction from ``build/so-f900-1``, gave 0.00 ps at ``cmd_valid`` and
``res_ready`` in both checks at every corner:

.. code-block:: text

   cmd_valid        input  max      1026.30    1026.30     0.00  pass
   cmd_valid        input  min      -237.09    -237.09     0.00  pass

Every other port bit of the rebuilt speed grade is within 3.42 ps at every
corner. The check still fails at the two reset ports, as in every design. The
new final DEF has the SHA-256 hash
``1f38425eb6d56fa1e847f12412c669cb54d2b33d09d8ff747ea744d684daa150``.

The setup slack at SS fell by 13.1 ps to +20.2 ps. The worst path now runs
from ``res_ready`` through two of the split adders into
``u_result_port.skid_count[1]``, where the earlier layout's worst path ran
from ``res_ready`` to the enable of a clock gate (+33.3 ps)::

   1.1870 v u_result_port._2741__maj/Y (MAJx2_ASAP7_75t_R)
   1.2082 ^ u_result_port._2741__inv/Y (INVx1_ASAP7_75t_L)
   1.2439 ^ u_result_port._2743__xnor/Y (XNOR2x1_ASAP7_75t_R)
   1.3023 ^ u_result_port.skid_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   0.0202   slack (MET)

Reset ports
-----------

The check at every bit found a miss that the sampled ports did not hold.
Each reset port drives the first stage of its reset synchronizer under a
``set_max_delay`` with ``-ignore_clock_latency``. Flat timing on the
released tile's slow corner gives::

   Startpoint: core_rst_n (input port)
   Endpoint: u_reset_ctrl.u_core_reset_sync.first_stage$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: path delay
   ...
             57.17   data arrival time

   1250.00 1250.00   max_delay
    -34.60 1215.40   library setup time
           1215.40   data required time
   ...
           1158.23   slack (MET)

The model holds the same path as a setup check against ``core_clk`` at its
pin, with the clock arrival at the synchronizer inside the check, and
``-ignore_clock_latency`` cannot take it out. The model reports 1,436.17 ps.
The difference of 277.94 ps lies within the tile's clock arrivals at SS
(251.4 to 353.7 ps in its clock report). The sign-off notes the same two
ports as timed by ``set_max_delay`` alone, with no port budget. No layout
change mends it, so the released layouts are unchanged, and ``make handoff``
fails on these two ports in every design. The miss stands open. Mending it
needs a change to how the views carry the reset bound, not to the layouts.

Not run
-------

The rebuilt speed grade's whole sign-off was not run: lock, design, bench,
coverage, mutants, gate simulation, size, structure, crossings, placement,
macros, grid, routing, antenna, power, drop, DRC, LVS, rebuilt, levels,
goals, faults and the record, so ``runs/signoff.csv`` still holds the
earlier layout's figures. Its setup and hold slack (+33.3 and +11.2 ps) lie
more than 2% from the new layout's, so the record check fails on the speed
grade until a record run writes them again. The routed grid gives the same
power sources as ``signoff/power_sources.toml``. The ECO designs' extraction
ran alone (``--only parasitics``), without the rest of their sign-off.
