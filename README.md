# Soapberry-TC

Soapberry-TC is an FP64 tensor core tile for an HPC GPU. It computes
D = A x B + C on 32 x 32 matrices of binary64 numbers in four-term steps, each
step rounded once to nearest even and exact to the bit, with sixteen 14 x 14
slice multipliers and a limb-aligned exact accumulator. It is one flat block in
the ASAP7 kit at 800 MHz, with about 35,000 standard cells and 24 SRAM macros,
on an L-shaped outline whose northeast quarter is left to the SM's dispatch.

![Placed layout](doc/layout_placed.png)

The picture shows the placed design (run place-1): A banks in the west arm, B
banks in the south arm, accumulator banks at the corner's south edge, and the
arithmetic in the corner.

## Targets and results

Figures come from the runs named, at commit 2dfc951 unless stated. Nothing is
signed off yet: the design has not been routed, and the whole sign-off has not
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 ps | -4.9 ps after placement (within the -62 ps placement budget); not yet routed | place-1 |
| Hold at SS and FF | >= 0 ps | not yet measured (no clock tree) | |
| Core clock skew over flops and macro clock pins | <= 80 ps | not yet measured | |
| Core insertion delay | <= 350 ps | not yet measured | |
| Hold buffers | <= 10% of standard-cell area | not yet measured | |
| SLVT cells | <= 28% | 6.4% after synthesis | synth-1 |
| Static IR drop per rail | <= 3% | not yet measured by sign-off | |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles in every bench run | sign-off bench |
| Pass overhead beyond 32,768 cycles | <= 320 cycles | 273 (33,041 cycles a pass) | sign-off bench |
| Standard cells | about 50,000 | 34,618 after synthesis | synth-1 |
| Utilization over the L at S = 236 um | 50% | 49.0% | place-1 |

## Status

Closed:

- The whole RTL, the reference model and the self-checking testbench. Every
  bench run passes on the RTL, with both locked goals met (sign-off checks
  lock, design, bench, goals and coverage pass).
- Synthesis at full size, equivalence of the synthesized and placed netlists
  with the RTL, and placement on the planned floorplan with scan chains
  stitched, within the placement slack budget.

Open:

- Mutant testing is below its bar (24 of 30 caught over all modules against
  26 needed) and is listed in `signoff/pending`.
- Clock tree, routing, GDS and the whole sign-off in both modes.
- The project's own scripts for the scan shift, the four-state reset
  simulation and the clock reports.
- RTL freeze and the final outline.

## Building and testing

The test command is:

    make ci

It runs the reference model check, the unit benches of the step datapath, the
sign-off function checks (lock, design, bench, goals, mutants), synthesis and
placement through detailed placement, the equivalence of the placed netlist
with the RTL, the sign-off early run on the placed design, and the floorplan and
scan check. It prints a closing line `ci: N passed, N failed`.

Other targets: `make synth`, `make place`, `make bench-sim` (the bench in the
four-state simulator), `make signoff-function`, `make signoff-early`.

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
