place-1: first placement on the planned floorplan
=================================================

The trial netlist was placed on the L-shaped core at S = 236 um, with the A
banks in the west arm, the B banks in the south arm and the accumulator banks
at the corner's south edge, after the scan flip-flop swap and stitching by
location into 16 core chains of 401 to 402 flip-flops and one ring chain of
46.

============================== ==========================
Figure                         Value
============================== ==========================
utilization over the L         49.0% of 40,750 um2
west arm, corner, south arm    50.6%, 43.3%, 53.1%
corner before repair           36.8% of its free rows
worst slack, total             -4.9 ps, -27.3 ps
endpoints failing              9
register to register           +4.8 ps
============================== ==========================

The nine failing endpoints are all ``scan_en`` into the scan-enable pins of the
fill port's data registers. The flow's constraints leave ``scan_en`` free and
time it as a core input of 625 ps, so that shift paths get hold repair and the
pin gets a buffer tree. It feeds about 6,500 pins from one pin on the north
edge of the west arm. In both sign-off modes it is held by case analysis.

The worst register path runs from the step phase register in the unpack stage
to the second stage of a multiplier, about 35 cells deep, with +4.8 ps. Earlier
versions of the floorplan on the same netlist gave from +1 to -41 ps, so this
path is the one to watch through the clock tree and routing.

Three findings changed the floorplan scripts. A rectilinear die made the
router treat the notch as an obstruction and flag every notch pin, so the die
is the bounding square and the notch is closed by rows, straps and full
placement and routing blockages. A macro pin column under an M5 track drew
vias beside the macro's own M4 supply stripes, so each pin column sits between
two M5 tracks. The M8 and M9 strap pitch was halved to 10.8 um, which brought
the estimated drop with bumps 40 um apart from up to 4.5% to 1.3 to 2.1% per
rail at an assumed 164 mW.

Not checked at this stage: the clock tree, hold, routing and the sign-off drop
analysis. The sign-off tool's utilization figure divides by the bounding box
of the core and reads 36.5%, against 49.0% over the L.
