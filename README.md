# Soapberry-TC

Soapberry-TC is an FP64 tensor core tile for an HPC GPU. It computes
D = A x B + C on 32 x 32 matrices of binary64 numbers in four-term steps, each
step rounded once to nearest even and exact to the bit, with sixteen 14 x 14
slice multipliers and a limb-aligned exact accumulator. It is one flat block in
the ASAP7 kit at 800 MHz, with about 35,000 standard cells after synthesis and
24 SRAM macros, on an L-shaped outline of side 229.5 um whose northeast quarter
is left to the SM's dispatch.

![Routed layout](doc/layout.png)

The picture shows the routed design of run signoff-5: A banks in the west arm,
B banks in the south arm, accumulator banks at the corner's south edge, and the
arithmetic in the corner.

## Targets and results

The design is signed off for release 1.0: the whole sign-off command gave
SIGNOFF PASS under its release bars in both modes, and the project's own
checks and the hand-off views passed, in run signoff-5. That run built commit
655ff84 from a clean checkout with `make signoff SIGNOFF_FLAGS=--release`, and
every figure below is from it.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 | +55.7 ps (func), +189.7 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +16.1 ps at SS, +11.4 ps at FF, both modes |
| Core skew over flops and macro clock pins | <= 80 ps | 54.2 ps (macro internal latency 0 in the kit's views) |
| Core insertion delay | <= 350 ps | 327.3 ps |
| Hold buffers | <= 10% of standard-cell area | 3.06% |
| SLVT cells | <= 28% | 11.87% |
| Static IR drop per rail | <= 3% | VDD 1.92%, VSS 2.05% (estimate, conservative: see below) |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles in every bench run |
| Pass overhead beyond 32,768 cycles | <= 320 cycles | 273 (33,041 cycles a pass) |
| Standard cells | about 50,000 | 34,700 after synthesis, 48,395 after routing with repair and hold buffers |
| Starting utilization over the L | 50% | 49.96% at the floorplan stage (52.8% after routing) |
| Outline | 52,669 to 52,671 um2, fixed at RTL freeze | side 229.5 um, bounding box 52,670 um2 |

In the shift mode the worst setup end is now the scan enable into the ring
domain, held to the 1,250 ps bound of core-to-ring paths.

Power at the workload is 150.1 mW, of which 136.0 mW is in the macros. That
figure counts the memories twice: 72.0 mW is the macros' own Liberty power at
the workload's activity, and 64.0 mW is the specification's estimate (3 mW for
each of the 16 256x64 macros and 2 mW for each of the 8 128x64 macros), which
the sign-off command adds on top. The drop figures rest on this power, so they
are conservative. The macros have typical timing views only, so paths that
touch them, the power and the drop are estimates.

## Release 1.0

Release 1.0 is commit 655ff84, signed off in run signoff-5 from a clean
checkout with an empty build folder. The commits after it change only the
documents and the run records, which no build step reads. It contains:

- the RTL, frozen at commit 8e26c08 except for one later check that stops
  elaboration at a multiplier count other than 16 (the netlist at 16 is byte
  for byte the same),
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

What stays open:

- The timing models of the hand-off views keep their clock-to-output arcs 0.8
  to 2.9 ps optimistic against flat timing, from the output buffers, whose
  delay cannot carry the derate into the model. The hand-off check holds every
  port arc to flat timing within 5 ps, and the hand-off guide states the
  residual.
- Power (150.1 mW) and the drop (2.05% at most) count the macros twice, as
  above, and rest on typical-only macro views.
- The sign-off RTL comparison proves 6,130 of 6,473 registers and rests the
  other 343, all in the multiplier array, on 64 random runs of 20,000 cycles,
  not a proof.
- DRC runs on 106 of the die's 529 windows. ASAP7 has no antenna rules and no
  LVS deck, so the GDS's metal and vias are traced to the cells' pins and the
  macros are black boxes.
- In the shift mode the reset pins reach 751 flip-flops past their
  synchronizers through the test-mode bypass. The crossing is listed with its
  reason and is not verified by the sign-off command.
- Seven mutants survive (90% caught over all modules, 80% in control), with
  reasons in the mutants record. Two are clock-gate enables with no functional
  effect.
- The ring scan chain has 46 flip-flops against 401 in each core chain,
  since the ring domain has no more.
- The macros' internal clock latency is zero in the kit's views, so the skew
  and insertion figures count none until the memories are characterized.

## Status

Closed:

- The whole RTL, the reference model and the self-checking testbench of 12
  runs. Coverage is 99.1% of lines and 98.8% of branches, mutants are caught
  at 90% over all modules and 80% in control, and the gate-level runs pass on
  both netlists from random and all-ones starts.
- Synthesis, floorplan, 17 scan chains, clock tree, routing with no overflow
  and no violation, the routed hold repair, fill and GDS, signed off in the
  functional and shift modes.
- The project's own scan shift, reset, clock and floorplan checks.
- The hand-off views, built and checked in run signoff-5.
- RTL freeze and the outline, now a goal of the limits.

Open: the items listed under release 1.0.

## Building and testing

The test command is:

    make ci

It runs the reference model check, the unit benches of the step datapath and
the comparison of the design descriptions once. Then, for the released design
and the derivative side by side, it runs the sign-off function checks (lock,
design, bench, coverage, mutants), synthesis and placement through detailed
placement, the equivalence of the placed netlist with the RTL, the sign-off
early run on the placed design, and the floorplan and scan check. It prints a
closing line `ci: N passed, N failed`.

The targets work on the released design (`soapberry_tc`, 16 multipliers) unless
you name the derivative, as in `make DESIGN=soapberry_tc_m32 place`:

| Design | Multipliers | Description | Sign-off configuration | Flow settings | Build folder |
|---|---|---|---|---|---|
| `soapberry_tc` | 16 | `design.json` | `signoff/soapberry_tc.toml` | `flow/config.mk` | `build/` |
| `soapberry_tc_m32` | 32 | `design_m32.json` | `signoff/soapberry_tc_m32.toml` | `flow/m32/config.mk` | `build/m32/` |

Other targets: `make synth`, `make place`, `make final` (the routed layout and
its GDS), `make bench-sim` (the bench in the four-state simulator),
`make check-scan`, `make check-reset-x`, `make check-clocks`,
`make check-placed-drop` (the static drop of the placed design against the
3% limit, on the workload's activity from `make placed-activity`),
`make signoff-design`, which rebuilds one design from the RTL to the GDS and
runs the sign-off command and the project's own checks on it, and
`make signoff`, which does this for both designs side by side and ends with
`signoff: N of 12 steps failed`. The derivative's description repeats the
files, bench and model of `design.json`, so edit both, and `make check-designs`
compares them.

The project needs the machine's sign-off command `signoff`, the team's
synthesis, place-and-route, simulation and equivalence tools, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and Python 3.
The tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the macro models and the unit benches |
| `model/` | the reference model and its exact check |
| `tests/cases/` | generated bench inputs and expected results |
| `constraints/` | the constraints of the functional, shift and flow modes |
| `flow/` | flow settings and the floorplan, pin, grid, scan and clock scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and the CI steps |
| `tools/` | everything that names a team tool |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the run table and the record of each run that decided something |
