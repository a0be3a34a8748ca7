m32-outline-1: the derivative's outline sized at its RTL freeze
===============================================================

The derivative's RTL is frozen at the commit that adds this record, with
the three-input slot adds that run m32-trial-1 settled. Its netlist is that
of run m32-synth-1: the RTL has not changed since commit 2e657a9.

At the floorplan stage, after the scan swap and the taps, the scan-inserted
netlist takes 21,635 um2 of standard cells, taps and macros (the flow's
report at a side of 243.54 um, against 19,244 um2 for the released tile).
The rule of the released tile applies unchanged: solving
(S - 2.16)^2 - (S/2)^2 = 21,635 / 0.5 gives S = 243.08 um, and the next
multiple of 0.54 um is 243.54 um.

=================================== ================= =================
Figure                              soapberry_tc      soapberry_tc_m32
=================================== ================= =================
area at the floorplan stage         19,244 um2        21,635 um2
side                                229.5 um          243.54 um
L-shaped core                       38,516 um2        43,436 um2
starting utilization over the L     49.96%            49.81%
bounding-box die                    52,670 um2        59,311.73 um2
=================================== ================= =================

The plan expected about 242 um. The 1.5 um more come from the 8% more
cells than planned (run m32-synth-1). The macros keep the released
arrangement, measured from the core's edges, and the pins keep their
edges.

The bounding-box die area of 59,311.73 um2 (59,312 um2 as the sign-off
command rounds it) is the figure for the derivative's outline goal. Until
the goal is locked, the derivative's sign-off judges the outline only
through its other limits.
