# Soapberry-TC

Soapberry-TC is an FP64 tensor core tile for an HPC GPU. It computes
D = A x B + C on 32 x 32 matrices of binary64 numbers in four-term steps, each
step rounded once to nearest even and exact to the bit, with sixteen 14 x 14
slice multipliers and a limb-aligned exact accumulator. It is one flat block in
the ASAP7 kit at 800 MHz, with about 35,000 standard cells after synthesis and
24 SRAM macros, on an L-shaped outline of side 229.5 um whose northeast quarter
is left to the SM's dispatch.

![Routed layout](doc/layout.png)

The picture shows the routed design of runs signoff-3 and signoff-4: A banks in the west arm,
B banks in the south arm, accumulator banks at the corner's south edge, and the
arithmetic in the corner.

## Targets and results

The design is signed off: the whole sign-off command gave SIGNOFF PASS in both
modes, and the project's own checks and the hand-off views passed, in run
signoff-4. That run built commit 5c4fa58 from a clean checkout with
`make signoff`. Every figure below is from it. The RTL is frozen at commit
8e26c08.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 | +55.7 ps (func), +389.7 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +15.2 ps at SS, +5.7 ps at FF, both modes |
| Core skew over flops and macro clock pins | <= 80 ps | 54.2 ps (macro internal latency 0 in the kit's views) |
| Core insertion delay | <= 350 ps | 327.3 ps |
| Hold buffers | <= 10% of standard-cell area | 3.01% |
| SLVT cells | <= 28% | 11.89% |
| Static IR drop per rail | <= 3% | VDD 1.92%, VSS 2.05% (estimate: macro power from abstract models) |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles in every bench run |
| Pass overhead beyond 32,768 cycles | <= 320 cycles | 273 (33,041 cycles a pass) |
| Standard cells | about 50,000 | 34,700 after synthesis, 48,338 after routing with repair and hold buffers |
| Starting utilization over the L | 50% | 49.96% at the floorplan stage (52.8% after routing) |
| Outline | L in a square box | side 229.5 um, bounding box 52,670 um2 |

Power at the workload is 150.1 mW, of which 136.0 mW is in the macros. The
macros have typical timing views only, so paths that touch them, the power and
the drop are estimates.

## Status

Closed:

- The whole RTL, the reference model and the self-checking testbench of 12
  runs. Coverage is 99% of lines and branches, mutants are caught at 90% over
  all modules and 80% in control, and the gate-level runs pass on both
  netlists from random and all-ones starts.
- Synthesis, floorplan, 17 scan chains, clock tree, routing with no overflow
  and no violation, fill and GDS, signed off in the functional and shift modes.
- The project's own scan shift, reset, clock and floorplan checks.
- The hand-off views: GDS, scan-inserted netlist, SPEF, LEF abstract, Liberty
  at the slow, typical and fast corners, SDC and the clock reports, built by
  `make handoff` (part of `make signoff`) and described in the hand-off guide.
  They were built and checked in run signoff-4.
- RTL freeze and the outline sized for 50% starting utilization.

Open:

- The timing models of the hand-off views keep their clock-to-output arcs 0.8
  to 2.9 ps optimistic against flat timing, from the output buffers, whose
  delay cannot carry the derate into the model. The hand-off check holds every
  port arc to flat timing within 5 ps, and the hand-off guide states the
  residual.
- Hold at the fast corner has 5.7 ps of slack, the smallest margin in the
  design.
- The ring scan chain has 46 flip-flops against 401 in each core chain, since
  the ring domain has no more.

## Building and testing

The test command is:

    make ci

It runs the reference model check, the unit benches of the step datapath, the
sign-off function checks (lock, design, bench, coverage, mutants), synthesis and
placement through detailed placement, the equivalence of the placed netlist
with the RTL, the sign-off early run on the placed design, and the floorplan and
scan check. It prints a closing line `ci: N passed, N failed`.

Other targets: `make synth`, `make place`, `make final` (the routed layout and
its GDS), `make bench-sim` (the bench in the four-state simulator),
`make check-scan`, `make check-reset-x`, `make check-clocks` and `make signoff`,
which rebuilds everything from the RTL to the GDS and runs the sign-off command
and the project's own checks.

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
