Soapberry-TC plan
=================

Soapberry-TC is one FP64 tensor core tile of an HPC GPU. Eight tiles sit in
each of the GPU's 144 streaming multiprocessors (SMs). A tile computes
D = A x B + C on 32 x 32 matrices of binary64 numbers in four-term steps, each
rounded once and exact to the bit. It is one flat block in the ASAP7 kit at
800 MHz, with about 50,000 standard cells and 24 SRAM macros, taken from
Verilog RTL to a signed-off GDS. The ports, protocols and registers are given
in the interface specification. This document gives the design behind them.

Function
--------

A pass runs 8,192 steps. Step (s, i, j) rounds the exact value of
``d[i][j] + a[i][4s]*b[4s][j] + ... + a[i][4s+3]*b[4s+3][j]`` to nearest even
and writes it back to ``d[i][j]``. Steps are ordered with s outermost, then i,
then j, so a step reads ``d[i][j]`` 1,024 steps after the previous step on that
element wrote it, and no read-after-write hazard exists inside a pass. The
reference model in ``model/`` applies exactly this order.

Each 53-bit significand is split into four 14-bit slices. Sixteen unsigned
14 x 14 multipliers form the 16 slice products of one binary64 product in a
cycle, and a shifted adder tree reduces them at weights ``2^(14(m+n))`` to the
106-bit product. This slice decomposition and the reduction tree follow the
reference document *Hybrid Precision-Scalable Reduction Tree MACs* (sections 1
to 3). Its truncated-mantissa early accumulation is not used, because results
must be exact.

Exact accumulator
~~~~~~~~~~~~~~~~~

The specification describes a window aligned to the step's maximum exponent
with one sticky bit. That window is not exact when terms that fall out of it
decide the rounding. For example, a = (1, 2^-53, -2^-300, 0) and
b = (1, 1, 1, 0) with c = 0 round to 1 exactly, but the window gives
1 + 2^-52. The design therefore keeps the slice multipliers and the shifted
tree, and replaces the window with a limb-aligned exact accumulator of fixed
latency.

Each of the five terms (four products and c) is an integer significand M times
``2^q``. Its absolute position ``P = q + 2148`` is never negative. The limb
index is ``P div 64`` and the offset ``P mod 64``. A 106-bit product shifted by
its offset spans at most three 64-bit limbs, and c at most two. Every product
marks its three limbs and c its two, whatever the offset, so a step touches at
most 14 limbs, and the top chunk of any term is below 2^41 (2^52 for c).

The slot map gives every touched limb a slot, slot 0 being the highest, from
a mask of touched limbs and a prefix count. Slots hold 68-bit signed partial
sums (64 bits, three bits of growth for five terms, and a sign). At the step's
first product the slots are loaded with c's two chunks, and each product then
adds or subtracts its three chunks in one cycle. No carry moves between slots
while they accumulate.

A run is a set of consecutive touched limbs. The resolve stage turns each run
into a two's complement value with one 896-bit carry-propagate add whose
carries are cut at run boundaries. A run's top slot receives only top chunks,
so its value stays below 2^54 times the weight of its top limb. Runs are
separated by at least one untouched limb, so the highest nonzero run exceeds
everything below it by at least 74 bits. The rounding needs only the exact
value of that run and the sign of the rest: the stage finds the leading bit,
takes 56 bits and a sticky bit, applies the rest's sign as a borrow, and rounds
at the normal or the subnormal position.

Units and pipeline
------------------

One module stands in each file of ``rtl/``. The multiplier count is the
parameter ``MULTS`` of the top, which takes the define ``SOAPBERRY_TC_MULTS``
and is 16 where the define is not set. Only 16 meets both the latency bound
and the pass budget with one product path: at 32 a step every two cycles needs
a second tree and limb shifter and three-input slot adds, which the derivative
has (see Derivative soapberry_tc_m32), and at 8 the fourth product leaves the
tree in cycle 11 and the write lands after the bound. The step datapath and
the slice multiplier array stop elaboration with ``$fatal`` at any count other
than 16 and 32, in synthesis and in every simulator, because the datapath
built at another count would be wrong without a message.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - fill port
     - ``tc_fill_port``
     - valid/ready, beat counters, A and B to the free buffer, C to the
       accumulator banks
   * - command port
     - ``tc_cmd_port``
     - valid/ready, decode, command queue of two
   * - sequencer
     - ``tc_sequencer``
     - pass and step state, addresses, buffer ownership, drain and C-fill
       interlock
   * - operand buffers
     - ``tc_operand_buffers``
     - 16 SRAM wrappers, write steering, read muxes, operand registers
   * - step pipeline
     - ``tc_step_pipe``
     - the arithmetic units below, in order
   * - unpack
     - ``tc_unpack``
     - classify, hidden bit, exponent sums, limb index and offset
   * - c aligner
     - ``tc_c_align``
     - c shifted by its offset into two chunks
   * - slot map
     - ``tc_slot_map``
     - slots of the touched limbs, and runs
   * - multiplier array
     - ``tc_slice_mul_array``
     - 16 unsigned 14 x 14 multipliers, two stages
   * - product tree
     - ``tc_product_tree``
     - 16 slice products into one 106-bit product, two stages
   * - limb shifter
     - ``tc_limb_shift``
     - registered shift by 0 to 63 into three chunks
   * - step context pipeline
     - ``tc_step_context``
     - at 32 only, the step context carried one stage further
   * - exact accumulator
     - ``tc_exact_acc``
     - 14 slots of 68 bits, load and add
   * - resolve
     - ``tc_resolve``
     - run carry resolve, run select, leading bit, extract, sticky
   * - round and pack
     - ``tc_round_pack``
     - round to nearest even, subnormals, overflow, specials
   * - accumulator banks
     - ``tc_acc_banks``
     - 8 SRAM wrappers, C-fill and result writes, c and drain reads
   * - result port
     - ``tc_result_port``
     - drain order, skid buffer, valid/ready
   * - ring
     - ``tc_ring``
     - ring node, register map, frame forwarding
   * - crossings
     - ``tc_mode_sync``, ``tc_status_sync``
     - handshakes between the ring and core clocks
   * - resets
     - ``tc_reset_ctrl``
     - reset synchronizers, the reset of each domain into the other, the
       core reset stretch
   * - wrappers
     - ``tc_sram_sp_256x64``, ``tc_sram_1r1w_128x64``, ``tc_clock_gate``,
       ``tc_sync``, ``tc_reset_sync``
     - macros, clock gates, synchronizers

Cycle 0 is the cycle that ends at the edge where the operand registers take
the macro outputs. The macros sample the step's read one edge earlier, which
the latency at the macro pins counts as the read.

=========== ===============================================================
Cycle       Stage
=========== ===============================================================
0           all eight operands and c are read and registered
1           unpack, exponent sums, limb indices; product 0 enters the multipliers
2           c aligner; slot map done
1 to 5      products 0 to 3 in the multipliers (two stages each, one product a cycle)
3 to 7      product tree (two stages)
5 to 8      limb shifter, one product a cycle
6 to 9      slot adds (c loaded with product 0)
10          run carry resolve
11          run select and leading bit
12          extract, borrow and sticky
13          round and pack, registered
14          result presented to the accumulator bank, written at the cycle's end
=========== ===============================================================

The result is written 15 edges after the read edge, one below the bound of 16.
A step starts every four cycles. Inside a pass the step pipeline never stalls
and no step is replayed, so every step has the same latency.

Memories
--------

============================ ====================== ===== ===============================================
Instance group               Macro                  Count Use
============================ ====================== ===== ===============================================
A buffers 0 and 1, banks 0-3 ``fakeram_256x64``     8     ``a[i][k]`` in bank k mod 4, word 8i + k div 4
B buffers 0 and 1, banks 0-3 ``fakeram_256x64``     8     ``b[k][j]`` in bank k mod 4, word 32(k div 4) + j
accumulator banks 0-7        ``fakeregfile_128x64`` 8     ``d[i][j]`` in bank j mod 8, word 4i + j div 8
============================ ====================== ===== ===============================================

``fakeram_256x64`` is 16.72 x 42.0 um and ``fakeregfile_128x64`` is
8.36 x 33.6 um. Every signal pin is on the left edge on M4, and the supply
stripes are on M4. Both have only a typical timing view, so timing derates them
by 10%. The project writes its own simulation models of both, because the
kit's regfile model has the wrong ports and both kit models OR a write into
the old word. The regfile's write mask is tied to all ones in its wrapper and
both its clocks take the core clock.

With this mapping a fill beat of A or B writes one word in all four banks of
its buffer, and a C beat or result beat touches four of the eight accumulator
banks at one word. A step reads one word in each of the eight operand banks
and one accumulator bank. A drain reads D on the regfile read ports while the
next C arrives on the write ports one beat behind, so no word is read and
written at the same edge.

Clocks, resets and modes
------------------------

=========== =============== =========================== =========
Clock       Port            Functional                  Shift
=========== =============== =========================== =========
core clock  ``core_clk``    1.25 ns                     10 ns
ring clock  ``ring_clk``    5.0 ns, asynchronous        10 ns
=========== =============== =========================== =========

The modes are ``func`` and ``shift``. In shift, ``test_mode`` is held at 1 by
case analysis and both clocks run at 10 ns. ``scan_en`` is timed there as a
tester input with the mode's port budget of 0 to 500 ps against each clock, so
its tree to every scan flip-flop and clock gate and the capture paths are timed
at the shift period. The core clock has 40 ps of setup and 10 ps of hold
uncertainty.

Each domain has an active-low reset that enters through its own two-flop
synchronizer. All flip-flops then use synchronous reset, because no ASAP7 scan
flip-flop has a reset pin. Each ready output is gated by its domain's local
synchronized reset, so nothing completes while the logic behind it is in
reset. Every clock gate is open while its domain's synchronized reset is
asserted, so gated flip-flops reach their reset values.

The mode word crosses from ring to core and the status word from core to ring
through request and acknowledge handshakes with two-flop synchronizers. Each
reset is also synchronized into the other domain, and both halves of every
crossing are held in reset while either domain is. Acknowledge synchronizers
reset to busy. Status crosses continuously, and the ring sends the mode word
again whenever either side leaves reset. The synchronized core reset is
stretched to 12 core cycles (three ring periods) before it goes to the ring
domain, because a shorter pulse can fall between two ring clock edges.

RTL freeze
----------

The RTL is frozen at commit 8e26c08. From there on an RTL change needs a
reason from a report, a review or a failing test, and goes through the same
review as the plan. One change has followed, from the design review's case 18:
the elaboration check on ``MULTS`` (commit 7199189), which leaves the netlist
at 16 byte for byte the same (run mults-1). The derivative's two product paths
(commit 2e657a9, see Derivative soapberry_tc_m32) leave it the same as well.
The outline is sized from the scan-inserted netlist of this RTL (see
Floorplan). ECO 1 changes the function after release 1.1 by a patch on a copy
of the RTL, and leaves the frozen RTL as it is (see ECO 1).

Floorplan
---------

The outline is a square bounding box of side S with the northeast quarter
removed for the SM's dispatch and issue logic. The core is the L-shaped
remainder. Its three quarters are the west arm (northwest), the corner
(southwest) and the south arm (southeast), and the notch corner is the point
(S/2, S/2).

The side follows from 50% utilization of the L-shaped core by standard cells,
taps and macros at the start of placement. The core is the die less a margin of
1.08 um, and its notch corner lies at the die's centre, so the L has an area of
(S - 2.16)^2 - (S/2)^2. The plan's trial side of 236 um came from the 13,483 um2
of the 24 macros (16 x 702.2 plus 8 x 280.9) and an estimate of 7,400 um2 of
standard cells.

At RTL freeze the scan-inserted netlist takes 19,244 um2 of cells, taps and
macros at the floorplan stage. For 50% the L must be 38,488 um2, which gives
S = 229.42 um. The side is a multiple of 0.54 um, so that the notch falls on a
row boundary, and 229.5 um gives an L of 38,516 um2 at 49.96%, while one step
smaller would exceed 50%. The outline is therefore a square of 229.5 um
(52,670 um2) with its northeast quarter of 114.75 um removed.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - west arm
     - the 8 A banks in two rows of four, mirrored pairs facing two vertical
       pin channels, with their write registers, read muxes and the A
       operand registers at the arm's south end
     - A fill enters from the west edge, and A operands run south into the
       corner
   * - south arm
     - the 8 B banks laid out as in the west arm, with the B operand registers
       at the arm's west end
     - B operands run west into the corner
   * - corner, northeast
     - unpack, slot map, c aligner, multiplier array
     - nearest both operand registers and the notch
   * - corner, middle
     - product tree, limb shifter, exact accumulator, resolve, round
     - the datapath flows from the notch corner towards the southwest
   * - corner, south edge
     - the 8 accumulator banks in four mirrored pairs on their own vertical pin
       channels, two rows of two pairs (about 61 x 75 um), with the result
       skid buffer and output registers between them and the south pins
     - c reads and result writes stay next to round and pack, and results
       leave south
   * - west edge
     - fill port registers and C steering in a strip along the edge
     - C goes south to the accumulator banks
   * - notch corner
     - sequencer, command port, ring
     - command and ring pins face dispatch

Every output port comes from a register and every data input is registered
next to its pins. The handshake inputs also feed their ready, count and output
registers through two or three gates, which the port budgets cover.

Pins: the fill port and ``core_rst_n`` are on the west edge with ``core_clk``
at its midpoint. The command port is on the notch's west-facing edge and the
ring on its north-facing edge. The result port is on the south edge, and the
test and scan ports are on the outer north edge of the west arm.

The wide buses (448 bits of slice products, 192 bits of shifted chunks and the
896-bit slot file) stay inside the corner and never fold round the notch. Every
macro is unrotated (R0, or MY for the facing member of a pair), so that its
horizontal M4 supply stripes cross the M5 straps. Macros sit on the
manufacturing grid with halos of at least 2 um and channels wide enough for
their pin buses and for hold buffers on their inputs. Soft blockages keep
placement out of the channel mouths. The corner holds only the arithmetic and
stays at 55% or less of its free area before repair.

Power grid
----------

Signals use M1 to M7. The block grid has M1 and M2 rails, M5 and M6 straps over
the whole core, and M7 straps. M8 and M9 carry the SM's grid, which the block
draws over its own area and exports as its supply pins on M9. Macro grids join
each macro's M4 supply stripes from M5.

The drop limit is 3% of 0.7 V (21 mV) on each of VDD and VSS at the typical
corner. The macros are taken at 3 mW for each 256 x 64 and 2 mW for each
128 x 64, 64 mW in all, added to the workload's power. Both figures are
estimates from abstract models. The macro clusters draw about 2.75 W/mm2, so
the grid is sized from the cluster density and not from the block average.
The drop is analysed with the SM's bumps as feed points, at a pitch of 40 um or
less for each rail, each fed over its pad footprint on M9. This pitch is an
assumption on the SM grid, which the integration notes repeat. Whole straps
are never taken as the feed. In a hierarchy the drop limit is shared between
the levels, since their drops add, so the SM owner must leave the block its
3%.

Clock tree
----------

The core clock enters at the west midpoint and runs on a trunk on M6 and M7
to a branch buffer, which the tree builder's balanced tree spreads from to the
west arm, the corner and the south arm. The branch buffer stands at the point
whose longest distance to any clock pin is smallest, in the corner near the
notch, rather than at the notch corner itself: there the tree builder added a
level of its own at the registers' centre, about 20 ps deeper on every path.
The trunk has double spacing, since ASAP7 allows no double width on M6 and
M7. Clock wires are estimated on M5. The
24 macro clock pins are taken off the tree builder's macro tree and hung on
the register tree, so that their arrival follows the flip-flops. The targets
are an insertion delay of at most 350 ps and a skew of at most 80 ps over all
flip-flops and macro clock pins, counting each macro's internal clock latency
(zero in these views, which the clock reports state).

Hold buffers must stay under 10% of the standard-cell area. This binds on the
macro input paths: 1,824 live macro inputs (the 512 write-mask pins are tied)
each need about 50 ps of hold. To keep within it, the macros are clocked about
30 ps ahead of their input registers (inside the skew target), hold repair may
use the kit's HB delay cells, and the flow's SDC leaves ``scan_en`` and
``test_mode`` free so that shift paths get hold repair too. Repair aims for
10 ps of hold before routing. The estimate of the clock wires at global route
can be several picoseconds off the routed clock, so hold is repaired once more
on the extracted routed design, to 12 ps at the ends under that margin. The ring clock has
its own small tree from the notch edge.

DFT
---

Every flip-flop is a scan flip-flop. Synthesis maps to DFFHQN, which a database
script swaps for SDFH after the floorplan. The flip-flops are stitched by
location after the first global placement into 16 core chains and one ring
chain of balanced length, and no chain mixes clocks. Clock gates are the kit's
ICG cells behind ``tc_clock_gate``, with the test enable on ``scan_en``. SDFH
has only an inverting output, so chains invert, which the shift simulation
accounts for. A reset synchronizer's first stage is never a chain end.

Budgets
-------

=============== ==========================================================
Item            Budget
=============== ==========================================================
standard cells  about 35,000 after synthesis at MULTS = 16 (run synth-1),
                against the specification's estimate of 50,000; the limit
                setting is 100,000, and synthesis may hold 150,000
utilization     50% at freeze over the whole L, which sets the outline; the
                corner at 55% or less of its free area before repair
outline         the specification's outline, fixed at RTL freeze: the
                bounding square of side 229.5 um, held to 52,669 to
                52,671 um2 of die area as a goal of the limits
setup           SS, 5% OCV, 40 ps uncertainty, met after routing; placed
                slack within 5% of the period (-62 ps) at the trial netlist
hold            SS and FF, 10 ps uncertainty
SLVT            at most 28% of cells; LVT unrestricted
step latency    at most 16 cycles at the macro pins, 15 by design
pass            32,768 cycles of steps; at most 320 cycles of overhead per pass
                (a drain of 256 beats, the pipeline and port latencies)
hold buffers    at most 10% of standard-cell area
static drop     3% per rail
=============== ==========================================================

Derivative soapberry_tc_m32
---------------------------

The derivative ``soapberry_tc_m32`` is the same tile at ``MULTS = 32``, built
from the same RTL and the same top, ``soapberry_tc``, with the same ports. Its
design description sets the define ``SOAPBERRY_TC_MULTS`` to 32, and its
hand-off views carry its own name, ``soapberry_tc_m32``. The released
tile is unchanged. At 16 the RTL elaborates as before, and its synthesized
netlist is byte for byte that of release 1.0.

Two products enter the multipliers every cycle, so a step starts every two
cycles and a pass takes 16,384 cycles of steps, in the same order ``s``, ``i``,
``j``. The capability register reads 32. Fill, drain, the C load, commands,
the ring, resets and scan are unchanged. The released top-level testbench
measured both tiles in the simulator, the released tile in release 1.0 (run
signoff-5) and the derivative on commit 2e657a9. The step latency was the
same in every run of the derivative.

============================ ============= ====================
Figure                       Released tile ``soapberry_tc_m32``
============================ ============= ====================
multipliers                  16            32
step interval                4 cycles      2 cycles
cycles of steps a pass       32,768        16,384
cycles a pass, measured      33,041        16,657
pass overhead, measured      273           273
step latency, measured       15 cycles     13 cycles
============================ ============= ====================

Product paths
~~~~~~~~~~~~~

The four products of a step run on two product paths. Path X takes products 0
and 2, and path Y products 1 and 3. Each path has 16 multipliers of the slice
multiplier array (0 to 15 on X, 16 to 31 on Y), its own product tree and its
own limb shifter. Path X keeps the released instance names, and path Y's tree
and shifter are ``u_step_pipe.path_y.u_product_tree`` and
``u_step_pipe.path_y.u_limb_shift``. Unpack selects the operands of each path
2:1, where the one path at 16 selects 4:1.

A product's three chunks fall in three different slots, so each slot takes at
most one chunk from each path in a cycle. A slot add at 32 is the slot's value
(c's chunk in its place for the first pair of products) plus chunk X plus chunk
Y, a three-input add in one cycle. Five terms still need only three bits of
growth, so the slots stay 68 bits wide.

Step context
~~~~~~~~~~~~

Besides the products, the limb shifters and slot adds need the step's context:
the offsets, signs, special flags and result tag from unpack, c's chunks from
the c aligner, and the slots from the slot map. At 16 a step lasts four cycles,
so each part is registered once and lives until the slot adds are done with it.
At 32 the operand registers take the next step at the end of cycle 2, so the
context must be taken by then, and a register loaded once a step is overwritten
two cycles later, at the end of cycle 4, before this step's limb shifts and
slot adds in cycles 5 and 6 (the design review's case 22). The derivative keeps
each step's context in two ways:

* Unpack registers the context (24 offset bits, 4 signs, 4 special flags and
  the 10-bit result tag) at the end of cycle 2. The step context pipeline
  (``tc_step_context``, instance ``u_step_pipe.context_pipe.u_step_context``)
  registers it once more at the end of cycle 4, into cycles 5 and 6.
* c's significand and the slot map's bases are registered at the end of
  cycle 2 instead of cycle 1. The c aligner's chunks and the slot map's slots
  are then registered at the end of cycle 4 and live in cycles 5 and 6 without
  a second copy.

The plan asked for the context to be carried two deep from cycle 2 and put
that at about 220 flops for the whole context. Because c and the slot map take
their inputs a cycle later, only the 42 bits from unpack need a second
register, and the step context pipeline has 42 flops.

Pipeline at 32
~~~~~~~~~~~~~~

Cycles count as in the pipeline at 16, cycle 0 being the operand read.

=========== ===============================================================
Cycle       Stage
=========== ===============================================================
0           all eight operands and c are read and registered
1           unpack, exponent sums, limb indices; products 0 (X) and 1 (Y)
            in the first multiplier stage
2           products 2 and 3 in the first multiplier stage, 0 and 1 in the
            second; context, c significand and slot-map bases registered
3           slot map and c aligner, registered at the end of cycle 4;
            product tree first stage for products 0 and 1
4           product tree second stage for 0 and 1, first stage for 2 and 3;
            context into the step context pipeline
5           limb shifters for products 0 and 1; tree second stage for 2 and 3
6           slot adds of products 0 and 1, c loaded; limb shifters for 2 and 3
7           slot adds of products 2 and 3
8           run carry resolve
9           run select and leading bit
10          extract, borrow and sticky
11          round and pack, registered
12          result presented to the accumulator bank, written at the cycle's end
=========== ===============================================================

The result is written 13 edges after the read edge, as the testbench
measures. Resolve, round and pack and the bank write each hold one step for
one cycle, as at 16. The sequencer issues a step every two cycles and ends the
pass 15 edges after the last issue, against 17 at 16.

Size
~~~~

Synthesis of commit 2e657a9 with the flow's constraints gives these units at
both counts:

=========================== =========== =========== ===========
Unit                        Cells at 16 Cells at 32 Flops at 32
=========================== =========== =========== ===========
multiplier array            6,679       17,055      2,126
product tree (path X)       1,484       1,494       300
limb shifter (path X)       1,213       1,168       185
path Y tree and shifter                 2,652       482
exact accumulator           8,001       11,853      1,088
slot map                    769         777         124
step context pipeline                   85          42
unpack                      540         561         105
c aligner                   574         568         117
resolve                     8,734       8,509       1,278
round and pack              303         303         75
every other unit            6,403       6,817       2,134
total                       34,700      51,842      8,056
=========================== =========== =========== ===========

The derivative has 20,537.1 um2 of cells and macros, against 18,273.7 um2 at
16. The plan put the derivative at about 48,000 cells, so it is 8% over, which
is within 10%, and the planned size stands. The multiplier array has 2.6 times
its cells at 16 while its flops only double. Synthesis builds the two arrays
with over three times the full adders and many more two-input gates, and the
paths from the operand selects into the first multiplier stage are tighter than
at 16. The worst of them runs from the a3 operand register to multiplier 27
through 30 cells.

Floorplan at 32
~~~~~~~~~~~~~~~

The derivative keeps the released floorplan's rules, L shape, edge
assignment, pins and macro arrangement. Its outline was sized at its RTL
freeze: the scan-inserted netlist takes 21,635 um2 at the floorplan stage,
so the side is 243.54 um, the L 43,436 um2 at 49.81%, and the bounding-box
die 59,311.73 um2.

The plan put paths X and Y side by side from the notch corner towards the
slot file. That would put about 6,400 um2 of logic into the corner's
10,813 um2 of rows, over the 55% bound, so no region is imposed. Global
placement puts path X with its selects beside the A operand registers in
the west arm and path Y beside the B operand registers in the south arm, and
keeps the slot file and resolve in the corner. The corner then holds 39% of
its rows at placement and the arms 55 to 57%, and the result skid buffer and
output registers stay in their strip at the corner's south edge. Each
path's slice products cross from its arm into the corner, which the timing
absorbs: the placed trial's worst end is -20.8 ps before repair, and the
routed design has +39.2 ps (run signoff-8).

Clock tree at 32
~~~~~~~~~~~~~~~~

The derivative's tree follows the released one, with two settings of its
own in its flow configuration. The accumulator banks' C clock gate also
clocks the ten step tag registers, which sit beside the unpack stage in the
west arm, about 170 um from the C registers in the corner's south strip. A
copy of the gate with the same inputs is placed at the step tag registers
and takes them over, so neither gate needs a tree level more than the rest.
The tree is built of plain buffers, because a delay cell that the tree
builder put ahead of two B operand macros' clock buffers clocked those
macros after their input registers. The insertion delay is 329.7 ps, 20.3 ps
under the target, and the skew 59.3 ps (run m32-tree-1, signed off in run
signoff-8).

Budgets at 32
~~~~~~~~~~~~~

=============== ==========================================================
Item            Budget
=============== ==========================================================
standard cells  about 52,000 after synthesis at MULTS = 32, against a
                locked ceiling of 96,000
outline         the released tile's rule, sized at the derivative's RTL
                freeze: side 243.54 um, die 59,311.73 um2
step latency    at most 16 cycles at the macro pins, 13 by design
pass            16,384 cycles of steps; at most 320 cycles of overhead per
                pass
other items     as for the released tile
=============== ==========================================================

ECO 1
-----

ECO 1 makes revision 1 of both tiles, ``soapberry_tc`` and
``soapberry_tc_m32``. The SM's dispatch must be able to clear the status
error bit without a core reset, because a core reset also discards a D kept
by HOLD between chained passes. Its driver must also tell a tile that has
the clear from one that does not, which it does by reading register 3.

============================== =========================== ================================
Item                           Release 1.1 (revision 0)    After ECO 1 (revision 1)
============================== =========================== ================================
NOP with bit 0 = 1 (CLEAR)     leaves the queue, no effect leaves the queue and clears the
                                                           status error bit
NOP with bit 0 = 0             no effect                   no effect, whatever other bits
                                                           are set
ring register 3                reserved, reads 0x00        revision, reads 0x01, writes
                                                           still ignored
============================== =========================== ================================

The interface specification gives the rules of the error bit and of
register 3 for both revisions. No flop, pin or clock is added.

RTL change
~~~~~~~~~~

The frozen RTL, scripts, benches and release 1.1 layouts stay as they are
and still build. The directory ``eco/eco1`` holds the change as patches, one
for the RTL and one for the testbench. ``make eco-source`` applies them
without fuzz to a copy under ``build/eco1/src``, and the ECO designs'
descriptions read that copy.

In the sequencer, a CLEAR is a NOP at the head of the queue with bit 0 set.
The sequencer decides every drop (an unknown opcode, or an ACC pass without
a held D) and every CLEAR while the command is at the head of the queue,
and at most one command leaves the queue in a cycle. A set and a clear of
the error bit can therefore never fall in the same cycle, and the bit
follows command order. The ring returns the constant 0x01 for register 3
where it returned 0x00.

Two registers change their next-state logic, one in each clock domain:

============================= ========== =========================================
Register                      Clock      Change
============================= ========== =========================================
``u_sequencer.error``         core       cleared by a CLEAR at the head
``u_ring.low_nibble[0]``      ring       bit 0 of a register 3 read is 1
============================= ========== =========================================

Register 3's high nibble is 0 on both revisions and reaches the ring straight
from the read select, so on the ring side only bit 0 of the held low nibble
changes.

Layout change
~~~~~~~~~~~~~

The change is made as a functional ECO on each tile's routed database of
release 1.1, not by a new run of the flow. Every cell outside the two cones
keeps its place, only the nets that the change needs are rerouted, and the
outline, pins, power grid, clock trees and scan chains stay as signed off.
``make eco`` and ``make DESIGN=soapberry_tc_m32 eco`` run the same steps on
the two tiles:

#. Synthesize the patched copy with the frozen synthesis script.
#. Find the fan-in cones of the two changed registers by register name in
   the new netlist, and move them into the routed database.
#. Place only the new cells, with every other cell locked.
#. Remove the gates that no longer drive anything.
#. Repair hold on the touched paths only.
#. Route incrementally and fill.
#. Write the GDS and the hand-off views, under each tile's own name.

Verification
~~~~~~~~~~~~

The testbench patch adds five tests to the copy of the top-level testbench.
The sign-off takes twelve runs at most and the released bench already has
twelve, so each new test follows one released run in the same simulation,
after that run's own checks, and starts with a core reset of its own. The
released runs and their checks are kept, except that register 3 now reads
0x01.

=================== =============== ==========================================
Test                Run             Content
=================== =============== ==========================================
``clear``           ``chain``       a CLEAR after an unknown opcode, after a
                                    dropped ACC pass, with no error pending
                                    and with other bits set, and NOPs with
                                    bit 0 low
``clear_order``     ``run_change``  a PASS with ACC = 1 and no held D, then a
                                    CLEAR, back to back, ends with error 0. A
                                    CLEAR, then an unknown opcode, back to
                                    back, ends with error 1.
``clear_reset``     ``core_reset``  a CLEAR in the first cycle after the core
                                    reset ends, and ring resets that leave
                                    the error bit as it is
``clear_pass``      ``stall``       a CLEAR while a pass runs leaves the
                                    pass, its results and the pass count
                                    unchanged
``revision``        ``ring``        reads and writes of register 3, including
                                    a read cut short
=================== =============== ==========================================

The design review lists the hazards of the change, cases 25 to 33, with the
test that covers each.

Sign-off
~~~~~~~~

The ECO is signed off under its own configurations, ``soapberry_tc_eco1``
and ``soapberry_tc_m32_eco1``. Each takes its base design's limits
unchanged and reads the patched copy, so the equivalence checks compare the
changed layout with the resynthesized netlist and with the patched RTL. A
frozen comparison against release 1.1's routed database adds the ECO's own
goals on the cells added and removed, allows no unchanged cell to move, and
bounds the number of nets rerouted.

Speed grade soapberry_tc_f900
-----------------------------

The speed grade ``soapberry_tc_f900`` is the released tile closed at 900 MHz
(1.111 ns), for an SM that clocks its tensor cores faster. A pass still takes
33,041 cycles, which is 36.7 us against 41.3 us at 800 MHz, so the tile gives
12.5% more throughput in the same area. The released tile closed at 800 MHz
with +55.7 ps of setup slack (run signoff-9), which would carry it to about
835 MHz as it stands.

The speed grade drops into the released tile's place in the SM. It has the
same L outline (52,670 um2 in a bounding square of 229.5 um), the same ports,
and every pin on the same edge, layer and position, so the SM's floorplan and
grid do not change. Its utilization may rise above the released tile's
because the outline is fixed and timing repair adds cells. Its function is
revision 1: it is built from the frozen RTL with ECO 1's patch, as make
applies it for the ECO designs, so register 3 reads ``0x01`` and the
capability register reads 16. It needs no ECO of its own, and its hand-off
views carry its own name.

============================== ========================= =========================
Item                           ``soapberry_tc``          ``soapberry_tc_f900``
============================== ========================= =========================
core clock                     1.25 ns                   1.111 ns
ring clock, shift clocks       5 ns, 10 ns               unchanged
setup and hold uncertainty     40 ps, 10 ps              unchanged
fill, command, result and      500, 560, 625 ps, 2.5 ns  unchanged in ps
ring port budgets
macro power estimates          3 mW and 2 mW a macro     3.375 mW and 2.25 mW
                               at 800 MHz                at 900 MHz
every other target             the specification's       unchanged
============================== ========================= =========================

Constraints
~~~~~~~~~~~

The port budgets are delays of the SM's own logic and wires, so they stay in
ps and the block keeps less of the cycle at each port. The result port, for
instance, leaves 1,111 - 625 - 40 = 446 ps inside the tile, against 585 ps in
the released tile.

The shared constraint file derives four figures from the period. The speed
grade's own functional and flow constraints source it at 1,111 ps and then
issue each of these again, so that the shared file and the released designs'
constraints stay as they are and their timing and exceptions do not move:

================================ ================ ===================== =======================
Figure                           Rule             ``soapberry_tc``      ``soapberry_tc_f900``
================================ ================ ===================== =======================
core scan ports, functional mode half the period  625 ps                625 ps, as the
                                                                        configuration states
crossing bounds, both directions one core period  1,250 ps              1,111 ps
reset-pin bound                  one core period  1,250 ps              1,111 ps
slew limit                       an eighth of the 160 ps                139 ps
                                 period
``scan_en`` in the flow          585 ps inside    625 ps outside        486 ps outside
                                 the tile
================================ ================ ===================== =======================

Half of 1.111 ns would give the 32 core scan ports 555.5 ps, below the
625 ps that the sign-off configuration states for them in the functional
mode, so they keep 625 ps. The flow times ``scan_en`` as a core input, so
that its tree is built and shift paths get hold repair. The functional mode
holds it at 0, so its tree keeps the released tile's 585 ps inside the tile
(1,111 - 40 - 585 = 486 ps outside), and repair spends no more on its 6,519
ends than before. The bound on a reset pin to the outputs stays at one ring
period. Deriving the bounds from the period inside the shared file would have
given the shift mode bounds of 10 ns and widened its exceptions, so the shared
file is left alone. The shift mode is unchanged.

Closing plan
~~~~~~~~~~~~

At 1.111 ns about 85 ps had to come off the released tile's worst paths
(1,250 - 1,111 - 55.7 = 83 ps). The paths to fix are taken from the routed,
extracted timing as well as from placement, because the two differ. At
placement the tightest paths run from unpack's step phase into the first
multiplier stage, about 35 cells. After routing, the released tile's worst
register path was the multiplier's own product add (``low_part + high_part``
shifted by 7, a carry from bit 7 to bit 27) inside one multiplier, which no
register move shortens.

Timing is closed in this order, each idea judged at placement and global
route and each step's result read on the routed and extracted layout:

#. The synthesis target and the repair's Vt budget. Synthesis maps at
   1.111 ns, and repair may spend SLVT up to the 28% limit (11.87% in the
   released tile).
#. The product add as its own item, by a faster adder structure or by passing
   ``low_part`` and ``high_part`` to the product tree as separate rows, which
   removes the add without a cycle.
#. Floorplan fixes, such as the operand registers nearer the select into the
   first multiplier stage.
#. Only then a cycle of latency.

The step latency is 15 cycles, so one cycle can be added at most, and the
accumulate loop stays one cycle. A cycle cannot be added on one path alone.
At 16 multipliers the aligned c, the slot map and the step context are each
held for exactly four cycles and read in their last one, so a cycle added
ahead of the limb shifters would make product 0's slot add load the next
step's c. If a cycle were added there, the c aligner and the slot map would
be loaded a cycle later, the step context carried one more cycle and the
sequencer's tail count raised by one, behind a define in the speed grade's
design description, and the step datapath's unit bench would run with that
define. Without the define the RTL elaborates exactly as before.

The clock tree keeps its structure and targets. More upsizing makes more
short paths, so the hold-buffer share and the drop are watched from the first
placement. The drop was expected near 2.3% on VSS at about 169 mW.

Results
~~~~~~~

The first step closed timing (run f900-close-1). On the released tile's
layout, timed at 1.111 ns on the sign-off extraction, setup missed by
83.3 ps, with every one of the five worst ends in the first multiplier stage
behind unpack's step phase, and the product add stood at +17.7 ps. The
speed grade, synthesized at 1.111 ns and repaired with SLVT free up to its
limit, closed with +33.3 ps at SS. Its worst path is the result port's
``res_ready`` into a skid clock gate's enable, the worst register path runs
from the slot adders into resolve (+35.7 ps), and the product add stands at
+39.4 ps. So the product add keeps its form, no floorplan change was made and
no cycle was added, and the step pipeline and its four-cycle windows are the
released tile's.

The hand-off model check then found the slow model 7.12 ps optimistic at
``cmd_valid``, whose worst path took a full adder's arc from CON to SN, which
the model writer leaves out. The flow now splits the full adders on the
speed grade's port paths into plain cells after the floorplan (run
handoff-model-1). That cost the ``res_ready`` path 13 ps, and the rebuilt
layout closed with +20.2 ps at SS (run f900-signoff-2).

============================== ======================= =======================
Figure                         ``soapberry_tc``        ``soapberry_tc_f900``
============================== ======================= =======================
setup at SS, func              +55.7 ps at 1.25 ns     +20.2 ps at 1.111 ns
hold at FF                     +11.4 ps                +10.7 ps
core skew, insertion           54.2 ps, 327.3 ps       51.0 ps, 323.7 ps
hold buffers, SLVT             3.06%, 11.87%           3.66%, 12.96%
cells synthesized, placed      34,724, 48,395          35,600, 52,311
utilization over the L         52.77%                  53.67%
power at the workload          150.1 mW                169.2 mW
drop, VDD and VSS              1.92%, 2.05%            2.16%, 2.30%
============================== ======================= =======================

The locked testbench failed every run at 1.111 ns at its first ring frame,
which it started at a ring edge where the interface specification has the
tile drop a start byte (run f900-bench-1). The testbench now follows the
specification's drop rule and waits for the third ring edge after every ring
reset (run bench-ring-1), and the speed grade passes all twelve runs, with a
step latency of 15 cycles and a pass of 33,041 cycles (run f900-signoff-2).

Base B and ECO 2
----------------

Every released layout fills its standard-cell rows with the design's own
cells, fill and taps, so any later change of its function needs new base
layers. Base B, ``soapberry_tc_f900b``, is the speed grade laid out again with
a field of spare cells, so that a later fix can be made in the metal and via
layers alone. ECO 2, ``soapberry_tc_f900b_eco2``, is the first such fix, made
on base B's routed database. Both are designs of their own. The five
released designs, their layouts and their sign-off stay as they are and
still build byte for byte.

============================ ============================================== ========== ===========
Design                       Content                                        Function   Register 3
============================ ============================================== ========== ===========
``soapberry_tc_f900b``       the speed grade laid out again with spares     revision 1 ``0x01``
``soapberry_tc_f900b_eco2``  ECO 2 on base B's routed database, metal only  revision 2 ``0x02``
============================ ============================================== ========== ===========

Base B keeps all that makes the speed grade a drop-in: 1.111 ns, the L
outline of 52,670 um2, the same ports and every pin on the same edge, layer
and position, the same constraints and targets. It has its own hand-off
views under its own name. Its netlist is the speed grade's synthesized
netlist, and the spare cells join it in the layout, so they change no
function.

Spare field
~~~~~~~~~~~

The spare cells serve later fixes of the function, which would otherwise
need new base layers. The field is sized by the reach of a fix and by the
largest fix expected in one place, not to reach a share of the cells. A
group stands within about 15 um of every standard cell, so a fix's wires
stay short, and each group holds what a fix of about ten gates and one
register needs:

========== ================================ =====
Kind       Cell                             Count
========== ================================ =====
inverter   ``INVx1``, ``INVx2``             2, 1
NAND2      ``NAND2x1``                      2
NOR2       ``NOR2x1``                       2
AOI22      ``AOI22x1``                      1
OAI22      ``OAI22x1``                      1
buffer     ``BUFx2``                        1
tie-high   ``TIEHIx1``                      1
tie-low    ``TIELOx1``                      1
scan flop  ``SDFHx1``                       1
========== ================================ =====

All are RVT, the flavor that the speed grade's repair uses most, so a spare
can take a place on a timed path. A group is 2.8 um wide and two rows high.

The flow step ``flow/spares.tcl`` runs after the pins, before global
placement. It places a group at the free place nearest to each point of a
20 um grid over the core, then adds groups near the sampled sites that are
still farther than 14 um from one, until none is or no room is left. A group
never stands in a macro halo, in the notch, within 4 um of the core's edge,
where the port wires enter, under a placement blockage, or in a macros' pin
channel, which holds both pin buses and their hold buffers. The groups are
fixed, so the design's cells place around them. The spares are named
``spare_gNNN_KIND``.

Every input of a spare is held by its group's tie-low cell, and every
combinational output is left open. The combinational spares, the ties and
the tie nets are kept out of all resizing, buffering and removal from the
start. Each spare flop is clocked by the core clock, takes ``scan_en`` as
its scan enable and the tie-low as its data, and is stitched into a scan
chain with the design's flops after global placement, so it is a clocked
and tested register before it is used. A spare flop is protected only once
the clock tree is built, because the tree builder cannot move a protected
sink.

``make spare-report`` reads every stage's database of the layout and fails
if a spare changed its master, place or orientation at any stage. From the
last stage it gives the count, area and share of each kind, and the largest
distance from any standard-cell site to the nearest free spare of each kind.

ECO 2
~~~~~

On revision 1, status bit 0 (busy) is 1 only while a pass runs. A driver
that reads busy = 0 and queued = 0 may then reset the core while D is still
being drained, and lose the rest of D. On revision 2, busy is also 1 while
the accumulator is drained and while the result port's in-flight count is
not zero, so busy = 0 with queued = 0 leaves no beat of D in the tile, and
register 3 reads ``0x02``. The interface specification gives the rules.

Three registers change their next state, and no register is added:

================================ ========== ==============================================
Register                         Clock      Next state on revision 2
================================ ========== ==============================================
``u_sequencer.status_q[0]``      core       1 while running, draining or beats in flight
``u_ring.low_nibble[0]``         ring       0 for a read of register 3
``u_ring.low_nibble[1]``         ring       1 for a read of register 3
================================ ========== ==============================================

The RTL and testbench changes are patches in ``eco/eco2``, which make
applies after ECO 1's to a copy under ``build/eco2/src``. That copy is
synthesized with the frozen script for the equivalence reference, and the
RTL comparison reads it.

The layout change is made on base B's routed database by
``flow/eco2.tcl``, from the gate list ``eco/eco2/spares``. The list gives
each changed register's new logic in the spare kinds, with its inputs named
by register pins and by pins of the synthesized netlist. Each register's new
next state is its old one combined with the new term, so the old logic keeps
driving and no gate becomes dead. The script then:

#. Chooses for each register's gates the group with the free spares that
   they need and the least distance to the cells that they connect.
#. Takes each used input off its tie net and onto its source, and drives a
   new net from each used output. A pin tied high moves to the group's
   tie-high.
#. Moves each changed register's data pin onto its new net.
#. Destroys the wires of every net whose pins changed, tie nets included,
   and routes them again incrementally.
#. Fails if any cell was added, removed, resized or moved, fill included.

The router may move a few other wires, so the nets rerouted are bounded by
a goal rather than held to the changed ones. The sign-off's frozen table
keeps the base layers (the same cells in the same places, fill too), the
ports, pins, pin order, outline and clock tree, with 0 cells added,
removed, resized and moved as the ECO's own goals.

For the hand-off, ``make check-mask-layers`` compares base B's and ECO 2's
GDS layer by layer and lists every mask layer that differs with its count of
differing shapes, since a metal-only revision makes only those masks again.
Fin, active, gate, LIG, LISD, V0, the threshold and implant layers and the
cell boundaries must not differ. M1 may differ only by via landings on cell
pins, because the router is kept off M1 and every pin connection is a via
from M2, so each spare input taken off its tie net moves one landing.
