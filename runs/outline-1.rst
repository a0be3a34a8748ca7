outline-1: the outline sized at RTL freeze
==========================================

At RTL freeze the scan-inserted netlist takes 19,244 um2 of standard cells,
taps and macros at the floorplan stage, 47.2% of the trial L of 40,750 um2.
Solving (S - 2.16)^2 - (S/2)^2 = 19,244 / 0.5 gives S = 229.42 um, and the next
multiple of 0.54 um is 229.5 um: an L of 38,516 um2 at 49.96% and a
bounding-box die of 52,670 um2.

The first run at the new side stopped in the grid stage. A pin window had been
filled from one end, so a power strap pushed ``ring_out[0]`` past the window's
end, and the M5 strap nearest the east edge overlapped only the last 14 nm of
two B banks' M4 stripes, too little for a via (110 PDN-0110 warnings). The pins
are now spread over each window's free tracks, the M5 strap offset is chosen
from the macros' M4 stripes (0.936 um, 0.278 um clear of every stripe end), and
a check stops the flow on any macro stripe without a via to M5 on either rail.
The first routed run then left 13 violations: M4 shorts at four pins of
accumulator banks 6 and 7, where the router dropped vias on the M5 track just
inside each macro's pin edge, which touches the macro's supply stripes. A thin
M5 routing block over that track inside each macro cleared them.

================================= ============== ==============
Figure                            235.98 um      229.5 um
================================= ============== ==============
L area, die area                  40,750, 55,687 38,516, 52,670
utilization, floorplan stage      47.2%          49.96%
utilization after placement       49.0%          51.9%
utilization after routing         49.8%          52.8%
worst slack at placement          +13.6 ps       -101.1 ps
setup, final, slow corner         +74.0 ps       +44.1 ps
hold, final, slow and fast        +19.8, +8.4    +14.3, +7.0
global-route overflow             0              0
routed violations                 0              0
skew, insertion delay             52.8, 310.6    56.5, 327.5
hold buffers, SLVT                3.12%, 10.6%   3.01%, 11.9%
================================= ============== ==============

The smaller core costs 30 ps of setup and 17 ps of insertion delay, and the
placement slack before repair falls to -101 ps on B operand paths into the
multiplier array, which repair after the tree clears. Hold at the fast corner
stays positive but under the 10 ps margin that repair aims for.
