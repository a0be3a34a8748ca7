route-1: first clock tree, routing and GDS
==========================================

The trial netlist of run synth-1 was taken through the clock tree, global and
detailed routing, fill and GDS at eight threads. Moving from four to eight
threads reran placement, whose slack moved from -4.9 ps (place-1) to -17.1 ps
on the same netlist. The tree and the repair after it then closed setup.

================ ========= ====== ========= ==================== ========== ========== =====
Stage            WNS (ps)  TNS    Hold (ps) Overflow, DRC        Area (um2) Hold cells SLVT
================ ========= ====== ========= ==================== ========== ========== =====
placed           -17.1     -45.8  \-        \-                   6,260      0          14.5%
clock tree       +31.3     0      +9.7      \-                   6,554      110        11.5%
global route     +23.6     0      +10.0     5 edges over derated 6,693      250        11.0%
detailed route   \-        \-     \-        0 violations         \-         \-         \-
final, extracted +51.3     0      +8.8      0                    6,693      250        11.0%
================ ========= ====== ========= ==================== ========== ========== =====

Hold is at the fast corner. The hold cells are almost all HB delay cells and
take 3.7% of the standard-cell area, against the limit of 10%.

Clock tree
----------

A root buffer at the west pin drives a trunk to a buffer at the notch corner,
which takes every sink. The trunk carries a rule of double spacing. ASAP7
allows no double width on M6 and M7, so the rule has normal width. Clock wires
are estimated on M5. Each macro has its own clock buffer, fed at first through
a placeholder buffer that the tree builder balances with the flip-flops and
that is removed once the tree is built. This clocks the macros 13.5 to 45.8 ps
ahead of their input registers, against the 30 ps planned. The A banks get the
least lead, because the free-running branch reaches them late. The nearby input
registers are all behind clock gates, so the macro pins could not be hung on
their nets as the plan had it. ``scan_en`` has a buffer tree of 723 buffers.

At the final stage the flip-flops see the clock at 297 to 339 ps and the macro
pins at 273 to 303 ps at the slow corner, a skew of 65.7 ps and an insertion
delay of 338.7 ps. The ring clock has its own tree with 1.6 ps of skew.

Sign-off timing
---------------

The sign-off command's timing checks (slack, electrical, clocks) passed on
this layout in both modes, with its own extraction:

================================ ============
Figure                           Value
================================ ============
setup, func, SS                  +57.4 ps
hold, func and shift, FF         +9.0 ps
setup, shift, SS                 +449.7 ps
clock latency (slow)             322 ps
clock skew                       44 ps
port skew                        21 ps
clock slew at the register pins  42 ps
================================ ============

The worst setup path runs from ``multiplier[8].high_part[0]`` to
``product[27]`` in the product tree. The worst hold path runs from
``scan_in[15]`` to a scan input of the multiplier array.

Open and unchecked
------------------

Global routing ends with five gcell edges one track over the derated capacity,
on M6 at the west pin edge of accumulator bank 4, where read data crosses the
register file. Lowering the derating on M2, M4 and M6 and allowing more
iterations did not clear them, and detailed routing finished with no
violation. Signals are routed on M2 to M7: with M1 open the detailed router
took 12 times as long and left six violations at accumulator bank 0. The final
hold slack of +8.8 ps is positive but under the 10 ps margin that repair
aimed for.
