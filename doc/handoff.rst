Hand-off views
==============

Soapberry-TC reaches you as a hardened block in one of five designs, the
first two in two revisions, with its layout, its scan-inserted netlist, its
parasitics and an abstract for timing and placement at the SM level:

=========================== ======== ============ ========== =================================================
Design                      Revision Multipliers  Square     Written by
=========================== ======== ============ ========== =================================================
``soapberry_tc``            0        16           229.5 um   ``make handoff`` into ``build/handoff``
``soapberry_tc``            1        16           229.5 um   ``make eco`` into ``build/eco1/handoff``
``soapberry_tc_m32``        0        32           243.54 um  ``make DESIGN=soapberry_tc_m32 handoff`` into
                                                             ``build/m32/handoff``
``soapberry_tc_m32``        1        32           243.54 um  ``make DESIGN=soapberry_tc_m32 eco`` into
                                                             ``build/m32/eco1/handoff``
``soapberry_tc_f900``       1        16           229.5 um   ``make DESIGN=soapberry_tc_f900 handoff`` into
                                                             ``build/f900/handoff``
``soapberry_tc_f900b``      1        16           229.5 um   ``make DESIGN=soapberry_tc_f900b handoff`` into
                                                             ``build/f900b/handoff``
``soapberry_tc_f900b_eco2`` 2        16           229.5 um   ``make DESIGN=soapberry_tc_f900b_eco2 handoff``
                                                             into ``build/f900b/eco2/handoff``
=========================== ======== ============ ========== =================================================

Every file is written from the signed-off layout. ``make signoff`` writes
every set. The outline, the pins and the port budgets are described in the
integration notes. The five designs have the same ports.

Each design is known by its own name in every view, so that an SM can
instantiate either one and a library can hold both. Both are laid out from
the RTL top module ``soapberry_tc``, so the derivative's GDS top cell,
netlist module and SPEF design are renamed as the views are written, and its
abstract, timing models, constraints and clock report are written under its
name. Apart from the name, each view is the file that was signed off.
``make handoff`` fails when any view of a design carries another name.

No view names a folder of the machine that wrote it. ``make handoff`` reads
every string of the GDS and every line of the other views and fails on any
absolute path, such as one that begins with ``/work/`` or ``/opt/``.

Revisions
---------

Revision 1 is the layout of revision 0 changed in place by ECO 1, which adds
the CLEAR command and the revision register that the interface specification
describes. The two ``eco`` targets make the change on the routed layout of
release 1.1 and write the views of revision 1, whose layouts are signed off
under the ECO's own sign-off configurations, ``soapberry_tc_eco1`` and
``soapberry_tc_m32_eco1``.

The ECO adds no port, pin or clock and keeps the outline, so you can swap
one revision for the other without changing the SM's netlist or floorplan.
Every view of revision 1 keeps its tile's name (``soapberry_tc`` or
``soapberry_tc_m32``), so the files of the two revisions have the same names
and the same cell, module and library names inside. Keep each revision in a
library of its own, and take only one of them into a build.

A tile tells you its revision through register 3 of the ring, which reads
the revision number, taken from a frame that comes back whole as the
interface specification describes. Your driver must read it before it relies
on CLEAR, because a revision 0 tile takes a CLEAR as a NOP, and its error bit
can then only be cleared by a core reset.

Speed grade
-----------

``soapberry_tc_f900`` is the released tile at 900 MHz. It drops into the
released tile's place in the SM: its outline is the same L of 52,670 um2 in a
bounding square of 229.5 um, and every pin lies on the same edge, layer and
position, so the SM's floorplan, grid and wiring stay as they are. Its
function is revision 1 of the released tile, so register 3 reads ``0x01``
and the capability register reads 16. It is built from the released tile's
RTL with ECO 1's patch, by the whole flow, and not by an ECO of a routed
layout.

Its views carry its own name, ``soapberry_tc_f900``, in the GDS top cell,
the netlist module, the abstract's macro, the timing libraries and the clock
report, so a library can hold it beside the released tile. Its timing models
and ``NAME.sdc`` are written at 1.111 ns, with the port budgets of the
released tile in ps. Time it with its own models, because its clock tree,
its cells and so its arcs differ from the released tile's. ``make
DESIGN=soapberry_tc_f900 check-grade-pins`` compares its abstract with the
released tile's and fails on any change of the outline, the obstructions or
a pin.

Base B and ECO 2
----------------

``soapberry_tc_f900b`` (base B) is the speed grade laid out again with a
field of spare cells, and drops into the released tile's place as the speed
grade does: the same outline, pins, constraints, 1.111 ns and revision 1's
function. Its spare cells, named ``spare_*``, stand in groups of about ten
gates and one scan flop within about 15 um of every standard cell. They are
there for later fixes of the function, which can then be made in the metal
and via layers alone. Their inputs are tied and their outputs open, and the
flops are in the scan chains, so leave them as they are in your flows.

``soapberry_tc_f900b_eco2`` is base B with ECO 2, revision 2 of the
function (status busy covers the drain, register 3 reads ``0x02``), made on
spare cells in the metal and via layers alone. Its base layers are base
B's, cell for cell. Its views carry its own name, so a library can hold it
beside base B, and its timing models are its own, because the rewired
spares change its arcs. ``make DESIGN=soapberry_tc_f900b_eco2
check-mask-layers`` compares the two GDS layer by layer and lists the mask
layers that ECO 2 makes again, with the count of differing shapes on each.

Files
-----

Each file begins with the design's name, written NAME below.

=============================== ======================================================================
File                            Content
=============================== ======================================================================
``NAME.gds``                    the final layout, cells and macros merged, with top cell NAME
``NAME.v``                      the routed netlist with the 17 scan chains stitched, module NAME
``NAME.slow.spef``              parasitics of the routed layout for the slow corner (SS)
``NAME.fast.spef``              parasitics for the fast corner (FF)
``NAME.typical.spef``           parasitics for the typical corner (TT)
``NAME.lef``                    the abstract (macro NAME): outline, pins and obstructions
``NAME_slow.lib``               timing model at SS, 0.63 V and 100 C, library ``NAME_slow``, cell NAME
``NAME_fast.lib``               timing model at FF
``NAME_typical.lib``            timing model at TT
``NAME.sdc``                    the functional mode's constraints as the timer read them
``NAME.clocks.txt``             the clock report of the signed-off layout
``NAME.clocks.json``            the same figures for scripts, with the design's name
=============================== ======================================================================

The layout, the netlist and the SPEF files are copies of the signed-off
files. The parasitics are the sign-off extraction, not the router's own
estimate. ASAP7 has one set of extraction rules, so the three SPEF files are
identical and differ only in name.

Abstract
--------

The macro is as large as the bounding square of the L (229.5 um or
243.54 um on a side). Its
signal pins lie on M4 and M5 at the outer edges and at the two edges of the
notch. The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's
grid, which you join from your own M9 or bumps.

M1 to M7 are blocked over the L and left open in the notch, so your
dispatch logic and its wiring can use the notch on every layer. Note that
the pin shapes lie inside the blocked area, as in any abstract that is
blocked as a whole, so your router must reach each pin from outside the
outline. M8 and M9 are blocked only under the block's own straps, and you
may route between them.

Timing models
-------------

Each model was written in a session that held only its own corner, because
with several corners loaded the fast model took the slow clock-to-output
times. Every model contains the clock tree of the block. The arcs from
``core_clk`` and ``ring_clk`` already include the insertion delay, so you
time the block with propagated clocks and without any latency of your own
on its clock pins.

The models were written from the functional constraints without their
driving cells, so that no driver is counted into the arcs. You must put your
own driver on each input. The 5% derates of the block's sign-off are already
in the arcs, together with the 10% derate on the macros. Do not derate the
block instance again.

The model writer keeps derates in the input checks but drops them from the
clock-to-output arcs. For this reason each model is written from delays that
already carry the derates (written as SDF, scaled and annotated again), with
the derates themselves removed. The output buffers at the ports are the
exception, because an annotated delay there has the port load counted twice.
Their own delay is therefore not derated, so the clock-to-output arcs are
short of flat timing by 5% of that one stage.

Each view's session also records the flat setup and hold slack of every data
port bit with every port budget at 0, and ``make handoff`` times each model
alone under the same constraints and compares the two. It fails when a port
bit differs by more than 5 ps in either check, when a bit is timed in one
and untimed in the other, or when a bit is missing on either side. Bits that
neither one times (``scan_en`` and ``test_mode``, held at 0, hold from the
reset ports and the 26 unread ``cmd_data`` bits) are counted as untimed. The
clock ports ``core_clk`` and ``ring_clk`` are listed without figures, because
their arrival is part of every setup, hold and clock-to-output arc of the
model and so is checked through the data ports. The row of every port bit is
written to ``work/check_CORNER.log`` beside the views, and the console shows
the worst difference of each port bus.

The model writer leaves out every arc from one output of a cell to another.
In the ASAP7 library only the full adder FAx1 and the half adder HAxp5 have
such arcs, and HAxp5 is never used. A port path through the arc from CON to
SN of a full adder is therefore shorter in the model than in flat timing.
The speed grade's flow replaces every full adder on a combinational path from
an input port or to an output port by XOR2, XNOR2, MAJ and INV cells of the
same flavor right after the floorplan (``flow/boundary_adders.tcl``), so its
port paths hold no such arc. The released designs keep their layouts. Each
has five full adders on port paths (from ``cmd_valid`` and ``res_ready``),
but their worst port paths do not take the arc, and their models agree with
flat timing at those ports within 0.01 ps.

Paths between ports and internal registers are modelled, except those from
the reset ports. Each reset port drives the first stage of its reset
synchronizer, and the constraints bound that path by a ``set_max_delay``
with ``-ignore_clock_latency`` (1,250 ps, and 1,111 ps on the speed grade),
and the paths from the reset ports to the outputs by 5,000 ps. The model
writer turns such a bound into a setup check against the clock pin with the
block's own clock arrival inside it, which made the check 37 to 281 ps
optimistic at SS (run handoff-model-1). Each view's session therefore sets
a false path from ``core_rst_n`` and ``ring_rst_n`` before it writes the
model, so the models carry no arc from them. The model check passes a reset
port only when the model has no clocked check on it and flat timing times
it, and it fails on the earlier views. You bound the delay from your reset
driver to these pins with the block's constraints instead. The flat slack
at each pin at SS, with every port budget at 0, is the delay that your
reset path may take up to the pin (run handoff-model-2, and for base B and
ECO 2 run f900b-signoff-1):

=========================== ================ ================
Design                      ``core_rst_n``   ``ring_rst_n``
=========================== ================ ================
``soapberry_tc``            1,158.2 ps       1,150.6 ps
``soapberry_tc_eco1``       1,136.7 ps       1,150.6 ps
``soapberry_tc_m32``        1,193.4 ps       1,183.0 ps
``soapberry_tc_m32_eco1``   1,193.4 ps       1,183.0 ps
``soapberry_tc_f900``       1,053.4 ps       972.3 ps
``soapberry_tc_f900b``      1,054.3 ps       996.1 ps
``soapberry_tc_f900b_eco2`` 1,054.3 ps       996.1 ps
=========================== ================ ================

Constraints
-----------

``NAME.sdc`` holds the functional mode as it was timed at
sign-off, with ``test_mode`` and ``scan_en`` at 0 and the port budgets of
the integration notes. Each port delay counts from a register clock pin whose
arrival lies at the mean of its clock (``-reference_pin``), so you can time
the block alone in the same way as the sign-off did. At the SM level the
models take its place.

Clock report
------------

The clock report gives the arrival at each macro clock pin, the skew over
flops and macro pins, the insertion delay, the share of hold buffers in the
standard-cell area and the SLVT share. The figures are at the slow corner,
midway between early and late arrival.

The report names the files it read relative to the repository
(``build/pnr/final.def``, ``constraints/soapberry_tc.func.sdc`` and the
sign-off extraction under ``build/signoff``) and the kit relative to the
flow (``$FLOW_HOME/platforms/asap7``). An older report names absolute
paths and fails the hand-off. In that case you write it again from the
sign-off extraction before ``make handoff``, as ``make signoff`` does::

    make check-clocks CHECK_SPEF=build/signoff/soapberry_tc/parasitics/SS.spef

Caveats
-------

The SRAM macros have a typical view only. Their delays are the typical ones
with a 10% derate at every corner, and each macro's internal clock latency
is taken as zero. Paths through the macros must be timed again once the
memories are characterized.

Power and IR drop figures rest on estimated macro power, so they are
estimates.

The clock-to-output arcs are optimistic by up to 3.6 ps at SS, 1.9 ps at FF
and 2.4 ps at TT, which is the missing derate of the output buffers. The
input checks agree with flat timing within 0.1 ps (run handoff-model-1).

