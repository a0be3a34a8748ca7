Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. Each fault below was shown with a concrete failing
case, and each is fixed in the plan and in the interface specification. No
requirement was eased. The last column names the test or run that covers the
case. A second review of the plan and requirements added cases 14 to 16, a
review of the signed-off design cases 17 to 21, and the review of the
32-multiplier derivative cases 22 to 24. Cases 25 to 33 are the hazards of
ECO 1, worked through against the RTL and its patch. Each of these is fixed in
the patch or in the interface specification, and the runs named for them are
those of the patched testbench, in which each new test follows one released
run, since the sign-off takes twelve runs at most. Cases 34 to 36 come from
the review of the speed grade ``soapberry_tc_f900``, case 37 from the
review of its failing testbench runs, and case 38 from the hand-off check
of its timing models. Cases 39 to 42 come from the review of base B of the
speed grade, ``soapberry_tc_f900b``, and of ECO 2 on it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 0
     - A window aligned to the maximum exponent with one sticky bit gives
       1 + 2^-52 for a = (1, 2^-53, -2^-300, 0), b = (1, 1, 1, 0), c = 0,
       whose exact sum rounds to 1.
     - high
     - Limb-aligned exact accumulator in place of the window, with a fixed
       latency.
     - Model check and the numeric bench run carry the case.
   * - 1
     - Run resolve drops the carry above a run's top slot: a0 = b0 = 12,288.0
       with c = +0 spans only limbs 32 and 33 and reads -117,440,512 instead
       of 150,994,944. Four such products read 67,108,864 instead of
       603,979,776.
     - high
     - Every product marks three limbs and c two, whatever the offset, so top
       chunks stay below 2^41 and 2^52 and runs are 74 bits apart.
     - Both cases in the model check, the datapath unit bench and the numeric
       bench run.
   * - 2
     - Fills that lead commands overwrite loaded operands: A0, B0, C0, A1, B1,
       C1 before the first command lets C1 overwrite C0.
     - high
     - Buffer states (empty, full, in use) and accumulator states (empty,
       loaded, running, held, draining). A and B go only into an empty buffer
       half and C only into an empty or draining accumulator.
     - Bench run ``lead``.
   * - 3
     - Eight turned accumulator banks need 268.8 um of edge against a 115 um
       corner.
     - high
     - Unrotated banks in four mirrored pairs on vertical pin channels, two rows
       of two pairs.
     - Floorplan check script, and the sign-off macros and placement checks.
   * - 4
     - Multiplier counts other than 16 break the budgets: at 32 a pass takes
       32,768 cycles against 16,704, at 8 the write lands in cycle 18, and 12,
       20, 24 and 28 give no whole-cycle step.
     - medium
     - 16 is the trial count. 32 would need a second product path and
       three-input slot adds. 8 is excluded by latency.
     - Synthesis record of the count, and the bench figures
       ``step_latency_cycles`` and ``pass_cycles``.
   * - 5
     - c has no cycle in the limb shifter, which carries a product in every
       cycle at one step every four cycles.
     - medium
     - A separate c aligner in cycle 2.
     - Numeric cases with nonzero c at every offset 0 to 63.
   * - 6
     - A core reset alone after a mode write leaves the core in the default
       mode while the ring reads back the written mode, and a four-cycle core
       reset lets the core take a stale acknowledge.
     - high
     - Each reset is synchronized into the other domain, both halves of every
       crossing are held in reset while either domain is, acknowledge
       synchronizers reset to busy, status crosses continuously and mode is
       sent again after either reset.
     - Bench runs ``core_reset``, ``core_reset_short`` and ``ring_reset``,
       each followed by ring reads.
   * - 7
     - A port accepts a transfer in the cycle its reset takes effect, so a fill
       beat or command is lost.
     - high
     - Each ready output and ``res_valid`` is gated by its domain's local
       synchronized reset.
     - Bench check that no handshake completes during reset, and an access in
       the first cycle after each reset.
   * - 8
     - Synchronous reset never reaches flip-flops behind a closed clock gate,
       so a reset in mid-fill leaves the beat counter at its old value.
     - high
     - Every clock gate is open while its domain's synchronized reset is
       asserted.
     - Bench reset in mid-fill followed by a fill from word 0, gate-level
       simulation from all ones and random starts, and the four-state reset
       simulation.
   * - 9
     - Hold buffers on 1,824 live macro inputs need 530 to 665 um2 against a
       cap of about 635 um2, and a flow SDC that holds ``scan_en`` at 1 leaves
       shift paths without hold repair.
     - medium
     - HB delay cells allowed for hold repair, macros clocked about 30 ps ahead
       of their input registers, ``scan_en`` and ``test_mode`` free in the
       flow's SDC.
     - Clock report of the hold-buffer share after the tree and after routing,
       and sign-off slack in the shift mode.
   * - 10
     - The corner would hold 63 to 73% cells in its free area while the arms
       are nearly empty.
     - high
     - Operand read muxes and registers in the arms, fill and C steering along
       the west edge, the result skid buffer by the south pins, and the corner
       at 55% or less before repair.
     - Floorplan check script, density by region at placement.
   * - 11
     - The planned sizes of resolve and the exact accumulator were too low by
       more than half.
     - medium
     - Estimates from bus widths (57,000 cells, S = 236 um trial), replaced by
       the first synthesis.
     - First synthesis count by unit in the run records.
   * - 12
     - Static drop exceeds 3% with one feed point per bump at 50 um, since the
       macro clusters draw about 2.75 W/mm2.
     - medium
     - Bumps at 40 um or less per rail, each fed over its pad footprint on M9,
       with M8 and M9 sized from the cluster density. The assumption is stated
       in the power plan and the integration notes.
     - Sign-off drop analysis with those sources.
   * - 13
     - Rotated banks get no dependable supply connection, because their M4
       stripes run parallel to M5.
     - medium
     - Every macro unrotated (R0, or MY for the facing member of a pair).
     - Floorplan check of macro orientation, and the sign-off grid and macros
       checks.
   * - 14
     - With one registered ``fill_ready`` bit the tile can hang before a pass:
       with both buffers full and the accumulator empty, ready is fixed before
       ``fill_sel`` arrives, so either C0 is refused or an A2 beat is taken
       ahead of it.
     - high
     - ``fill_ready`` has one registered bit for each of A, B and C, and a beat
       may be withdrawn or changed while its bit is low.
     - Bench run ``lead``, which switches ``fill_sel`` while the selected bit
       is low.
   * - 15
     - A core reset of one to four cycles can fall between two ring clock
       samples, so the ring never sends the mode word again and the two copies
       disagree for good.
     - high
     - The synchronized core reset is stretched to 12 core cycles (three ring
       periods) before it is sent to the ring domain, from a flip-flop, and
       the core halves of the crossings stay in reset for the same time.
     - Bench run ``core_reset_short``, with resets of one to four cycles at
       several phases of the ring clock.
   * - 16
     - After a ring reset the node can take a payload byte for a frame header
       and write the mode register with it.
     - high
     - Bit 7 of every ring byte marks the start of a frame. After reset the
       node passes idle bytes until a marked byte arrives, so a frame whose
       start falls in the reset is dropped whole.
     - Bench run ``ring_reset``, with a frame in the first ring cycle after the
       reset and payload bytes that look like headers.
   * - 17
     - The shift mode holds ``scan_en`` at 1, so the net from the pin to 6,473
       scan flip-flops and every clock gate's test enable is never timed at
       sign-off, though a tester drives it between shift and capture.
     - medium
     - The shift mode times ``scan_en`` as a tester input with the mode's port
       budget against both clocks. No path missed, so the tree is unchanged.
     - Run scan-en-1, then the sign-off slack check in every whole sign-off.
   * - 18
     - ``MULTS`` at 8 or 32 elaborates into a wrong datapath with no message.
     - medium
     - The step datapath and the slice multiplier array stop elaboration at any
       value other than 16. The netlist at 16 is unchanged.
     - Run mults-1.
   * - 19
     - The testbench assumes 16 multipliers (a fixed step interval of 4 and
       waits sized for 32,768 cycles a pass), so it cannot judge a tile with
       another count.
     - low
     - The bench reads the capability register first in every run and derives
       the interval, the pass length and the waits from it. A count that does
       not divide 64 fails the run.
     - Run bench-1, with a register reading 12 and 8 in scratch copies.
   * - 20
     - The README gives 136.0 mW in the macros without saying that it holds
       both the macros' own Liberty power and the specification's estimate.
     - low
     - The README gives both shares and states that the drop is conservative
       for this reason.
     - Release record signoff-5.
   * - 21
     - Hold at the fast corner is +5.7 ps against a repair aim of 10 ps. The
       last repair before routing read estimated clock wires, and detailed
       routing took 8.4 ps from scan links into gated branches.
     - medium
     - Hold is repaired once more on the extracted routed design, to 12 ps at
       the ends under it.
     - Run hold-1, then every whole sign-off.
   * - 22
     - At 32 multipliers steps (0,0,0) and (0,0,1) follow two cycles apart.
       The operand registers hold step 1 from the end of cycle 2, so a
       context captured at the end of cycle 3 and c chunks overwritten at
       the end of cycle 4 sum step 0 with ``c[0][1]`` and write it to
       ``d[0][1]``.
     - high
     - The unpacked context is registered at the end of cycle 2 and carried
       by the step context pipeline (42 flops) to the slot adds. c and the
       slot map's bases are registered at the end of cycle 2 as well, so
       their aligned chunks and slots live in cycles 5 and 6 without a copy.
     - Unit bench of the step datapath at 32 with 600 back-to-back steps
       whose neighbours differ in c, exponents, signs and flags (each late
       context stage fails it in scratch copies), and the released
       top-level bench at 32 (runs m32-signoff-1 and later).
   * - 23
     - If the three-input slot add missed the cycle at placement, the
       carry-save fallback would add a resolve stage and about 950 flops
       after the outline was fixed, raising utilization above 50%.
     - medium
     - A placed trial of the corner settles the form before the freeze. The
       three-input add met at +25.8 ps placed, and the outline is sized
       from the netlist frozen with it.
     - Run m32-trial-1, then run m32-outline-1.
   * - 24
     - Moving unpack and the selects out of the corner does not relieve it:
       at a side of 242 um the corner's logic is about 58% of its rows.
     - medium
     - The selects stay with their arrays and unpack at the notch corner.
       Global placement puts path X beside the A operand registers in the
       west arm and path Y beside the B operand registers in the south arm,
       so the corner holds 39% of its rows at placement and the result
       strip stays where it was.
     - Run m32-trial-1 (density by region and the congestion map at
       placement), and the floorplan check of every derivative build.
   * - 25
     - A drop and a CLEAR taken back to back must act in command order. A PASS
       with ACC = 1 and no held D followed by a CLEAR must end with error = 0,
       and a CLEAR followed by an unknown opcode with error = 1. An ACC drop
       decided after its PASS has left the queue, or a clear that wins over a
       set in the same cycle, ends the first pair with 1 or the second with 0.
     - high
     - The sequencer decides every drop (unknown opcode, ACC pass without a
       held D) and every CLEAR while the command is at the head of the queue,
       and at most one command leaves the queue in a cycle, so a set and a
       clear never fall in the same cycle.
     - Test ``clear_order`` (in run ``run_change``), both pairs from error 0
       and from error 1, and the reversed pairs.
   * - 26
     - A CLEAR carries bit 0, which is ACC in a PASS. A term of the pass
       decision that read bit 0 without the PASS opcode would take a CLEAR at
       the head during a pass for an ACC pass. It would be dropped and set
       the error bit when the running pass has no HOLD, or wait at the head
       for the held D when it has one.
     - high
     - The CLEAR term needs the NOP opcode, and every ACC term (drop, start,
       drain of a held D) needs the PASS opcode. A CLEAR leaves the queue in
       the cycle it reaches the head and touches no pass state. A CLEAR
       behind a PASS that waits at the head waits with it.
     - Test ``clear_pass`` (in run ``stall``): a CLEAR in each of three
       chained passes, with the drained D, the step count and the pass count
       unchanged, and a CLEAR behind an ACC pass that waits at the head.
   * - 27
     - A CLEAR or a drop in the first cycle after the core reset ends is
       carried out at once, but the status crossing stays in reset for the
       12-cycle stretch and its synchronizers. The ring shows the result only
       when the first status word after the reset has crossed, about eight
       ring cycles after ``core_rst_n`` rises and about seven after the
       command left the queue. A driver that reads status once at the
       six-cycle bound reads ``0x00`` and misses a drop.
     - medium
     - The interface specification states that status reads ``0x00`` until
       the core has left reset and a new status word has crossed, so a driver
       reads status until it is no longer ``0x00``. The command itself waits
       for ``cmd_ready`` as in case 7.
     - Test ``clear_reset`` (in run ``core_reset``), with a CLEAR taken at the
       first edge at which ``cmd_ready`` is high after the reset, alone and
       with an unknown opcode behind it.
   * - 28
     - A ring reset leaves the error bit set in the core, but it resets the
       status crossing with the ring. A status read whose start byte is taken
       at the third to fifth ring edge after ``ring_rst_n`` rises returns
       ``0x00``, so a driver would take the error as gone and skip its CLEAR.
     - medium
     - Only the core reset clears the error bit. The interface specification
       says that a status read whose start byte is sampled within three ring
       cycles after the ring side leaves reset can read ``0x00`` and must be
       read again.
     - Test ``clear_reset`` (in run ``core_reset``), with ring resets while the
       error bit is set and while it is clear.
   * - 29
     - A CLEAR matched on the whole word (``0x00000001``) misses a CLEAR sent
       with HOLD or reserved bits set, which the command table calls ignored
       for a NOP.
     - low
     - A CLEAR is opcode 0 with bit 0 = 1, whatever bits 27:1 hold. The
       command port keeps only the opcode and bits 1:0, and the CLEAR term
       reads the NOP opcode and bit 0 alone.
     - Test ``clear`` (in run ``chain``), with the CLEAR 0x0FFFFFFF.
   * - 30
     - On revision 0 the low bits of a NOP are ignored, so a driver may send
       NOPs with bit 0 set, as padding for instance. On revision 1 each such
       NOP clears the error bit, and a drop ahead of it is lost. A decode on
       any low bit would also let a NOP with only HOLD set clear.
     - medium
     - Only bit 0 of a NOP selects CLEAR. The interface specification tells
       you to send other NOPs with bit 0 = 0.
     - Test ``clear`` (in run ``chain``), with the NOPs 0x00000000 and
       0x0FFFFFFE, which leave the bit set.
   * - 31
     - Status trails the core by up to six ring cycles, so a driver that reads
       status right after it sends a CLEAR can still read error = 1. A drop
       that a CLEAR follows within that time may never show on the ring.
     - medium
     - The interface specification gives the six-cycle bound once, and states
       that a status word with queued = 0 includes every command taken before
       it was sampled, so a driver reads status until queued is 0.
     - Tests ``clear`` and ``clear_order``, which read status on the ring
       twice after each CLEAR, seven ring cycles after the command left.
   * - 32
     - A read of register 3 cut short by a ring reset does not return its
       marked data bytes. A driver that reads the data bits without the marks
       takes a revision 1 tile for revision 0 and falls back to a core reset,
       which discards a held D.
     - medium
     - The revision is taken only from a frame that comes back whole (done =
       1, both data bytes marked). Register 3 is a constant of the ring node,
       so the next whole read returns ``0x01``.
     - Test ``revision`` (in run ``ring``), with frames cut by an idle byte and
       a read cut by a ring reset, each followed by whole reads.
   * - 33
     - A revision 0 tile takes a CLEAR as a NOP, so its error bit stays set,
       and a driver that cannot tell the revisions apart reads that as a new
       drop.
     - medium
     - Register 3 reads the revision (``0x01`` on revision 1, ``0x00`` on
       revision 0), and writes to it are ignored. A driver reads it once
       before it relies on CLEAR.
     - Test ``revision`` on revision 1, and the released testbench's run
       ``ring``, which reads ``0x00`` from register 3 of revision 0.
   * - 34
     - At 16 multipliers the aligned c is loaded at the end of step cycle
       t+1 and read by product 0's slot add in t+5, and the slot map and step
       context are loaded at the end of t+3 and read up to t+7. A cycle added
       ahead of the limb shifters alone moves product 0's slot add to t+6,
       where it loads the next step's c, and product 3's shift to t+8, with
       the next step's offset. Steps (0,0,0) with c = 1.0 and then (0,0,1)
       with c = +0 lose the 1.0 in ``d[0][0]``.
     - high
     - No cycle is added, since the speed grade closed at 1.111 ns with the
       step pipeline unchanged (run f900-close-1). Had a cycle been needed,
       the c aligner and slot map loads would move a cycle later, the step
       context would be carried one cycle more and the sequencer's tail count
       raised by one, all behind a define of the speed grade's design
       description.
     - The locked top-level testbench with ECO 1's patch at 1.111 ns in the
       speed grade's sign-off (runs f900-signoff-1 and signoff-10), which
       measures a step latency of 15 cycles. The step datapath's unit bench
       (``make unit-step-pipe``), whose full-rate group runs adjacent steps
       that differ in c, exponents and every context field, on the same RTL,
       since the speed grade has no define.
   * - 35
     - Half of 1.111 ns gives the 32 core scan ports 555.5 ps against the
       configuration's 625 ps, so the sign-off's constraint check fails on
       each. The same rule cuts the flow's ``scan_en`` budget from 585 to
       515.5 ps over 6,519 ends, about -74 ps before repair. Deriving the
       1,250 ps crossing bounds and the 160 ps slew limit from the period in
       the shared file would give the released shift mode bounds of 10 ns and
       widen its exceptions.
     - medium
     - The core scan ports keep 625 ps in the functional mode, and the flow's
       ``scan_en`` keeps its released 585 ps inside the tile. The 1,111 ps
       crossing and reset-pin bounds and the 139 ps slew limit are issued in
       the speed grade's own functional and flow constraints, each with its
       reason, and the shared file is left as it is.
     - The sign-off's sdc, exceptions, constrained and slack checks of
       ``soapberry_tc_f900`` (runs f900-signoff-1 and signoff-10). The
       released designs' netlists and layouts and both ECO layouts rebuilt
       byte for byte on the changed build (run f900-rebuild-1).
   * - 36
     - The closing order aims at the worst placed path, not the worst routed
       one. At placement the tightest path ran from unpack into the second
       multiplier stage, but after routing an early layout's worst path was
       the multiplier's own product add, ``multiplier[8].high_part[0]`` to
       ``product[27]``, which no register move shortens.
     - medium
     - The list of paths comes from the routed, extracted timing as well as
       from placement, the product add is an item of its own, and a cycle of
       latency comes last. On the layout of release 1.2 timed at 1.111 ns the
       worst routed path ran from unpack's step phase into the first
       multiplier stage (-83.3 ps), and the product add stood at +17.7 ps.
     - Run record f900-close-1, with the worst routed paths before and after
       the closing step.
   * - 37
     - The top-level testbench raises ``ring_rst_n`` at a falling ring edge and
       starts its capability read four core cycles later. At 1.111 ns the start
       byte is sampled at the second rising edge of ``ring_clk`` after the
       reset, where the interface specification (section "Register ring") has
       the tile drop it, but the testbench's ring model drops a byte only at
       the first edge, so every run fails at core cycle 29 with "ring_out is
       00, expected c0". At 1.25 ns the byte lands on the third edge and
       neither fault shows. The ring master then waits out its time-out on
       the dropped frame.
     - high
     - The ring model drops a start byte sampled in reset or at the first or
       second edge after it, with its frame, and takes one at the third edge
       or later. Every frame that the testbench means to be taken waits,
       after any ring reset, until its start byte will be sampled at the
       third edge or later, counted in ring edges and with the bytes already
       queued. The ring master returns at once when the model drops a start
       byte, and fails plainly on a frame that was meant to be taken.
     - Test ``ring_reset_drop``, which runs alone and at the end of the
       ``ring_reset`` run: start bytes at the first, second and third edges
       after a ring reset, with the core running. ``make
       bench-ring-mutants`` sees it fail on a ring node that takes a start
       byte at the second edge and on one that drops it at the third (run
       bench-ring-1), and the whole testbench passes at five core periods
       from 1.0 to 1.4 ns (run bench-ring-1).
   * - 38
     - The hand-off timing model leaves out arcs from one output of a cell to
       another, and the check of the models sampled one bit of six inputs and
       five outputs. On the speed grade the worst path from ``cmd_valid``
       runs through the full adder ``u_cmd_port._102_`` from CI to CON and on
       from CON to SN, so its slow model was 7.12 ps optimistic on that setup
       check, and a port path through an unsampled bit would have gone
       unseen.
     - medium
     - The speed grade's flow replaces every full adder on a combinational
       path from an input port or to an output port by XOR2, XNOR2, MAJ and
       INV cells of its flavor after the floorplan. FAx1 is the only usable
       cell with such an arc, since HAxp5 is barred. The model check covers
       every data port bit, setup and hold, at every corner, and fails on a
       bit timed on one side only. At every bit it also found the two reset
       ports of every design optimistic by up to 281 ps, since the model
       writer turns their bound with ``-ignore_clock_latency`` into a
       clocked setup check. The models now carry no arc from the reset
       ports, and the hand-off notes give each pin's budget.
     - Run handoff-model-1, with the check of every design's models at every
       port bit before the change and of the rebuilt speed grade after it,
       and the sign-off's timing, equivalence and RTL checks of the rebuilt
       layout. Run handoff-model-2 for the reset ports, with the check
       failing on the earlier views and passing on all five designs, and
       run f900-signoff-2 for the rebuilt speed grade's sign-off.
   * - 39
     - Busy falls while beats of D still wait at the result port. The
       shared memory lowers ``res_ready`` after taking beat 252 while the
       port has read beats 253 to 255, ``acc_state`` leaves DRAINING and
       busy falls. Within six ring cycles the driver reads busy = 0 and
       queued = 0, resets the core, and d[31][20] to d[31][31] are lost.
     - high
     - On revision 2 busy is also 1 while the result port's in-flight count
       is not zero, so busy = 0 with queued = 0 leaves no beat of D in the
       tile.
     - ECO 2's testbench check of a drain whose last four beats are held by
       ``res_ready`` low, with a core reset on the first busy = 0, seen to
       fail on revision 1's RTL and on a copy of revision 2 that drops the
       in-flight term (run eco2-bench-1).
   * - 40
     - A rule that only layers above the cells' own may differ fails on M1.
       ASAP7's pins are on M1 and the router is kept off M1, so every pin
       connection is a via from M2 with an M1 landing, and each spare input
       taken off its tie net moves one landing.
     - medium
     - The layers that must not differ are named: fin, active, gate, LIG,
       LISD, V0, the threshold and implant layers and the cell boundaries.
       M1 may differ only by via landings on cell pins. The database side is
       held by the sign-off's frozen base layers.
     - The hand-off's mask-layer comparison of base B's and ECO 2's GDS,
       seen to fail once on a GDS with one cell moved (run mask-layers-1).
   * - 41
     - A protected spare flop stops the tree builder, and a tied one breaks
       its chain. The tree builder stops on a dont_touch flop, a flop with
       its scan enable tied low passes its tied data on so every later flop
       of its chain shifts a constant, and the scan stitcher stops on a scan
       flop whose clock does not trace to a port.
     - medium
     - Each spare flop is created before global placement with its clock on
       the core clock, its scan enable on ``scan_en`` and its data tied, and
       is stitched into a chain. The combinational spares and ties are
       protected at once, the flops only after the tree.
     - Scan shift through every chain of base B, and the spare report after
       every stage, in which each spare keeps its master and place (runs
       spares-1 and f900b-signoff-1).
   * - 42
     - The spare field reads as cells that serve no function: about 1,050
       cells with tied inputs and open outputs, sized as a share of the
       cells, against the requirement that every cell serves the function.
     - medium
     - The plan gives the reason (the spares serve the function's later
       fixes, which otherwise need new base layers) and sizes the field by
       the reach of a fix, a group within about 15 um of every cell, and by
       the largest fix expected in one place, about ten gates and one
       register.
     - The spare report's counts and distances in base B's run record (run
       spares-1).
