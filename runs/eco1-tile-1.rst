eco1-tile-1: ECO 1 on the released tile's routed database
=========================================================

``make eco`` took release 1.1's routed database of ``soapberry_tc``, rebuilt
by ``make pnr`` from the committed files, and moved the new cones of the two
registers that ECO 1 changes into it. The layout was then signed off under
``soapberry_tc_eco1`` with ``--record``, and the project's own checks ran on
it. The inputs are those of commit da01f45; the record run wrote the
configuration's rows of ``runs/signoff.csv``.

The frozen layout came back byte for byte: the rebuilt ``final.def`` and
``final.v`` equal those of run signoff-8 once the lines that name the build
folder are left out.

Finding the cones
-----------------

The first try compared the cone of every register, macro pin and output of
the frozen synthesis with the resynthesized copy's, by structure. It found
5,522 of 15,738 ends different, for example every C register of the
accumulator banks::

    eco_cones: 15738 endpoints compared, 5522 differ
    eco_cones: endpoint u_acc_banks.c_q[10]$_DFF_P_ D: 23 cells in the frozen synthesis, 25 in the patched one

Synthesis maps unchanged logic differently once one module changes, so a
structural comparison cannot find the change. The registers are instead
named in ``eco/eco1/registers``, from the RTL patch: ``u_sequencer.error``
and ``u_ring.low_nibble[0]``. Register 3's high nibble is 0 on both
revisions, so ``out_byte`` does not change. ``scripts/eco_cones.py`` takes
each register's fan-in cone from the resynthesized netlist down to registers,
macros and ports, and reuses a frozen net where the frozen synthesis has a
net with exactly the same cone and the layout still has it on the same
driver. The equivalence check then proves the whole result.

The ECO
-------

``flow/eco.tcl`` removed the fill, opened an incremental global route,
added the new cells, moved the two D pins to the new cones, removed the
gates that nothing read any more, placed the new cells beside the cells they
connect to and legalized them with every other cell locked, and routed the
38 nets whose pins had changed. The whole script took under two minutes::

    eco: endpoint u_sequencer.error$_DFFE_PP_/D moves from net u_sequencer._140_ to eco1_u_sequencer._137_
    eco: endpoint u_ring.low_nibble[0]$_DFFE_PP_/D moves from net u_ring._072_ to eco1_u_ring._072_
    eco: added 13 cells for 2 endpoints
    eco: removed 4 dead cells
    eco: added 0 hold cells
    eco: detailed route: no violations left
    eco: cells added 13, removed 4, resized 0, moved 0
    eco: fill cells removed or changed 47, added 28
    eco: nets rerouted 38, of them 25 routed at the start

The four removed cells are ``u_sequencer._299_`` (AO21x1), ``u_ring._138_``
(AND3x1), ``u_ring._139_`` (AO332x1) and ``rebuffer11801`` (HB1xp67, a
buffer that the repair had put into the old error cone). Of the 13 new
cells, 9 form the error bit's cone near the command queue at the west edge,
2 the low nibble's cone beside the ring node, and 2 (AO21x2, INVx6) a copy
of the core reset's bypass select, whose frozen copy had no net of the same
structure. Every touched end met hold by at least 23.4 ps at the fast corner
on the placed estimate, above the 12 ps margin, so no delay cell was added.

Sign-off
--------

``signoff run signoff/soapberry_tc_eco1.toml --record`` passed every check
(29 passed, about 22 minutes). The frozen comparison found only the four removed
cells, which ``[frozen] except`` names, and the goals passed::

    PASS  frozen       7 of 7 items passed, 138 s
            note: placement: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS soapberry_tc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off counts 42 nets rerouted, four more than the script, because the
router moved neighbours of the touched nets. The goal bounds the figure at
50: the 38 nets that the patch touches and room for a few neighbours.

================================ ===================== =====================
Figure                           release 1.1           ECO 1
                                 (signoff-8)           (this run)
================================ ===================== =====================
cells added, removed, resized    \-                    13, 4, 0
cells moved                      \-                    0
nets rerouted                    \-                    42
setup at SS, func and shift      +55.7, +189.7 ps      +55.7, +189.7 ps
hold at SS and FF                +16.1, +11.4 ps       +16.1, +11.4 ps
core skew                        54.2 ps               54.2 ps
core insertion delay             327.3 ps              327.3 ps
hold buffers                     3.06%                 3.06%
SLVT cells                       11.87%                11.87%
static drop VDD, VSS             1.92%, 2.05%          1.92%, 2.05%
placed cells                     48,395                48,404
cell area                        6,641.4 um2           6,642.3 um2
power at the workload            150.1 mW              150.1 mW
line and branch coverage         99.07%, 98.82%        99.07%, 98.82%
mutants, all and control         93.3%, 80%            93.3%, 80%
================================ ===================== =====================

Skew, insertion delay and the hold-buffer and SLVT shares are from the
clock report on the sign-off extraction. The worst setup and hold paths are
those of release 1.1 and touch no new cell. On the touched paths the worst
routed setup slack was +168.1 ps (``res_valid``, whose cone reads the reused
reset net) and the worst hold +23.5 ps at the fast corner.

What failed on the way
----------------------

- The structural comparison above.
- The dead-gate sweep first stopped on a net that it had already destroyed
  (``dbNet_getBTerms: the object was destroyed``): it now keeps net names in
  its queue and looks each one up again.
- The floorplan check read 87.2% utilization on the routed DEF, because it
  counted fill and decap cells. It now leaves them out, and reads 52.8% on
  the routed layout of both the frozen design and the ECO.
- The released testbench fails on the patched RTL in run ``ring`` only, at
  its register 3 read, as it must::

      fail run/test=ring: BENCH FAIL: ring_out is 41, expected 40 (mask ff) (core cycle 118)

Faults, each seen to fail once:

- A register that is not in the netlist stops the cone finder::

      eco_cones: register u_sequencer.no_such_register matches 0 cells of the patched netlist

- A reused net whose driver is not the one named stops the ECO script::

      Error: eco.tcl, 152 eco: net _2380_ is not driven by _3001_ in the layout, so it cannot be reused

- An unchanged register added to the list (``u_sequencer.passes_done[0]``)
  is not caught by the cone finder, because its resynthesized cone differs
  in structure too. The ECO then added 16 cells, over the goal of 13, so the
  sign-off goals catch it.
- An ECO design description that reads one RTL file from ``rtl/`` instead
  of the patched copy fails the design description check::

      FAIL  /tmp/bad_eco1.json: differs from design.json in nothing beyond the patched copy, and reads 1 files from outside it

Not checked
-----------

The hold repair step of the ECO added no cell in this run, so its
``insert_buffer`` path has not run on a real miss. The ECO does not run the
routed hold repair of the flow again; the sign-off slack above covers the
touched paths. The placed drop check was not run, since the grid and the
placement are the frozen ones.
