Integration notes
=================

These notes are for the owner of the streaming multiprocessor (SM) that places
eight Soapberry-TC tiles. The tile is one flat block, ``soapberry_tc``, or
``soapberry_tc_m32`` for the derivative with 32 multipliers, with an
L-shaped outline whose northeast quarter is left to the SM's dispatch and issue
logic. The speed grade ``soapberry_tc_f900`` has the released tile's outline
and pins, so it takes the same place. Its ports and protocols are given in the interface specification, and
its design in the plan.

Outline and pins
----------------

The outline is a square bounding box of side S with its northeast quarter
removed. S was fixed at RTL freeze from 50% utilization of the L-shaped core
at 229.5 um, so the bounding box is 52,670 um2 and the notch corner lies at
(114.75, 114.75) um. The derivative's S is 243.54 um, which gives a bounding
box of 59,311.73 um2 and the notch corner at (121.77, 121.77) um. You receive
the outline as a LEF abstract.

=============================== =====================================================
Edge                            Pins
=============================== =====================================================
west                            ``fill_*``, ``core_rst_n``, ``core_clk`` at the midpoint
notch, west-facing (x = S/2)    ``cmd_*``
notch, north-facing (y = S/2)   ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
south                           ``res_*``
outer north edge of west arm    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=============================== =====================================================

Signal pins and all the block's own routing use M1 to M7. M8 and M9 are yours:
the block draws the SM's grid over its own area on M8 and M9 and exports its
supply pins on M9.

Timing budgets
--------------

Every port is registered next to its pins. The block is closed against these
budgets, counted from the mean clock arrival at the port registers:

============================ ============= =================================
Ports                        Clock         Budget outside the block
============================ ============= =================================
``fill_*``                   ``core_clk``  500 ps input and output delay
``cmd_*``                    ``core_clk``  560 ps
``res_*``                    ``core_clk``  625 ps
``ring_in``, ``ring_out``    ``ring_clk``  2.5 ns
============================ ============= =================================

``core_clk`` runs at 800 MHz and ``ring_clk`` at 200 MHz, asynchronous to it.
The speed grade ``soapberry_tc_f900`` runs ``core_clk`` at 900 MHz with the
same budgets in ps, so the SM's logic at each port must meet them at the
shorter period. In scan shift both run at 100 MHz. The resets are asynchronous inputs that the
block synchronizes itself. The block's constraints bound each reset pin to
its first synchronizer stage by one core period, and the timing models carry
no arc from the reset pins, so you keep your reset driver within what the
hand-off notes give for each pin. ``test_mode`` is static.

Power
-----

The static drop limit of 3% of 0.7 V per rail is the block's own share. Drops
at the SM level add to it, so your grid must stay within what is left of the
chip's budget after the block's 3%. The block's drop analysis feeds each rail
at the SM's bumps, assumed at a pitch of 40 um or less for each rail over the
block, each feeding over its pad footprint on M9. If your bumps are sparser,
the block's figure does not hold and must be run again with your bump map.

The SRAM macro power is taken as 3 mW for each 256 x 64 macro and 2 mW for each
128 x 64 macro at 800 MHz, 64 mW in all, and 3.375 mW and 2.25 mW (72 mW in
all) at the speed grade's 900 MHz. Both figures are estimates from
abstract models, so the power and drop figures that rest on them are
estimates too.

Clocks
------

The core clock tree starts at the west midpoint pin, and the ring clock tree
at its notch pin. The Liberty view gives the insertion delay of each. Each
macro's internal clock latency is zero in the kit's views, so the clock
reports count none, and the real figure must be added once the memories are
characterized.

Scan
----

Scan has 17 chains: chains 0 to 15 on ``core_clk`` and chain 16 on
``ring_clk``. Shift with ``test_mode = 1`` and ``scan_en = 1``, both clocks at
100 MHz or slower. ``scan_en`` may change between shift and capture within the
shift mode's port budget of 0 to 500 ps after the mean clock arrival, against
either clock, which sign-off times. The scan flip-flops have only an inverting output, so a
chain can invert, and the shift simulation states the polarity of each chain.

Hand-off
--------

The GDS, the scan-inserted netlist, the SPEF, the LEF abstract, a Liberty
timing model for each of the slow, typical and fast corners, the functional
SDC and the clock reports are built by ``make handoff`` into
``build/handoff``. The hand-off guide describes each file and its caveats.
