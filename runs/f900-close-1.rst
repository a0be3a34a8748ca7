f900-close-1: the synthesis target closes the speed grade at 1.111 ns
======================================================================

The released tile, timed at 1.111 ns on its routed layout of release 1.2
with the sign-off's extraction and the speed grade's functional
constraints, missed setup by 83.3 ps at SS (run released-at-f900, a
sign-off timing run of the released layout). Its worst paths all ran from
unpack's step phase into the first multiplier stage, and 248 of 14,818 ends
missed, by 7.25 ns in all. The multiplier's product add, which an early layout of the tile had as
its worst routed path, stood at +17.7 ps, so it was no longer the path to
fix. These were the five worst ends:

======================================================== ===================================== ========
Start                                                    End                                   Slack
======================================================== ===================================== ========
``u_unpack.step_phase[3]``                               ``multiplier[6].low_part[20]``        -83.3 ps
``u_unpack.step_phase[3]``                               ``multiplier[5].high_part[20]``       -78.7 ps
``u_unpack.step_phase[3]``                               ``multiplier[5].high_part[19]``       -78.5 ps
``u_unpack.step_phase[3]``                               ``multiplier[6].low_part[19]``        -76.1 ps
``u_unpack.step_phase[3]``                               ``multiplier[13].high_part[17]``      -73.8 ps
======================================================== ===================================== ========

The first step of the closing plan is the synthesis target and the repair's
Vt budget. The speed grade's flow constraints give synthesis the 1.111 ns
clock, which maps the multipliers' first stage and the product add for it,
and repair keeps the released tile's three Vt flavours with SLVT free up to
the 28% limit. Synthesis met 1.111 ns by 24 ps at its layout estimate, with
35,600 cells against 34,724 at 1.25 ns. At placement the worst path was
unpack's step phase into the first multiplier stage, at -88 ps before the
tree and repair, and the tree step's repair ended at +3.6 ps. Global route
read +19.9 ps, and the routed design +19.5 ps in the flow's own extraction.

The sign-off's extraction read +33.3 ps at SS, with no end missing. The
five worst ends are a port path and three register paths:

============================================ =============================================== ========
Start                                        End                                             Slack
============================================ =============================================== ========
``res_ready`` (result port, 625 ps outside)  ``u_result_port.u_skid1_gate`` enable           +33.3 ps
``res_ready``                                ``u_result_port.u_skid0_gate`` enable           +33.8 ps
``u_exact_acc.slot_adder[11].value[1]``      ``u_resolve.digit_register[8].stored[47]``      +35.7 ps
``u_exact_acc.slot_adder[11].value[1]``      ``u_resolve.digit_register[8].stored[50]``      +39.4 ps
``multiplier[3].high_part[0]``               ``multiplier[3].product[24]``                   +39.4 ps
============================================ =============================================== ========

So the later steps of the plan were not needed. The product add, as its own
item, stands at +39.4 ps and keeps its form. The first multiplier stage is
at +76.2 ps, and +101.3 ps from the step phase. No floorplan change was made and no
cycle added, so the step pipeline, the RTL and its four-cycle windows are
those of the released tile (review case 34), and the speed grade has no
define.

========================================= ================== ==================
Figure                                    released tile at   speed grade
                                          1.111 ns
========================================= ================== ==================
setup at SS, func (sign-off extraction)   -83.3 ps           +33.3 ps
ends that miss, total                     248, -7.25 ns      0
product add, worst                        +17.7 ps           +39.4 ps
first multiplier stage, worst             -83.3 ps           +76.2 ps
cells after synthesis                     34,724             35,600
standard cells placed and routed          48,395             52,141
standard-cell area                        6,641.4 um2        6,997.7 um2
utilization over the L                    52.77%             53.70%
SLVT share of cells                       11.87%             12.60%
hold buffers, share of cell area          3.06%              4.01%
core skew, insertion                      54.2 ps, 327.3 ps  54.8 ps, 320.9 ps
========================================= ================== ==================

The released tile's figures are those of run signoff-9. The speed grade's
clock figures come from the project's clock report on the sign-off
extraction of this layout, and its slacks from the sign-off's timing.

A first try of this step ran with ``scan_en`` at 625 ps outside the tile in
the flow, the released figure taken as an outside budget. That left its
tree 446 ps inside the tile where the released tile gave it 585 ps. The
layout closed with +42.4 ps at sign-off, but the flow constraints were then
corrected to keep the released 585 ps inside the tile (486 ps outside), as
review case 35 states, and the layout above is the one from the corrected
constraints. The two layouts differ by 9 ps of setup slack, and the core
tree of the corrected run came out 14 ps later at its latest flop, which is
the spread one resynthesis gives.
