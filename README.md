# Soapberry-TC

Soapberry-TC is an FP64 tensor core tile for an HPC GPU. It computes
D = A x B + C on 32 x 32 matrices of binary64 numbers in four-term steps, each
step rounded once to nearest even and exact to the bit, with 14 x 14 slice
multipliers and a limb-aligned exact accumulator. It is one flat block in the
ASAP7 kit at 800 MHz with 24 SRAM macros, on an L-shaped outline whose
northeast quarter is left to the SM's dispatch.

Two designs come from the same RTL and top, `soapberry_tc`, and each reaches
you under its own name. Release 1.2 adds revision 1 of both, made by ECO 1 on
their routed layouts: a CLEAR command that clears the status error bit and a
revision register. Release 1.3 adds the speed grade `soapberry_tc_f900`,
revision 1 of the released tile laid out again for 900 MHz in the same
outline and pins. Release 1.4 adds base B of the speed grade,
`soapberry_tc_f900b`, laid out again with a field of spare cells, and ECO 2
on it, `soapberry_tc_f900b_eco2`, which makes revision 2 in the metal and
via layers alone. All seven are signed off in release 1.4.

| Design | Multipliers | Step interval | Pass | Cells after synthesis | Side |
|---|---|---|---|---|---|
| `soapberry_tc` (released tile, since release 1.0) | 16 | 4 cycles | 32,768 cycles + fill | 34,700 | 229.5 um |
| `soapberry_tc_m32` (derivative, since release 1.1) | 32, on two product paths | 2 cycles | 16,384 cycles + fill | 51,842 | 243.54 um |
| `soapberry_tc_f900` (speed grade, since release 1.3) | 16, at 1.111 ns | 4 cycles | 32,768 cycles + fill | 35,576 | 229.5 um |
| `soapberry_tc_f900b` (base B, since release 1.4) | 16, at 1.111 ns | 4 cycles | 32,768 cycles + fill | 35,576, and 949 spares | 229.5 um |

| Revision | Layouts | Sign-off configurations | Register 3 |
|---|---|---|---|
| 0 (release 1.1) | `make pnr`, `make DESIGN=soapberry_tc_m32 pnr` | `soapberry_tc`, `soapberry_tc_m32` | 0x00 |
| 1 (ECO 1, release 1.2) | `make eco`, `make DESIGN=soapberry_tc_m32 eco` | `soapberry_tc_eco1`, `soapberry_tc_m32_eco1` | 0x01 |
| 1 (speed grade, release 1.3) | `make DESIGN=soapberry_tc_f900 pnr` | `soapberry_tc_f900` | 0x01 |
| 1 (base B, release 1.4) | `make DESIGN=soapberry_tc_f900b pnr` | `soapberry_tc_f900b` | 0x01 |
| 2 (ECO 2 on base B, release 1.4) | `make DESIGN=soapberry_tc_f900b_eco2 eco` | `soapberry_tc_f900b_eco2` | 0x02 |

![Routed layout of soapberry_tc](doc/layout.png)

![Routed layout of soapberry_tc_m32](doc/layout_m32.png)

The pictures show the routed designs of runs signoff-5 and signoff-8: A
banks in the west arm, B banks in the south arm, accumulator banks at the
corner's south edge. In the released tile the arithmetic fills the corner. In
the derivative, global placement puts product path X beside the A operand
registers and path Y beside the B operand registers, and the slot file and
resolve stay in the corner. ECO 1 changes 13 cells of the released tile and
11 of the derivative, so the pictures show revision 1 as well.

## Release 1.4

Release 1.4 adds two designs on the speed grade: base B,
`soapberry_tc_f900b`, the speed grade laid out again with a field of spare
cells, and `soapberry_tc_f900b_eco2`, ECO 2 made on base B's routed
database in the metal and via layers alone. The release commit is 5178179.
Release 1.4 is signed off in run signoff-12. `make signoff
SIGNOFF_FLAGS=--release`, from a clean checkout of that commit beside the
locked limits and with an empty build folder, built all seven layouts and
signed off each design with the sign-off command and the project's own
checks. Its last lines:

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900b_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: soapberry_tc: 0 of 6 steps failed
    signoff: soapberry_tc_m32: 0 of 6 steps failed
    signoff: soapberry_tc_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_m32_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_f900: 0 of 7 steps failed
    signoff: soapberry_tc_f900b: 0 of 8 steps failed
    signoff: soapberry_tc_f900b_eco2: 0 of 9 steps failed
    signoff: 0 of 48 steps failed

The five released designs' synthesized netlists, routed DEFs and routed
netlists came out byte for byte as in release 1.3, and base B's and ECO 2's
routed DEFs as in their record runs (run f900b-signoff-1), whose figures
below the release run repeated.

Base B is a drop-in for the speed grade and the released tile: 1.111 ns, the
same L outline, ports and pins, the same constraints and targets, revision
1's function and views under its own name. Its netlist is the speed grade's,
and the spare cells join it in the layout. Without spares, any later fix of
a design's function needs new base layers. ECO 2 shows the field at work: it
makes revision 2, on which status bit 0 (busy) stays 1 while the
accumulator is drained and while any beat read from it has not been taken at
the result port, and register 3 reads 0x02. The interface specification
gives the rules of revision 2, and the plan (section "Base B and ECO 2")
the field and the ECO's method.

![Routed layout of soapberry_tc_f900b](doc/layout_f900b.png)

### The spare field

`flow/spares.tcl` places the field after the pins and before global
placement: a group at the free place nearest to each point of a 20 um grid,
then more groups near every sampled site still farther than 14 um from one.
No group stands in a macro halo, the notch, a macro's pin channel, under a
placement blockage or within 4 um of the core's edge. Each group has two
rows of RVT cells: three inverters, two NAND2, two NOR2, an AOI22, an OAI22,
a buffer, a tie-high, a tie-low and a scan flop, enough for a fix of about
ten gates and one register. The inputs are tied low, the combinational
outputs left open, and each flop is clocked by the core clock with its scan
enable on `scan_en` and its data tied, and stitched into a chain. The
combinational spares, ties and tie nets are protected from repair at
creation, the flops once the clock tree is built.

`make DESIGN=soapberry_tc_f900b spare-report` reads every stage's database
and fails if a spare changed master, place or orientation; it failed once on
a database with one spare moved (run spares-1). Its figures on base B's
routed database:

| Figure | Base B |
|---|---|
| Groups, cells | 73 groups (64 on the grid, 9 added), 949 cells |
| Cells of each kind | 146 INVx1, 73 INVx2, 146 NAND2x1, 146 NOR2x1, 73 each of AOI22x1, OAI22x1, BUFx2, TIEHIx1, TIELOx1 and SDFHx1 |
| Area | 95.8 um2, 1.31% of the standard-cell area (26.6 um2 in the flops) |
| Share of the cells | 1.57% of 60,475 cells with taps, 1.77% of the 53,568 placed cells |
| Farthest site from a free spare, outside the pin channels | 14.0 to 15.0 um, by kind |
| Farthest site from a free spare, in the pin channels | 48.8 to 49.7 um, by kind |
| Placed cells with and without spares | 53,568 and 52,619 |
| Utilization over the L with and without spares | 53.95% and 53.70% |

The pin channels between mirrored macros hold 22.6% of the rows' sites and
no group, since they carry both pin buses and their hold buffers. A fix
there needs a wire of up to about 50 um (open item below).

### ECO 2

`eco/eco2/rtl.patch` applies on ECO 1's patched copy; `make` builds the
twice-patched copy under `build/eco2/src`, which the ECO design's
description, synthesis and the RTL comparison read. Three registers change
their next state and none is added: `u_sequencer.status_q[0]` (core clock)
and `u_ring.low_nibble[0]` and `[1]` (ring clock).

`flow/eco2.tcl` maps the gate list `eco/eco2/spares` onto base B's spares:
for each register group it takes the group with the free spares it needs
nearest to the cells it connects, moves the used inputs off their tie nets
onto their sources, drives a new net from each used output, moves the three
data pins, reroutes the touched nets, and fails if any cell was added,
removed, resized or moved, fill included (run eco2-layout-1). Each new next
state is the old one combined with the new term, so the old logic keeps
driving, no gate is left dead and no input is freed.

| Figure | ECO 2 |
|---|---|
| Spares used | 14 gates in two groups: `spare_g026` for busy (2 NAND2, 2 NOR2, 2 inverters, AOI22) and `spare_g057` for register 3 (2 NOR2, 3 inverters, AOI22, OAI22), with both groups' tie-high |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (the sign-off's frozen check, goals 0) |
| Nets rerouted | 30 (goal at most 60): 14 new, the sources that gained a load, the three old data nets and the two groups' tie nets |
| Masks that differ from base B | V1 (88 polygons), M2 (99), V2 (130), M3 (82), V3 (53), M4 (33), V4 (15), M5 (12), V5 (10), M6 (5) |
| Masks that do not differ | fin, active, gate, LIG, LISD, V0, thresholds, implants, cell boundary, M1, V6 to M9 |

`make DESIGN=soapberry_tc_f900b_eco2 check-mask-layers` compares the two
GDS files layer by layer, fails if a base layer differs or if M1 differs
outside the via landings on V1 cuts, and failed as it should on a GDS with
one cell moved (run mask-layers-1). ECO 2 left M1 untouched, since every
rewired pin kept its access via.

ECO 2's testbench patch adds the checks of busy over every kind of drain,
of a drain whose last four beats are held by `res_ready` with a core reset
on the first busy = 0, of busy under a core reset in mid-drain, and of
register 3, printed as `FIGURE revision 2`. Each failed on revision 1's RTL,
and the held-beats check also on a copy without the in-flight term, which
lost beats 253 to 255 as review case 39 describes (run eco2-bench-1). The
released checks are kept, apart from the register 3 checks of the `ring`
and `revision` runs, which expect 0x02, and the last status poll of
`test_mode`, which now matches on its second read.

### Targets and results

From the record runs of f900b-signoff-1, the clock report on each
sign-off extraction and the spare report. The speed grade's column is
release 1.3's (run f900-signoff-2).

| Target | Limit | `soapberry_tc_f900` | `soapberry_tc_f900b` | `soapberry_tc_f900b_eco2` |
|---|---|---|---|---|
| Setup at SS, func / shift | >= 0 | +20.2 / +179.6 ps | +23.9 / +159.6 ps | +23.3 / +159.6 ps |
| Hold at SS / FF | >= 0 | +25.6 / +10.7 ps | +17.8 / +11.3 ps | +17.8 / +11.3 ps |
| Core skew over flops (spares included) and macro clock pins | <= 80 ps | 51.0 ps | 63.4 ps | 63.4 ps |
| Core insertion delay | <= 350 ps | 323.7 ps | 324.9 ps | 324.9 ps |
| Hold buffers | <= 10% of standard-cell area | 3.66% | 4.09% | 4.09% |
| SLVT cells | <= 28% | 12.96% | 11.02% | 11.02% |
| Static IR drop, VDD / VSS | <= 3% | 2.16%, 2.30% | 2.16%, 2.30% | 2.16%, 2.30% |
| Power at the workload | (estimate) | 169.2 mW | 169.3 mW | 169.3 mW |
| Step latency | <= 16 cycles | 15 | 15 | 15 |
| Pass overhead | <= 320 cycles | 273 | 273 | 273 |
| Pass time | recorded | 36,708.6 ns | 36,708.6 ns | 36,708.6 ns |
| Register 3 (`bench_revision`) | 2 on ECO 2 | 1 | 1 | 2 |
| Outline and pins | the released tile's | held | held | held |
| Line and branch coverage | >= 90% | 99.07%, 98.82% | 99.07%, 98.82% | 99.34%, 99.12% |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 80% | 93.3%, 80% | 93.3%, 80% |

Scan shift passes through all 17 chains of base B with the 73 spare flops
in them (`make check-scan`, 51 checks). The abstracts of both designs match
the released tile's outline, obstructions and 612 pins (`make
check-grade-pins`), and the sign-off's frozen check holds their ports, pins,
pin order and outline.

The five worst setup paths at SS all start at `res_ready`, as on the speed
grade:

| End | `soapberry_tc_f900b` | `soapberry_tc_f900b_eco2` |
|---|---|---|
| `u_result_port.issued[6]` | +23.9 ps | +23.3 ps |
| `u_result_port.in_flight[1]` | +26.0 ps | +25.3 ps |
| `u_result_port.out_data[251]` | +30.7 ps | +30.1 ps |
| `u_result_port.out_data[182]` | +32.2 ps | +31.7 ps |
| `u_result_port.out_data[201]` | +32.4 ps | +31.9 ps |

Since release 1.3 these have changed:

- Base B and ECO 2, each with its design description, flow settings
  (`flow/f900b/`), sign-off configuration, locked limits and build folder
  (`build/f900b`, `build/f900b/eco2`). The five released designs keep their
  scripts and settings.
- `flow/spares.tcl`, `flow/eco2.tcl` with `eco/eco2/spares`, and ECO 2's
  patches in `eco/eco2`.
- `make spare-report` and `make check-mask-layers`, which are among the own
  checks of the two new designs, and `make bench-eco2-checks`.
- `make signoff` builds and signs off seven designs and ends with
  `signoff: N of 48 steps failed`.
- CI adds base B's flow through detailed placement, its early run, its
  floorplan and scan check and the spare report on the placed design.
  Base B's function checks would repeat the speed grade's, whose RTL, bench
  and period it shares, so CI leaves them out, and ECO 2's function checks
  run in `make signoff`, as ECO 1's do.

### What stays open

`tb/pending` holds only the locked header and its one row. No limit of any
design is missed.

On base B and ECO 2:

- The pin channels hold 22.6% of the rows' sites and no spare group, so a
  fix there reaches a spare up to about 50 um away. The plan keeps the
  channels for the pin buses and their hold buffers.
- ECO 2 used 16 spares near the west edge, so a later fix there finds the
  nearest free AOI22, OAI22, tie-high, inverter or NOR2 up to 22.9 um away
  outside the pin channels, against 15 um on base B.
- The field takes 1.31% of the standard-cell area, below the plan's estimate
  of about 1.5%, since most spares are single-drive cells. It was sized by
  reach and by the largest fix, not by share.
- The core skew rose from 51.0 to 63.4 ps on base B, with its earliest pin
  a macro clock pin 11 ps earlier than on the speed grade, and the flow's
  estimate at global route read 81.7 ps before extraction. It is within the
  80 ps limit on the sign-off extraction.
- Global routing of base B left 10 gcell edges over capacity (M4 1, M6 9),
  against 6 on the speed grade; detailed routing left no violation.
- ECO 2's gate list names the sequencer's copy of the core reset by a pin of
  the synthesized netlist (`u_sequencer._164_/B`). The equivalence check
  proves the mapping, but a new synthesis of base B would need the name
  checked again.
- The drop of the placed design before routing (`make check-placed-drop`)
  was not run on either design.
- The ECO's step repairs no timing: it adds no cell, so a touched path that
  missed hold could only take a spare buffer. None missed. In the ECO's own
  timing the worst hold through a touched net was +26.7 ps at FF and the
  worst setup +190.5 ps at SS (run eco2-layout-1).

On the interface specification, for every design:

- The pass overhead of at most 320 cycles depends on the fill source's
  order: it holds when C is offered ahead of A and B whenever its bit is
  high. A source that fills the A and B of the pass after next ahead of the
  next pass's C adds about 512 cycles to each pass, since the tile does not
  hold their bits low while a PASS waits for its C. The specification says
  so, and the design is unchanged.
- The specification's bounds on a PASS's start, on a command leaving the
  queue, on the status lag after a command, on a change of run and on the
  status after a ring reset are read from the RTL. A simulation probe kept
  outside the project checked them at both core periods. The directed
  testbench asserts the start four cycles after a PASS command and the
  first result beat after a pass; no test of the project asserts the start
  after the last fill beat or the other bounds.

The open items of release 1.3 below stand as they are, except that the
speed grade's items apply to base B and ECO 2 as well.

## Release 1.3

Release 1.3 is commit 064a533, signed off in run signoff-11. `make signoff
SIGNOFF_FLAGS=--release`, from a clean checkout beside the locked limits
and with an empty build folder, built all five layouts and signed off each
design with the sign-off command and the project's own checks. Its last
lines:

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_f900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: soapberry_tc: 0 of 6 steps failed
    signoff: soapberry_tc_m32: 0 of 6 steps failed
    signoff: soapberry_tc_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_m32_eco1: 0 of 6 steps failed
    signoff: soapberry_tc_f900: 0 of 7 steps failed
    signoff: 0 of 31 steps failed

The four layouts of release 1.2 came out byte for byte, and the speed
grade's came out as in its record run f900-signoff-2. Every design passed
its own checks: scan shift, reset from an unknown state, the clock report,
the floorplan and scan check and the hand-off views, and on the speed grade
the comparison of its abstract with the released tile's.

Release 1.3 adds the speed grade `soapberry_tc_f900`: the released tile at
900 MHz (1.111 ns), a drop-in for it in the same L outline with the same
ports and every pin on the same edge, layer and position, with revision 1's
function (register 3 reads 0x01, the capability register 16). A pass takes
33,041 cycles, 36.7 us against 41.3 us at 800 MHz, so the same area gives
12.5% more throughput.

![Routed layout of soapberry_tc_f900](doc/layout_f900.png)

The speed grade closes timing at 1.111 ns on the sign-off's extraction in
both modes at every corner, and passes every check of the sign-off command
and the project's own checks, among them the twelve bench runs on the RTL
and both netlists, coverage, mutants, equivalence with its netlist and with
the RTL, DRC, LVS and a frozen comparison of its ports, pins, pin order and
outline with the released tile's layout.

Two faults outside its layout stood between the speed grade and its
sign-off, and both are fixed in this release:

- The testbench failed every run at 1.111 ns at its first ring frame (run
  f900-bench-1). Its ring model dropped a start byte only at the first edge
  after a ring reset, where the interface specification drops it at the
  second too, and its first frame waited core cycles, not ring edges. The
  testbench now follows the specification and counts its waits in ring
  edges, and a new test sends start bytes at the first three edges after a
  ring reset (see Testbench under Building and testing, run bench-ring-1).
  The RTL is unchanged.
- The slow timing model of its hand-off views was 7.12 ps optimistic on
  `cmd_valid`, because the model writer leaves out a full adder's arc from
  CON to SN. The speed grade's flow now splits every full adder on a port
  path into plain cells after the floorplan, and the hand-off check compares
  every model with flat timing at every port bit (run handoff-model-1). That
  check also found the reset ports of every design optimistic, because the
  model writer turns their bound into a clocked setup check. The models now
  carry no arc from the reset ports, and the hand-off notes give each pin's
  budget (run handoff-model-2).

Since release 1.2 these have changed:

- The speed grade, with its own design description (`design_f900.json`), flow
  settings (`flow/f900/config.mk`, which read the released tile's, and
  `flow/f900/post_floorplan.tcl`), functional and flow constraints, sign-off
  configuration and locked limits, and build folder `build/f900`. It is built
  by the whole flow from the released RTL with ECO 1's patch, and needs no
  RTL change of its own and no define.
- Synthesis, the layout stages, the clock report, the hand-off views and the
  benches take each design's constraints and core period from its description
  and configuration. The four released designs rebuild byte for byte with
  this (runs f900-rebuild-1 and signoff-11).
- `make check-grade-pins` compares the speed grade's hand-off abstract with
  the released tile's outline, obstructions and every pin, and fails on a
  moved pin (run f900-pins-1). The sign-off's frozen check holds its ports,
  pins, pin order and outline to the released tile's routed layout as well.
- The testbench and ECO 1's testbench patch, with the ring drop rule, the
  waits in ring edges, the dropped-frame handling and the test
  `ring_reset_drop`, and `make bench-ring-mutants`.
- The hand-off views of all five designs: the model check at every port bit,
  and no arc from the reset ports in the timing models. The released
  designs' layouts, abstracts, netlists and parasitics are unchanged, and
  their timing models differ only at the two reset ports.
- `make signoff` builds and signs off five designs and ends with
  `signoff: N of 31 steps failed`, since the speed grade has six own checks.
  The ECO designs' commands start as soon as one of the three command slots
  frees.
- CI leaves the ECO designs' function checks to `make signoff` (Building and
  testing).

### Constraints of the speed grade

The port budgets are the SM's delays and stay in ps, so the tile keeps less
of the cycle at every port. At the result port 446 ps of the cycle are left
inside the tile, against 585 ps in the released tile.
The shared constraint file and the released designs' constraints are not
changed. The speed grade's own constraints source the shared file at
1,111 ps and issue again what the released tile derives from its period:

| Constraint | `soapberry_tc` | `soapberry_tc_f900` | Reason |
|---|---|---|---|
| Crossing bounds, both directions | 1,250 ps | 1,111 ps | one core period |
| Reset-pin bound | 1,250 ps | 1,111 ps | one core period |
| Slew limit | 160 ps | 139 ps | an eighth of the core period |
| Core scan ports, functional mode | 625 ps | 625 ps | the configuration's budget; half the period would give 555.5 ps |
| `scan_en` in the flow | 625 ps outside | 486 ps outside | keeps the released 585 ps inside the tile, so repair spends no more on it |

### Targets and results

The released tile's figures are release 1.2's (run signoff-9), on the same
layout, and run signoff-11 measured them again with the corrected testbench
(below). The speed grade's come from its record run f900-signoff-2, which
run signoff-11 repeated to the last digit, and the clock report
on its sign-off extraction.

| Target | Limit | `soapberry_tc` (800 MHz) | `soapberry_tc_f900` (900 MHz) |
|---|---|---|---|
| Core clock | 1.25 ns; 1.111 ns for the speed grade | 1.25 ns | 1.111 ns |
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 | +55.7 ps (func), +189.7 ps (shift) | +20.2 ps (func), +179.6 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +16.1 ps SS, +11.4 ps FF | +25.6 ps SS, +10.7 ps FF |
| Core skew over flops and macro clock pins | <= 80 ps | 54.2 ps | 51.0 ps |
| Core insertion delay | <= 350 ps | 327.3 ps | 323.7 ps |
| Hold buffers | <= 10% of standard-cell area | 3.06% | 3.66% |
| SLVT cells | <= 28% | 11.87% | 12.96% |
| Static IR drop per rail | <= 3% | VDD 1.92%, VSS 2.05% | VDD 2.16%, VSS 2.30% |
| Power at the workload | (estimate) | 150.1 mW | 169.2 mW, 152.6 in the macros |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles | 15 cycles |
| Pass overhead beyond 524,288 / multipliers cycles | <= 320 cycles | 273 (33,041 a pass) | 273 (33,041 a pass) |
| Pass time | recorded for the speed grade | 41,301 ns (33,041 x 1.25 ns) | 36,708.6 ns (33,041 x 1.111 ns) |
| Multipliers read from the capability register | 16 | 16 | 16 |
| Standard cells | about 50,000 | 34,724 synthesized, 48,395 placed | 35,600 synthesized, 52,311 placed |
| Utilization over the L, final | may rise above 50% | 52.77% | 53.67% |
| Outline | 52,669 to 52,671 um2, a locked goal | 52,670 um2 | 52,670 um2 |
| Line and branch coverage | >= 90% | 99.07%, 98.82% | 99.07%, 98.82% |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3%, 80% | 93.3%, 80% |

The five worst routed paths of the speed grade all start at the result
port's `res_ready`, whose budget leaves 486 ps of the cycle inside the tile:

| End | Slack at SS |
|---|---|
| `u_result_port.skid_count[1]` | +20.2 ps |
| `u_result_port.out_data[15]` | +40.7 ps |
| `u_result_port.out_data[0]` | +40.9 ps |
| `u_result_port.out_data[5]` | +41.2 ps |
| `u_result_port.out_data[17]` | +41.9 ps |

The worst of them passes two of the cells that replaced the boundary full
adders and two hold buffers that the port's hold bound needs (run
f900-signoff-2). The worst register path of the earlier layout ran from
`u_exact_acc.slot_adder[11]` into resolve's digit register 8, at +35.7 ps,
and the product add stood at +39.4 ps (run f900-close-1).

### How timing closed

The released tile's layout of release 1.2, timed at 1.111 ns on the sign-off
extraction, missed setup by 83.3 ps, with 248 ends missing. Its worst paths
ran from unpack's step phase into the first multiplier stage, and its product
add stood at +17.7 ps. The first step of the closing plan, synthesis at
1.111 ns with repair free to spend SLVT up to the 28% limit, closed it with
+33.3 ps, so the product add kept its form, no floorplan change was needed
and no cycle was added (run f900-close-1). The step pipeline is therefore the
released tile's, and review case 34 does not arise. Splitting the five full
adders on the port paths for the timing models then cost the `res_ready`
path 13 ps, and the layout closed with +20.2 ps (run f900-signoff-2).

### The released designs with the corrected testbench

Run signoff-11 measured the bench-based figures of the four released designs
again with the corrected testbench, on their layouts of release 1.2. No
figure moved from release 1.2's (run signoff-9):

| Figure | `soapberry_tc` | `soapberry_tc_eco1` | `soapberry_tc_m32` | `soapberry_tc_m32_eco1` |
|---|---|---|---|---|
| Line and branch coverage | 99.07%, 98.82% | 99.07%, 98.82% | 99.08%, 98.82% | 99.08%, 98.82% |
| Mutants caught, all and control | 93.3%, 80% | 93.3%, 80% | 90%, 75% | 90%, 75% |
| Power at the workload | 150.1 mW | 150.1 mW | 161.6 mW | 161.6 mW |
| Static IR drop, VDD and VSS | 1.92%, 2.05% | 1.92%, 2.05% | 2.25%, 2.77% | 2.25%, 2.77% |
| Step latency | 15 cycles | 15 cycles | 13 cycles | 13 cycles |
| Pass | 33,041 cycles | 33,041 cycles | 16,657 cycles | 16,657 cycles |

The corrected testbench changes only when its ring frames start after a
ring reset and what its model expects of a frame sampled at the second edge.
Every released design already took its first frame at the third edge at
1.25 ns, so the workload and its power are as before. The line and branch
counts are those of release 1.3's first whole sign-off on the released
bench (run signoff-10, 747 of 754 lines on the released tile), so the new
test `ring_reset_drop` reaches no line or branch that the other runs leave
uncovered.

### What stays open

Each item below is open with its reason. `tb/pending`, the one list of open
items, holds no row of its own, since every check of the sign-off command
passes on all five designs. No limit of any design is missed.

Of the release:

- CI no longer runs the ECO designs' function checks, which moved to
  `make signoff` to keep CI under its 20 minutes (Building and testing).
- The released designs' timing models now carry no arc from the reset
  ports. The SM bounds those pins by the block's constraints and the budgets
  in the hand-off notes, and no top-level check of that bound was run here,
  since there is no SM netlist.

On the speed grade:

- Its setup slack, +20.2 ps, is 35.5 ps below the released tile's. The worst
  path runs from `res_ready` through two of the cells that replaced the
  boundary full adders and two hold buffers that the port's hold bound
  needs (run f900-signoff-2).
- Global routing left 6 gcell edges over capacity on M3, M4 and M6, the
  tightest at (59.3, 6.8) um near the south edge (98% of what detailed
  routing can fill there), where the released tile had none. Detailed
  routing cleared them with no violation, and the sign-off's routing and DRC
  checks pass, so no change was made.
- The drop of the placed design before routing (`make check-placed-drop`)
  was not run on the speed grade. Its routed drop is 2.16% on VDD and 2.30%
  on VSS.
- The RTL comparison rests 608 of 22,056 compare points on random cycles
  (343 on the released tile), mostly in the product tree, since the netlist
  synthesized at 1.111 ns restructures more of the adders (run
  f900-signoff-2).
- Only the speed grade's flow splits the full adders on port paths. The
  released designs keep five each, from `cmd_valid` and `res_ready`, whose
  worst port paths do not take the missing arc, so their models agree with
  flat timing there within 0.01 ps (run handoff-model-1). The check at every
  port bit would fail a later layout whose worst path took it.

On the derivative and its ECO:

- The worst drop, 2.77% on VSS, is at the south arm's east edge, 43 um from
  the nearest VSS bump of the assumed 40 um lattice. The grid over the corner
  was checked from the placed design's power before routing (2.14% on VSS,
  run m32-drop-1), with the router's own drop solver set aside because it
  disagreed with OpenROAD's. That placed check was not repeated after the
  clock tree change of release 1.1, whose routed drop is unchanged.
- Four mutants that the testbench misses on the derivative alone survive:
  the pass end by one edge, the clock enable of the lowest slot, and the
  test and force pins of two clock gates. The directed bench
  (`tb/soapberry_tc_directed_tb.sv`) catches the first two, but the sign-off
  command does not count an extra bench at a release, and the other two
  show only when a clock gate's test pins act, which functional runs hold
  off.
- The setup slack, +39.2 ps, is 30 ps lower than before release 1.1's tree
  change, because the timing repair left a chain of nine full adders on a
  multiplier's product adder (release 1.1, below). The ECO keeps it.
- The ECO's error cone keeps a BUFx24 from the patched synthesis that now
  drives two pins (run eco1-m32-1).

On every design:

- The clock-to-output arcs of the timing models are up to 3.2 ps optimistic
  against flat timing at SS on the designs of release 1.2, and 3.4 ps on the
  speed grade, from the output buffers, whose delay cannot carry the derate
  into the model (run handoff-model-1). The hand-off check holds every port
  bit to flat timing within 5 ps.
- Power and the drop count the macros twice and rest on typical-only macro
  views (release 1.1, below), so they are estimates.
- The RTL comparison rests some compare points on random cycles: 343 of
  22,056 on the released tile and its ECO, and 639 to 647 of 26,805 on the
  derivative and its ECO, mostly in the multiplier arrays (release 1.1,
  below).
- DRC runs on a sample of the die's windows. ASAP7 has no antenna rules and
  no LVS deck, so the GDS's metal and vias are traced to the cells' pins and
  the macros are black boxes.
- In the shift mode the reset pins reach the flip-flops past their
  synchronizers through the test-mode bypass. The crossing is listed with its
  reason and is not verified by the sign-off command.
- Six mutants survive on the released tile and the speed grade (seven on the
  tile's original draw, run mutants-1).
- The ring scan chain has 46 flip-flops against 401 (released tile and
  speed grade) or 500 (derivative) in each core chain, since the ring domain
  has no more.
- The macros' internal clock latency is zero in the kit's views, so skew and
  insertion delay count none.
- The short runs of the corrected testbench at five core periods used one
  seed each (run bench-ring-1).

Of ECO 1:

- The ECO's hold step found every touched end above its 12 ps margin on both
  tiles, so its delay-cell insertion has not run on a real miss. The flow's
  routed hold repair is not run again after the ECO; the sign-off slack
  covers the touched paths.
- The cone finder takes the changed registers from `eco/eco1/registers` and
  does not itself prove that the others are unchanged. The equivalence of
  the ECO layout with the resynthesized copy proves it, and an unchanged
  register added to the list is caught by the goal on cells added (run
  eco1-tile-1).
- No command can reach the queue before the first cycle after a core reset,
  so the testbench cannot set an error and then clear it in that cycle. It
  sets one in the first cycle and clears it in the second. That two
  commands leave the queue on consecutive cycles cannot be seen at the
  ports; the testbench takes them on consecutive cycles into an empty queue,
  and two altered copies of the RTL with the drop or the clear a cycle late
  fail it (run eco1-bench-1).
- The revision 0 testbench fails on revision 1 in run `ring`, at the
  register 3 read, as it must.

## Release 1.2

Release 1.2 is commit ecd672e, signed off in run signoff-9. `make
signoff SIGNOFF_FLAGS=--release` built both frozen designs and both ECOs from
a clean checkout beside the locked limits, with an empty build folder, ran
the sign-off command on all four configurations and the project's own checks
on all four layouts, and ended:

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 0 of 24 steps failed

Every own check passed on all four layouts: scan shift through the 17
chains, reset from an unknown state, the clock report, the floorplan and scan
check, and the hand-off views with their name and path checks. The frozen
layouts came out byte for byte those of release 1.1, and each ECO layout that
of its record run. Since release 1.1 these have changed:

- ECO 1, below, on both tiles.
- The hand-off views name no folder of the machine that built them: the
  clock reports give their files relative to the project, and the hand-off
  check fails on an absolute path in any view (run handoff-paths-1).
- The GDS rename step says when a tile keeps its name and the file is copied
  unchanged.

### What ECO 1 changes

| Item | Revision 0 (release 1.1) | Revision 1 (ECO 1) |
|---|---|---|
| NOP with bit 0 = 1 (CLEAR) | leaves the queue, no effect | leaves the queue and clears the status error bit |
| NOP with bit 0 = 0, any other bits set | no effect | no effect |
| Ring register 3 | reserved, reads 0x00 | revision, reads 0x01; writes still ignored |

The SM's dispatch can now clear the error bit without a core reset, which
would also discard a D kept by HOLD between chained passes, and its driver
tells the revisions apart by register 3. The error bit follows command
order, and no flop, pin or clock is added. The interface specification gives
the rules, and the plan's section ECO 1 describes the change.

The frozen RTL, scripts, benches and layouts of release 1.1 stay as they are,
and `make pnr` still rebuilds them byte for byte. `eco/eco1` holds the RTL
and testbench changes as patches, which `make eco-source` applies to a copy
in `build/eco1/src`. `make eco` (and `make DESIGN=soapberry_tc_m32 eco`)
builds the frozen routed database, synthesizes the patched copy with the
frozen synthesis script, and runs `flow/eco.tcl` on the database: it takes
the fan-in cones of the two changed registers (`u_sequencer.error` and
`u_ring.low_nibble[0]`) from the new netlist, moves them in, removes the
gates that no longer drive anything, places only the new cells with every
other cell locked, checks hold on the touched paths, routes the touched nets
incrementally, fills, and writes the GDS and the hand-off views under each
tile's own name (runs eco1-tile-1 and eco1-m32-1). The testbench patch adds
the ECO's tests to five of the twelve released runs, since the sign-off
takes no more runs, and each new check fails on the frozen RTL (run
eco1-bench-1).

### Targets and results

Every figure below is from run signoff-9. The sign-off command measured all
but the skew, insertion delay, hold-buffer and SLVT shares, which the
project's clock report measured on the sign-off extraction. The frozen
designs' figures are release 1.1's, and the ECO's changed cells lie on no
worst path, so each ECO keeps its base design's timing, skew and drop.

| Target | Limit | `soapberry_tc` | `soapberry_tc_eco1` | `soapberry_tc_m32` | `soapberry_tc_m32_eco1` |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 | +55.7 ps (func), +189.7 ps (shift) | +55.7 ps, +189.7 ps | +39.2 ps (func), +167.3 ps (shift) | +39.2 ps, +167.7 ps |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +16.1 ps SS, +11.4 ps FF | +16.1 ps, +11.4 ps | +16.3 ps SS, +11.0 ps FF | +16.3 ps, +11.0 ps |
| Core skew over flops and macro clock pins | <= 80 ps | 54.2 ps | 54.2 ps | 59.3 ps | 59.3 ps |
| Core insertion delay | <= 350 ps | 327.3 ps | 327.3 ps | 329.7 ps | 329.7 ps |
| Hold buffers | <= 10% of standard-cell area | 3.06% | 3.06% | 3.20% | 3.20% |
| SLVT cells | <= 28% | 11.87% | 11.87% | 10.73% | 10.73% |
| Static IR drop per rail | <= 3% | VDD 1.92%, VSS 2.05% | VDD 1.92%, VSS 2.05% | VDD 2.25%, VSS 2.77% | VDD 2.25%, VSS 2.77% |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles | 15 cycles | 13 cycles | 13 cycles |
| Pass overhead beyond 524,288 / multipliers cycles | <= 320 cycles | 273 (33,041 a pass) | 273 (33,041 a pass) | 273 (16,657 a pass) | 273 (16,657 a pass) |
| Multipliers read from the capability register | 16; 32 for the derivative | 16 | 16 | 32 | 32 |
| Register 3 | 0x01 after ECO 1 | 0x00 | 0x01 | 0x00 | 0x01 |
| Standard cells | about 50,000; derivative at most 96,000 | 34,700 synthesized, 48,395 placed | 34,680 in the resynthesized copy, 48,404 placed | 51,842 synthesized, 73,007 placed | 51,782 in the resynthesized copy, 73,015 placed |
| Starting utilization over the L | 50% at RTL freeze | 49.96% | the frozen layout's | 49.81% | the frozen layout's |
| Outline | fixed at RTL freeze, a locked goal | 52,670 um2 | 52,670 um2 | 59,311.73 um2 | 59,311.73 um2 |
| Line and branch coverage | >= 90% | 99.07%, 98.82% | 99.07%, 98.82% | 99.08%, 98.82% | 99.08%, 98.82% |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | 93.3%, 80% | 93.3%, 80% | 90%, 75% | 90%, 75% |
| Power at the workload | (estimate) | 150.1 mW, 136.0 in the macros | 150.1 mW, 136.0 in the macros | 161.6 mW, 136.1 in the macros | 161.6 mW, 136.1 in the macros |

### The ECO's own targets

The ECO configurations hold each ECO layout to the frozen routed layout of
release 1.1: ports, pins, pin order, outline, clock tree and placement, with
the cells that the ECO removes named as exceptions. Their goals bound what the
ECO may change. The patch gives the cells added and removed (runs eco1-tile-1
and eco1-m32-1), and the bound on rerouted nets is the 38 nets whose pins the
patch changes with room for neighbours that the router moves.

| Goal | `soapberry_tc_eco1` | `soapberry_tc_m32_eco1` |
|---|---|---|
| Cells added | 13 (at most 13) | 11 (at most 11) |
| Cells removed | 4 (at most 4) | 3 (at most 3) |
| Cells resized | 0 | 0 |
| Unchanged cells moved | 0 (at most 0) | 0 (at most 0) |
| Nets rerouted | 42 (at most 50) | 41 (at most 50) |
| Frozen ports, pins, pin order, outline, clock tree | unchanged | unchanged |
| Equivalence with the resynthesized copy | proved | proved |

### What stays open

Every item that was open at release 1.2 is still open, and release 1.3
lists them with their reasons.

## Release 1.1

Release 1.1 is commit 9c3fd1a, signed off in run signoff-8. `make signoff
SIGNOFF_FLAGS=--release` built both designs from a clean checkout beside the
locked limits, with an empty build folder, and ended:

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soapberry_tc_m32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 0 of 12 steps failed

Every own check passed on both designs: scan shift, reset from an unknown
state, the clock report, the floorplan and scan check, and the hand-off
views with their names. Since release 1.0 these have changed:

- The derivative `soapberry_tc_m32` was added, with 32 multipliers on two
  product paths (below), and is signed off for the first time. Its outline,
  59,311.73 um2, is now a goal of its locked limits.
- The top-level testbench takes a transfer on the result, fill and command
  ports only once the core is armed, at the third edge after `core_rst_n`
  falls, as it already did for every other output check (run bench-arm-1).
  It had taken a result beat from the derivative's random power-up state two
  edges before the reset acts. Faults that leave `res_valid`, `cmd_ready` or
  `fill_ready` open at the third edge still fail every run at 16 and 32
  multipliers.
- Each design's hand-off views carry its own name: `soapberry_tc_m32` for the
  derivative's GDS top cell, netlist module, LEF macro, Liberty libraries and
  cell, SPEF design, SDC design and clock reports, and `soapberry_tc` for the
  released tile. The hand-off check holds every view to it (run
  m32-handoff-1).
- The derivative's clock tree copies the C clock gate of the accumulator
  banks to the step tag registers, 171 um from the C registers that share
  the gate, and is built of plain buffers, with no delay cell ahead of a
  macro clock buffer. Its insertion delay fell from 345.8 to 329.7 ps (run
  m32-tree-1). The released tile's tree and layout are unchanged.

The released tile's layout, netlist and every figure but the mutant share,
whose draw moved with the RTL's text, are release 1.0's. Its hand-off
views are byte for byte those of run signoff-6, which rebuilt release 1.0's
layout, but for the design's name added to the clock reports (run
m32-handoff-1).

### Targets and results

Every figure below is from run signoff-8. The sign-off command measured all
but the skew, insertion delay, hold-buffer and SLVT shares, which the
project's clock report measured on the sign-off extraction.

| Target | Limit | `soapberry_tc` | `soapberry_tc_m32` |
|---|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 | +55.7 ps (func), +189.7 ps (shift) | +39.2 ps (func), +167.3 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +16.1 ps SS, +11.4 ps FF | +16.3 ps SS, +11.0 ps FF |
| Core skew over flops and macro clock pins | <= 80 ps | 54.2 ps | 59.3 ps |
| Core insertion delay | <= 350 ps | 327.3 ps | 329.7 ps |
| Hold buffers | <= 10% of standard-cell area | 3.06% | 3.20% |
| SLVT cells | <= 28% | 11.87% | 10.73% |
| Static IR drop per rail | <= 3% | VDD 1.92%, VSS 2.05% | VDD 2.25%, VSS 2.77% |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles | 13 cycles |
| Pass overhead beyond 524,288 / multipliers cycles | <= 320 cycles | 273 (33,041 a pass) | 273 (16,657 a pass) |
| Multipliers read from the capability register | 16; 32 for the derivative | 16 | 32 |
| Standard cells | about 50,000; derivative at most 96,000 | 34,700 synthesized, 48,395 placed | 51,842 synthesized, 73,007 placed |
| Starting utilization over the L | 50% at RTL freeze | 49.96% | 49.81% |
| Outline | fixed at RTL freeze, a locked goal | 52,670 um2 | 59,311.73 um2 |
| Line and branch coverage | >= 90% | 99.07%, 98.82% | 99.08%, 98.82% |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | 93.3%, 80% | 90%, 75% |
| Power at the workload | (estimate) | 150.1 mW, 136.0 in the macros | 161.6 mW, 136.1 in the macros |

At a release the sign-off command does not count the derivative's extra
bench, so its mutant share is that of the locked testbench alone. With the
extra bench it is 93.3% and 80%.

The derivative's setup slack fell from +69.2 ps in release 1.0's flow to
+39.2 ps with the new tree. The clock is not the cause. The timing repair
now leaves a chain of nine full adders of the synthesized netlist on a
multiplier's product adder (bit 27 of multiplier 9), whose data path takes
1,155 ps, where the earlier layout had rebuilt those cells. Its SLVT share
rose with it, from 6.86% to 10.73%.

The macros' internal clock latency is zero in the kit's views, so skew and
insertion count none. The macro power holds both the macros' own Liberty
power at the workload's activity and the specification's estimate (3 mW for
each 256x64 macro, 2 mW for each 128x64 macro), which the sign-off command
adds on top. The memories are therefore counted twice, and the drop figures,
which rest on this power, are conservative. The macros have typical timing
views only, so paths that touch them, the power and the drop are estimates.

### What the RTL comparison proves

The sign-off command's RTL comparison proves every output, clock, reset and
macro input, and rests the rest on a proof where its solver finishes in time.
Its second proof pass has a time limit, so how much it proves depends on how
busy the machine is (run rtl-reach-1):

- Released tile: 21,449 to 21,713 of 22,056 compare points proved. The other
  343 to 607, in the multiplier array and, on a loaded machine, also in the
  product tree and the slot map, rest on 64 random runs of 20,000 cycles.
  Runs signoff-5 to signoff-8 proved all but 343.
- Derivative: the doubled arrays and trees need about nine minutes in that
  pass, so its configuration gives the tools ten times their default time.
  Run signoff-8 proved all but 647 of 26,805 points, which rest on
  random cycles, mostly in the multiplier arrays and the slot adds (645 in
  run signoff-6). At the default time limit 1,975 were left.

### What stays open

The items still open at release 1.1 are listed, with those of ECO 1, under
release 1.2.

## Release 1.0

Release 1.0 is commit 655ff84, signed off in run signoff-5 from a clean
checkout with an empty build folder. It contains:

- the RTL, frozen at commit 8e26c08 except for one later check that stops
  elaboration at an unimplemented multiplier count,
- the reference model, the testbench of 12 runs, which takes the multiplier
  count from the capability register, and the unit benches,
- the constraints of the functional, shift and flow modes, with the scan
  enable timed as a tester input in the shift mode,
- synthesis, floorplan, power grid, 17 scan chains, clock tree, placement,
  routing and a hold repair on the extracted routed design, to the GDS,
- the hand-off views: GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty
  at the slow, typical and fast corners, SDC and the clock reports, built by
  `make handoff` (part of `make signoff`) and described in the hand-off guide,
- the sign-off configuration with the specification's locked limits,
  including the outline goal, and the figures of the run in
  `runs/signoff.csv`.

The RTL has since gained the derivative. At 16 multipliers every change folds
away at elaboration, and the synthesized netlist is still byte for byte
release 1.0's (run m16-recheck-1), so the released layout and its sign-off
stand. Its function checks and equivalence were run again and pass.

## The derivative soapberry_tc_m32

The derivative is the same tile at 32 multipliers, selected by the define
`SOAPBERRY_TC_MULTS = 32` in `design_m32.json`. Two product paths of 16
multipliers each, X for products 0 and 2 and Y for products 1 and 3, with
their own product trees and limb shifters, feed three-input slot adds, and a
step starts every two cycles. A step context pipeline carries each step's
context past the next step (design review case 22). The plan and the
interface specification describe it, and its records are:

| Run | What it settled |
|---|---|
| m32-synth-1 | first synthesis: 51,842 cells, 8% over the planned 48,000 |
| m32-trial-1 | placed trial: three-input slot add kept (+25.8 ps placed), corner at 39% of its rows |
| m32-outline-1 | RTL freeze and outline: side 243.54 um, die 59,311.73 um2 |
| m32-signoff-1 | first whole sign-off and the project's own five steps |
| m32-drop-1 | drop of the placed design before routing: VDD 2.13%, VSS 2.53% (2.14% over the corner) |
| signoff-6 | `make signoff` of both designs from a clean checkout, open on the derivative's gate-level simulation |
| bench-arm-1 | the testbench's port transfers wait for the core reset; gate-level simulation passes on both designs |
| m32-handoff-1 | the derivative's hand-off views under its own name |
| m32-tree-1 | clock tree: insertion delay from 345.8 to 329.7 ps |
| signoff-7 | both designs at the release bars before the tree change |
| signoff-8 | the derivative's record run after the tree change, then release 1.1 |

## Status

Closed:

- The RTL of both designs, the reference model, the self-checking testbench
  of 12 runs, which follows the ring drop rule of the interface
  specification at every core period (run bench-ring-1), and the unit
  benches, which run the step datapath at 16 and 32 multipliers.
- Both designs from synthesis through floorplan, 17 scan chains, clock tree,
  routing, the routed hold repair, fill and GDS to the hand-off views under
  each design's name, with the project's own checks, signed off in release
  1.1 (run signoff-8) and again unchanged in release 1.2 (run signoff-9).
- ECO 1 on both routed layouts, with its patched RTL and testbench, its own
  sign-off configurations and goals, the project's own checks and the
  hand-off views of revision 1, signed off in release 1.2 (run signoff-9).
- The speed grade `soapberry_tc_f900` from synthesis at 1.111 ns through
  routing, GDS and the hand-off views under its own name, closed at
  1.111 ns with its pins and outline held to the released tile's, and
  signed off in its record run and in release 1.3 (runs f900-close-1,
  handoff-model-1, f900-signoff-2 and signoff-11).
- The hand-off timing models of all five designs agree with flat timing
  within 5 ps at every port bit and every corner, with no arc from the reset
  ports (runs handoff-model-1 and handoff-model-2).
- CI takes 16 minutes 43 seconds alone with base B's stream (run ci-time-2).
- All five designs signed off together in release 1.3 (run signoff-11),
  with the four layouts of release 1.2 byte for byte.
- Base B `soapberry_tc_f900b` with its spare field and ECO 2
  `soapberry_tc_f900b_eco2` on it, in metal only, each signed off in its
  record run with its own checks (runs spares-1, eco2-bench-1,
  eco2-layout-1, mask-layers-1 and f900b-signoff-1).
- All seven designs signed off together in release 1.4 (run signoff-12),
  with the five layouts of release 1.3 byte for byte.
- The interface specification states the fill order behind the pass
  overhead, when an operand buffer becomes empty, the held bit during a
  drain, and the timing of a PASS's start, a command leaving the queue, the
  status lag, a change of run and the status after a ring reset. Only the
  documents changed after release 1.4's commit 5178179.

Open: the items under releases 1.4 and 1.3, each with its reason. No limit
of any design is missed. The figures of release 1.4 are those of run
f900b-signoff-1 on commit 3c2ebdd, which run signoff-12 on commit 5178179
repeated, and the others those of run signoff-11 on commit 064a533, unless a
row or sentence names another run.

## Building and testing

The test command is:

    make ci

It runs the reference model check, the unit benches of the step datapath and
the comparison of the design descriptions once. Then, for the released design
and the derivative side by side, it runs the sign-off function checks (lock,
design, bench, coverage, mutants), synthesis and placement through detailed
placement, the equivalence of the placed netlist with the RTL, the sign-off
early run on the placed design, and the floorplan and scan check. Beside
them, in a stream of its own, it runs the speed grade's function checks on
the patched copy at 1.111 ns, its flow through detailed placement, its early
sign-off run and its floorplan and scan check, and in another base B's
flow through detailed placement, its early sign-off run, its floorplan and
scan check and the spare report on the placed design. It prints a closing
line `ci: N passed, N failed` (22 steps, with the patched copy of ECO 1
made once ahead of the streams). On commit d132829, release 1.4's documentation
head, it passed all 22 steps in 16 minutes 43 seconds alone on this
machine's 15 cores, from a clean checkout with an empty build folder and no
home folder (run ci-time-2). On release 1.3's documentation head it took 11
minutes 37 seconds for 17 steps (run ci-time-1).

CI leaves to `make signoff` the routing, sign-off and own checks of every
design, and the function checks of the two ECO designs on their patched
copies. Those ran last in CI, behind their base designs' steps, and with
the speed grade's stream beside them CI took 24 minutes on commit f78a791,
over its 20. Each ECO design's sign-off command runs the same checks in
`make signoff`, and `make ci CI_ECO_STEPS=signoff-function` puts them back
into CI.

The targets work on the released design (`soapberry_tc`, 16 multipliers) unless
you name the derivative, as in `make DESIGN=soapberry_tc_m32 place`:

| Design | Multipliers | Description | Sign-off configuration | Flow settings | Build folder |
|---|---|---|---|---|---|
| `soapberry_tc` | 16 | `design.json` | `signoff/soapberry_tc.toml` | `flow/config.mk` | `build/` |
| `soapberry_tc_m32` | 32 | `design_m32.json` | `signoff/soapberry_tc_m32.toml` | `flow/m32/config.mk` | `build/m32/` |
| `soapberry_tc_eco1` | 16 | `design_eco1.json` | `signoff/soapberry_tc_eco1.toml` | `flow/config.mk`, `flow/eco1.mk` | `build/eco1/` |
| `soapberry_tc_m32_eco1` | 32 | `design_m32_eco1.json` | `signoff/soapberry_tc_m32_eco1.toml` | `flow/m32/config.mk`, `flow/eco1.mk` | `build/m32/eco1/` |
| `soapberry_tc_f900` | 16 | `design_f900.json` | `signoff/soapberry_tc_f900.toml` | `flow/f900/config.mk`, which reads `flow/config.mk` | `build/f900/` |
| `soapberry_tc_f900b` | 16 | `design_f900b.json` | `signoff/soapberry_tc_f900b.toml` | `flow/f900b/config.mk`, which reads `flow/f900/config.mk` | `build/f900b/` |
| `soapberry_tc_f900b_eco2` | 16 | `design_f900b_eco2.json` | `signoff/soapberry_tc_f900b_eco2.toml` | `flow/f900b/config.mk`, `flow/eco2.mk` | `build/f900b/eco2/` |

An ECO design is built by `make eco` from its base design (`make eco`,
`make DESIGN=soapberry_tc_m32 eco`), never by `make pnr`. Its function
checks, own checks and sign-off take its own name, as in
`make DESIGN=soapberry_tc_eco1 signoff-design`.

Other targets: `make synth`, `make place`, `make final` (the routed layout and
its GDS), `make bench-sim` (the bench in the four-state simulator),
`make bench-directed-sim` (the directed bench of the last accumulator slot and
the pass timing, in the same simulator),
`make check-scan`, `make check-reset-x`, `make check-clocks`,
`make check-placed-drop` (the static drop of the placed design against the
3% limit, on the workload's activity from `make placed-activity`),
`make DESIGN=soapberry_tc_f900 check-grade-pins` (the speed grade's abstract
against the released tile's), `make bench-ring-mutants` (the ring reset
drop checks on the design's RTL and on two mutant copies of the ring node,
which must fail them),
`make DESIGN=soapberry_tc_f900b spare-report` (the spare field stage by
stage, and `spare-report-placed` up to placement),
`make DESIGN=soapberry_tc_f900b_eco2 check-mask-layers` (ECO 2's GDS
against base B's, mask layer by mask layer),
`make DESIGN=soapberry_tc_f900b_eco2 bench-eco2-checks` (ECO 2's tests on
revision 2, on revision 1 and on the in-flight mutant),
`make signoff-design`, which rebuilds one design from the RTL to the GDS and
runs the sign-off command and the project's own checks on it, and
`make signoff`, which does this for both designs, both ECOs, the speed
grade, base B and ECO 2 and ends with `signoff: N of 48 steps failed`. It
builds the four base layouts side by side and signs each off as soon as it
is built, with at most three commands at once, at -j 4 for a release, each
followed by its own checks. Meanwhile it builds the three ECO layouts once
the base layouts are done, and each ECO's command takes the next free
slot. Three commands at once held about 20 to 35 GB of the machine's 47. A
command is held up by single-threaded timing audits of about half an hour,
so in a row the seven would take about seven hours on this machine.
Run signoff-10 was stopped before the ECO designs' commands (release 1.3).
A command step passes only at SIGNOFF PASS. The derivative's description repeats the
files, bench and model of `design.json`, so edit both, and `make check-designs`
compares them.

The project needs the machine's sign-off command `signoff`, the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and Python 3.
The tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

### Testbench

The top-level testbench (`tb/soapberry_tc_tb.sv`) follows the drop rule of
the interface specification, section "Register ring". A start byte sampled
in a ring reset, or at the first or second rising edge of `ring_clk` after
`ring_rst_n` rises, is dropped with its frame, whose other bytes leave as
idle bytes, and one sampled at the third edge or later is taken. The
testbench's ring model used to drop a byte only at the first edge, and its
first frame after the initial reset waited four core cycles. That put the
start byte on the third edge at 1.25 ns but on the second at 1.111 ns, so
every run of the speed grade failed (run f900-bench-1).

Every frame that the testbench means to be taken now waits, after a ring
reset, until its start byte will be sampled at the third edge or later. The
wait is counted in ring edges, with the bytes already queued, so the
testbench does not depend on the ratio of the two clock periods. When the
model drops a start byte, the ring master returns at once and reports the
frame as dropped, and a frame that was meant to be taken fails the run with
the edge that sampled it.

The test `ring_reset_drop` sends start bytes at the first, second and third
edges after a ring reset, with the core out of reset. The first two frames,
mode writes, must leave as idle bytes and change nothing, and the third, a
read of the capability register, must come back. The sign-off takes twelve
runs at most, so the test runs at the end of the `ring_reset` run, and the
design descriptions keep their twelve runs. `make bench-sim
BENCH_TESTS=ring_reset_drop` runs it alone. `make bench-ring-mutants` runs
it on a copy of the design's RTL and on two copies with a mutant ring node
from `tests/ring`, and passes only when the first passes and both mutants
fail. ECO 1's testbench patch is unchanged but for its context. The runs at
five core periods are in run bench-ring-1.

ECO 2's testbench patch adds three tests of busy on revision 2, each after a
released run that had no test of its own (`numeric`, `lead` and
`core_reset_short`) and each also alone: busy over the drain of a held D
and over the drain after a pass without HOLD (`busy_drain`), a core reset on
the first status with busy and queued 0 while the last four beats are held
(`busy_last_beats`), and the status while the result port is held in
mid-drain and after a core reset there (`busy_core_reset`). The `revision`
test prints the value of register 3 as the figure `revision`. `make
DESIGN=soapberry_tc_f900b_eco2 bench-eco2-checks` runs these tests on
revision 2's RTL, on revision 1's, which must fail every one, and on a copy
without the result port's in-flight term from `tests/eco2`, which must fail
the held last beats (run eco2-bench-1).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the macro models and the unit benches |
| `model/` | the reference model and its exact check |
| `tests/cases/` | generated bench inputs and expected results |
| `constraints/` | the constraints of the functional, shift and flow modes |
| `flow/` | flow settings and the floorplan, pin, grid, spare-field, scan, clock and ECO scripts |
| `eco/` | each ECO's RTL and testbench patches and the registers that it changes, and ECO 2's gate list on spare cells |
| `tests/ring/` | the ring node mutants of the drop rule after a ring reset |
| `tests/eco2/` | the status mutant of ECO 2 without the result port's in-flight term |
| `tests/spares/`, `tests/gds/` | the database with a moved spare, and the altered GDS copies of the mask comparison |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and the CI steps |
| `tools/` | everything that names a team tool |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the run table and the record of each run that decided something |
