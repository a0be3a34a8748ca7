route-2: global-route overflow at the accumulator banks
=======================================================

Run route-1 ended global routing with five gcell edges one track over the
derated capacity, on M6 at the west pin edge of accumulator bank 4. This run
found the cause and cleared it at the trial side of 235.98 um.

Each bit of the c read mux in the accumulator banks takes all eight banks.
With the channels open, global placement packed the whole mux into the lower
half of one pair's channel (162 of its cells), so the read data of four banks
crossed the register file horizontally. Over a register file M1 to M4 are
blocked, which leaves M6 as the only horizontal layer: it carried 256
crossings against about six tracks per gcell row. The result pins made it
worse, since they ran from element 3 in the west to element 0 in the east, the
reverse of the pairs' order.

Three single changes were tried at global route and dropped: a 12 um gap
between the pair columns drew other logic into it (21 edges), a 16 um gap
between the rows left the mux in place (4 edges), and moving the pairs over
their result pins alone moved the hot spot to bank 1 (7 edges). The fix takes
two changes together: a partial placement blockage of 30% over each
accumulator channel until fill, which moves the mux into the open result
strip, and each pair standing over its own result pins.

======================================= ============ ============
Figure                                  route-1      route-2
======================================= ============ ============
global-route overflow                   5 edges, M6  0
tightest global-route area              97%          92%
M6 crossings over the lower-left bank   256          117
setup, hold at global route             +23.6, +10.0 +26.0, +10.1
routed violations                       0            0
setup, hold at the final stage          +51.3, +8.8  +48.4, +9.2
insertion delay at the final stage      338.7 ps     349.6 ps
======================================= ============ ============

The tree came out one level deeper on that placement, which run tree-1
answers. The fill stage removes the partial blockages first, since the filler
keeps out of them.
