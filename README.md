# Soapberry-TC

Soapberry-TC is an FP64 tensor core tile for an HPC GPU. It computes
D = A x B + C on 32 x 32 matrices of binary64 numbers in four-term steps, each
step rounded once to nearest even and exact to the bit, with sixteen 14 x 14
slice multipliers and a limb-aligned exact accumulator. It is one flat block in
the ASAP7 kit at 800 MHz, with about 35,000 standard cells and 24 SRAM macros,
on an L-shaped outline whose northeast quarter is left to the SM's dispatch.

![Routed layout](doc/layout.png)

The picture shows the routed design (run route-1): A banks in the west arm, B
banks in the south arm, accumulator banks at the corner's south edge, and the
arithmetic in the corner.

## Targets and results

Figures come from the runs named, on the layout of commit f1b9d1b. Nothing is
signed off yet: the whole sign-off has not passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 40 ps uncertainty | >= 0 ps | +57.4 ps (func), +449.7 ps (shift) | route-1, sign-off timing |
| Hold at SS and FF | >= 0 ps | +15.7 ps at SS, +9.0 ps at FF, both modes | route-1, sign-off timing |
| Core clock skew over flops and macro clock pins | <= 80 ps | 65.7 ps at SS (44 ps by sign-off over registers alone) | route-1, clock report |
| Core insertion delay | <= 350 ps | 338.5 ps at SS | route-1, clock report |
| Hold buffers | <= 10% of standard-cell area | 3.7% | route-1, clock report |
| SLVT cells | <= 28% | 11.0% | route-1, clock report |
| Static IR drop per rail | <= 3% | not yet measured by sign-off | |
| Step latency, first operand read to write | <= 16 cycles | 15 cycles in every bench run | sign-off bench |
| Pass overhead beyond 32,768 cycles | <= 320 cycles | 273 (33,041 cycles a pass) | sign-off bench |
| Standard cells | about 50,000 | 34,599 after synthesis, 48,678 after routing with repair and hold buffers | synth-1, route-1 |
| Utilization over the L at S = 236 um | 50% | 50.0% after routing | route-1, clock report |

## Status

Closed:

- The whole RTL, the reference model and the self-checking testbench. Every
  bench run passes on the RTL, with both locked goals met. Coverage is 99% of
  lines and branches, and 27 of 30 mutants over all modules and 16 of 20 in
  control are caught.
- Synthesis at full size, equivalence of the synthesized and placed netlists
  with the RTL, placement on the planned floorplan with 17 scan chains, the
  clock tree, routing and GDS, with setup and hold met at sign-off in both
  modes.
- The project's own scan shift, reset and clock checks pass on the routed
  design.

Open:

- The whole sign-off run in both modes, and the misses it lists in
  `signoff/pending`.
- Global routing ends with five gcell edges one track over the derated
  capacity at accumulator bank 4, although detailed routing is clean.
- RTL freeze and the final outline.

## Building and testing

The test command is:

    make ci

It runs the reference model check, the unit benches of the step datapath, the
sign-off function checks (lock, design, bench, goals, coverage, mutants), synthesis and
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
