eco2-layout-1: ECO 2 on base B's spare cells
=============================================

ECO 2 makes revision 2 of base B in the metal and via layers alone.
``make DESIGN=soapberry_tc_f900b_eco2 eco`` synthesized the twice-patched
copy with the frozen script (35,642 cells), copied base B's routed database
and ran ``flow/eco2.tcl`` on it with the gate list ``eco/eco2/spares``, then
the flow's final steps. Base B's layout was that of commit 071537d, and the
ECO ran at the same commit. The ECO took 1 min 40 s, most of it in
detailed routing.

Mapping
-------

The gate list gives the three changed registers' new next state in the
spare kinds, each as the old next state combined with the new term, so the
old logic keeps driving and no gate is left dead. No input is freed, so no
pin moved to a tie. The script chose one group for each register group:

=========== ============ ============ ===================== ==========
Gates       Group        Place (um)   Mean distance to pins Cells used
=========== ============ ============ ===================== ==========
busy        spare_g026   (11.0, 90.7) 14.7 um to 8 pins     7
revision    spare_g057   (11.0, 190.9) 4.5 um to 8 pins     7
=========== ============ ============ ===================== ==========

The busy group uses both NAND2, both NOR2, two inverters and the AOI22, and
its tie-high holds one AOI22 input. The revision group uses both NOR2, three
inverters, the AOI22 and the OAI22, and its tie-high holds two AOI22
inputs. ``u_sequencer.status_q[0]``, ``u_ring.low_nibble[1]`` and
``u_ring.low_nibble[0]`` moved their D pins to the new nets.

Result
------

The script's own comparison found no cell added, removed, resized or moved,
fill included. It rerouted 30 nets (the 14 new ones, the sources that
gained a load, the old data nets and the two groups' tie nets), of which 14
were routed at the start. Detailed routing left no violation and the
antenna check found none. From the script's report::

   cells added, removed, resized or moved: 0
   nets rerouted 30, of them 14 routed at the start
   routed: setup at slow, worst 190.5 ps at u_step_pipe.u_slice_mul_array.gate_row[2].partial_gate.u_icg/ENA
   routed: hold at slow, worst 77.9 ps at u_ring.low_nibble[3]$_DFFE_PP_/SI
   routed: hold at fast, worst 26.7 ps at u_fill_port.data_q[111]$_DFF_P_/SI
   routed: whole design at slow, worst setup 39.5 ps, worst hold 18.3 ps

The worst setup path through a touched net ends at a clock gate's enable
outside the changed cones. The touched nets include the sources that gained
a load, among them the sequencer's copy of the core reset, which reaches
many ends. Every touched path has more slack than the design's worst.

Masks
-----

``make DESIGN=soapberry_tc_f900b_eco2 check-mask-layers`` compared the two
GDS files layer by layer in 109 s. Ten layers differ, all metal and via,
and M1 does not differ at all, because every rewired pin keeps its access
via and the old landing:

========= ==================
Layer     Differing polygons
========= ==================
V1        88
M2        99
V2        130
M3        82
V3        53
M4        33
V4        15
M5        12
V5        10
M6        5
========= ==================

The report ends ``MASK LAYERS PASS``. Fin, active, gate, LIG, LISD, V0,
the threshold and implant layers, the cell boundary, M1 and V6 to M9 are
the same. So ECO 2 makes ten masks again, V1 to M6.

Spares
------

``make DESIGN=soapberry_tc_f900b_eco2 spare-report`` held all 949 spares
to their master and place from base B's grid stage through ECO 2's final
database, and counted 16 used: the 14 gates and the two groups' tie-high
cells. The used spares leave two holes in the field near the west edge, so
the largest distance from a site outside the pin channels to a free AOI22,
OAI22, tie-high, inverter or NOR2 rose from about 14 to 22 um.
