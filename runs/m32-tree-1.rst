m32-tree-1: the derivative's clock insertion delay
==================================================

Run signoff-6 gave the derivative 345.8 ps of core clock insertion delay
against the specification's 350 ps, so only 4.2 ps were left for the SM's
clock plan, against 22.7 ps in the released tile. This run finds the cause
in the tree and brings the routed insertion delay to 329.7 ps at the
sign-off extraction, 20.3 ps under the limit, with two settings of the
derivative's flow. The released tile's layout is unchanged.

Method
------

Each tree was judged after clock tree synthesis and hold repair, before
routing, on the flow's placement estimates (clock wires on M5). The latency
of a sink is the midpoint of its early and late arrival at the slow corner,
over every flip-flop and macro clock pin, as the clock report counts it.
The stage report prints these figures for the tree stage. On the routed
layout of run signoff-6 with the flow's own extraction, the stage report
reads 344.5 ps and the clock report 344.3 ps, so the two agree, and the
sign-off extraction reads 1.3 ps more (345.8 ps). The clock report's own
mode without parasitics read 213.8 ps on the tree stage's DEF, which is far
from any routed figure, so it was not used.

The tree stage ran on the placement of run signoff-6, which the flow
reproduces byte for byte at 4 threads (``make DESIGN=soapberry_tc_m32 cts
PNR_THREADS=4``). ``make DESIGN=soapberry_tc_m32 clock-paths`` traces the
latest and the earliest sink cell by cell from the clock port, with each
cell's delay and the delay and length of the wire that it drives, and ranks
the clock gates by their latest register. ``CLOCK_PATHS_STAGE=final`` does
the same on the routed layout with the flow's extraction.

Baseline
--------

================================ ================= ==========================
Figure                           Tree stage        Routed, run signoff-6
================================ ================= ==========================
insertion delay (SS)             361.5 ps          345.8 ps
skew                             71.3 ps           62.5 ps
hold at FF and SS                +9.3 ps, +13.4 ps +10.0 ps, +18.5 ps
hold buffers                     1.59%             3.48%
================================ ================= ==========================

The tree stage reads 15.7 ps more insertion delay than the sign-off on this
tree and 8.8 ps more skew. Hold is repaired with 10 ps of margin at the tree
stage and again with 12 ps on the routed design, and more than half of the
hold buffers come from the repairs after the tree.

Cause
-----

The latest sink is ``u_acc_banks.step_tag_q[9]`` at (23.2, 91.4) um and the
earliest is the read clock of accumulator bank 5, which is meant to lead by
about one buffer. Both share the trunk and the first buffer below the
branch:

============================= ========================= =========================
Part of the path              Latest, step_tag_q[9]     Earliest, bank 5 rclk
============================= ========================= =========================
port and trunk wire           22.6 ps (120 um)          22.6 ps
root and branch buffers       91.3 ps                   91.3 ps
cells below the branch        204.4 ps, 5 cells         142.1 ps, 3 cells
wires between those cells     34.6 ps                   22.4 ps
leaf wire                     8.7 ps (55 um)            11.9 ps
total                         361.5 ps                  290.2 ps
============================= ========================= =========================

The five cells below the branch are a first-level buffer, the accumulator
banks' C clock gate (``u_acc_banks.u_c_gate``) and three buffers of the
gated tree. That gate clocks the 64 C registers, which lie along the
corner's south edge around (92, 11) um, and the 10 step tag registers,
which sit by the unpack stage near the west edge around (24, 115) um, 171 um
away (Manhattan, between the centroids). The tree builder needed a third
level below the gate to span both, with a fan-out-of-one BUFx2 on each
branch towards the step tag registers and a leaf that served one step tag
register and one C register 91 um apart. In the released tile the same
group spans about 70 by 75 um, gets two levels and is also the latest group,
at 340.1 ps on the tree stage. The ten latest sinks of the derivative all
hang from this gate.

The branch buffer is not the cause. It stands at (91.5, 90.2) um, 5 um east
of the centroid of the 8,042 clock pins (86.4, 91.1) and within 0.5 um of
the point whose longest distance to a pin is least. Paths X and Y lie in the
west and the south arm, mirrored about the diagonal, so they pull the
centroid along the diagonal and not off it. The trunk and its two buffers
take 114 ps, 7 ps more than in the released tile because the branch drives
ten loads instead of five.

Moving the branch buffer by 2 um in any direction moved the insertion delay
between 329.0 and 367.5 ps, because the builder's clustering changes with
it. Each change below was therefore judged at five positions of the branch
buffer: the computed one and 2 um east, west, north and south of it.

Fix
---

Two settings in the derivative's flow configuration, both read by the clock
setup script:

* ``CLOCK_GATE_COPIES`` makes a copy of the C clock gate, with the same
  inputs, at the centroid of the step tag registers, and moves those
  registers onto it. Each gate then clocks one compact cluster. The script
  stops the tree stage when a listed gate does not exist or its pattern
  matches no register, and a misspelled pattern was seen to stop it.
* ``CTS_BUF_LIST`` builds the tree of plain buffers. With the gate copy
  alone the latest sinks became the clock pins of the B operand macros
  ``u_b0_bank2`` and ``u_b1_bank2``, which came 15 ps after their input
  registers. The builder had placed a delay cell (82 ps) ahead of their
  macro clock buffers, and once the lead buffers were taken out after the
  tree that cell drove the macro clock buffers with a slow edge. The tree's
  own arguments replace the flow's, so the script passes the list to the
  builder itself.

Latest sink at the tree stage, in ps, for each position of the branch
buffer:

=================== ========= ========= ========= ========= ========= =======
Setting             computed  east      west      north     south     worst
=================== ========= ========= ========= ========= ========= =======
before              361.5     367.5     329.0     362.1     356.6     367.5
buffers alone       339.4     363.7     343.3     358.3     346.7     363.7
gate copy           344.1     342.6     352.3     343.8     344.5     352.3
gate copy, buffers  333.8     332.7     335.9     339.3     330.2     339.3
=================== ========= ========= ========= ========= ========= =======

With buffers alone the latest sinks were the step tag registers in one
tree and the registers of slot adder 3 in the other four, two of them over
355 ps. With the gate copy alone the delay cell stood ahead of the two B
macros in three of five trees, which set the insertion delay there.
Together the two settings hold every position within 9.1 ps. Hold at FF
stayed positive at every position (+3.0 ps at the least, repaired to its
margin on the routed design) and the hold buffers at 1.24 to 1.48% of the
cell area.

After the fix the latest routed sink is
``u_step_pipe.u_exact_acc.slot_adder[9].value[63]``, 329.4 ps on the stage
report, with 21.8 ps of port and trunk wire, 80.4 ps in the root and branch,
207.0 ps in four cells below the branch (a first-level buffer, the slot's
clock gate and two buffers), 17.6 ps of wire between them and 2.5 ps of leaf
wire. No group stands out any more, and the latest sinks of the twelve
latest gated groups lie within 8 ps of each other.

Results
-------

=============================== =============== =============== ===============
Figure                          Before          Gate copy       Gate copy,
                                                                buffers
=============================== =============== =============== ===============
**Tree stage**
insertion delay (SS)            361.5 ps        344.1 ps        333.8 ps
latest macro clock pin          343.4 ps        344.1 ps        314.1 ps
skew                            71.3 ps         68.4 ps         57.8 ps
tree levels, clock buffers      8, 518          7, 458          8, 433
hold at FF and SS               +9.3, +13.4 ps  +10.0, +17.6 ps +10.0, +18.7 ps
hold buffers                    1.59%           1.24%           1.42%
setup (SS)                      -3.8 ps         +14.0 ps        +19.4 ps
**Routed, flow's extraction**
insertion delay (clock report)  344.3 ps        330.5 ps        329.3 ps
skew (clock report)             62.1 ps         62.2 ps         61.8 ps
hold at FF and SS               +12.1, +20.1 ps +12.1, +31.5 ps +12.2, +15.7 ps
hold buffers                    3.48%           2.89%           3.20%
setup (SS)                      +54.5 ps        +47.7 ps        +31.4 ps
standard cells, area            72,389,         70,976,         73,007,
                                9,489.3 um2     9,368.6 um2     9,519.0 um2
SLVT cells                      6.86%           7.58%           10.73%
=============================== =============== =============== ===============

The tree stage's setup figure before the fix is the scan enable's input
path, which the repair after global routing closes. The tree stage read
4.4 ps more insertion delay than the routed layout on the new tree and
17.0 ps more on the old one, so a tree stage figure gives no routed figure
by a fixed offset, and the routed layout was checked.

``make DESIGN=soapberry_tc_m32 pnr PNR_THREADS=4`` took 3 minutes 49 seconds
from the netlist to the GDS beside two sign-off runs, and 5 minutes 6 seconds
in an earlier try beside other jobs, with the same layout. Detailed routing
ended with no violation, and global routing ended as in run signoff-6, with
one gcell edge one track over its adjusted capacity and tracks free around
it.

Sign-off checks
---------------

The sign-off command ran its parasitics, slack and clocks checks on the new
layout (``signoff run signoff/soapberry_tc_m32.toml --only
parasitics,slack,clocks -j 4``), in 25 minutes beside another design's whole
sign-off. All three passed, and the clock report on the sign-off's SS
extraction gave the insertion delay and skew below::

    PASS  insertion delay: 329.7 ps at u_step_pipe.u_exact_acc.slot_adder[9].value[63]$_DFF_P_/CLK (limit 350 ps)

================================ ===================== =====================
Figure                           Run signoff-6         This run
================================ ===================== =====================
insertion delay (clock report)   345.8 ps              329.7 ps
skew (clock report)              62.5 ps               59.3 ps
sign-off clock latency at SS     325.0 ps              315.2 ps
port skew                        20.9 ps               18.2 ps
setup at SS, func and shift      +69.2 ps, +204.5 ps   +39.2 ps, +167.3 ps
hold at FF and SS                +10.0 ps, +18.5 ps    +11.0 ps, +16.3 ps
hold buffers                     3.48%                 3.20%
================================ ===================== =====================

Setup lost 30 ps, and not to the clock. The worst paths are now the
multipliers' product adders, from a low or high part register to a product
register, such as bit 27 of multiplier 9 at +39.2 ps, whose launch and
capture gates differ by 6.6 ps once the common path is taken out. The
timing repairs left a chain of nine full adders of the synthesized netlist
on this path, where the layout of run signoff-6 had rebuilt cells. With the
flow's extraction its data path takes 1,155 ps, against 780 ps and 381 ps of
slack before.

Further runs of the command passed the placement, structure, electrical,
equiv and rtl checks on the same layout. The copied gate is legally placed,
no slew or capacitance is over its limit, the final netlist, copy included,
is proved equal to the synthesized one register by register, and the RTL
comparison left 647 of 26,805 points to random cycles (645 in run
signoff-6).

The record check of the next whole sign-off holds the derivative's setup and
hold slack within 2% of the recorded +69.2 and +10.0 ps, so it will fail
until a record run writes the derivative's figures again.

Released tile
-------------

The released tile sets neither setting. Its tree stage and routed layout,
rebuilt with the new clock setup script, equal those of run signoff-6 byte
for byte in the database, the DEF and the netlist, and in the GDS but for
its dates.

Not checked
-----------

The whole sign-off was not run, so gate-level simulation, power, drop, DRC,
LVS and the remaining checks wait for it. The settings were not
tried on the released tile, whose latest group spans 70 um and sits 22.7 ps
under the limit. The tree builder's summary lines of the three trees are
kept with the tool log excerpts under the run's name.
