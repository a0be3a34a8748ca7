m32-trial-1: placed trial of the derivative before the RTL freeze
=================================================================

The netlist of run m32-synth-1 (commit 2e657a9, three-input slot adds) was
placed on the released floorplan scaled to the side that its own
floorplan-stage area gives (243.54 um, see run m32-outline-1), with scan
flip-flops, clock gates, the flow's constraints (5% OCV, 40 ps setup
uncertainty) and the slow corner. The layout flow was then run on to the
GDS, which the first whole sign-off of the derivative read (run
m32-signoff-1).

Slot add form
-------------

The worst placed slack is -20.8 ps, before timing repair, inside the 5% of
the period (-62.5 ps) that the plan allows. It is the path X select: from
``u_unpack.step_phase[1]`` through the 2:1 operand select into
``multiplier[0].high_part[19]``. Only two ends miss (-20.8 and -3.9 ps),
both there. The three-input slot add's worst end is
``slot_adder[4].value[67]`` at +25.8 ps, so the slots keep the one-cycle
three-input add and resolve keeps its single carry stage. The carry-save
form, with its extra resolve stage and about 950 flops, is not needed.

================================= ==========
Placed figure                     Value
================================= ==========
worst slack, all ends             -20.8 ps
worst slack, slot adds            +25.8 ps
failing ends                      2
utilization over the L            52.3%
west arm, corner, south arm       55.3%, 44.7%, 57.0%
corner rows before repair         39.2% of 10,813 um2
================================= ==========

Floorplan
---------

The macros keep the released arrangement. Global placement, left free,
put path X's multipliers, tree and limb shifter along the west edge beside
the A banks' operand registers, and path Y's in the south arm beside the B
operand registers, while the exact accumulator and resolve stay in the
corner. The corner is therefore at 39% of its rows, well under the 55%
bound, and the arms take the extra logic at 55 to 57%. The plan's
alternative, X and Y side by side at the notch corner, would put about
6,400 um2 of logic into the corner's 10,813 um2 of rows (59%), over the
bound, so no region was imposed, and the result skid buffer and output
registers stay in their released strip at the corner's south edge. The
cost is that the 448-bit slice products of each path cross from its arm
into the corner, which the timing above and the routing of run
m32-signoff-1 absorb.

The estimated congestion of the placed design (``doc/layout_m32_congestion_placed.png``, drawn by ``make DESIGN=soapberry_tc_m32 congestion-image``)
shows no hot spot outside the macros. Global routing of the same layout
overflowed on 1 gcell edge by 1 track before its last iteration and ended
with none (tightest area 101% of what detailed routing fills, at the
result strip), and detailed routing left no violation.

Not checked here: hold and the fast corner at placement (the tree does
not exist yet), and the corner trial with the carry-save form, since the
three-input form met.
