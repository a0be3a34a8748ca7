eco1-m32-1: ECO 1 on the derivative's routed database
=====================================================

``make DESIGN=soapberry_tc_m32 eco`` ran the same script as run eco1-tile-1
on release 1.1's routed database of ``soapberry_tc_m32``, which ``make pnr``
rebuilt byte for byte from the committed files. The layout was signed off
under ``soapberry_tc_m32_eco1`` with ``--record``, and the project's own
checks ran on it. The layout and the record run rest on the inputs of commit
da01f45. The own checks ran once the clock report took the tile's name
(below).

The ECO
-------

The cone finder took the same two registers from ``eco/eco1/registers``. The
derivative's resynthesis gave smaller cones than the released tile's, and
fewer frozen nets could be reused::

    eco_cones: endpoint u_sequencer.error$_DFFE_PP_ D: 22 cells in the frozen synthesis, 20 in the patched one
    eco_cones: endpoint u_ring.low_nibble[0]$_DFFE_PP_ D: 9 cells in the frozen synthesis, 4 in the patched one
    eco_cones: new cells 11, reused nets 9

    eco: added 11 cells for 2 endpoints
    eco: removed 3 dead cells
    eco: added 0 hold cells
    eco: placed: hold at fast, 24 touched ends, worst 15.9 ps at u_ring.in_byte[7]$_DFF_P_/SI
    eco: detailed route: no violations left
    eco: cells added 11, removed 3, resized 0, moved 0
    eco: fill cells removed or changed 34, added 25
    eco: nets rerouted 38, of them 27 routed at the start

The removed cells are ``u_sequencer._256_`` (AO21x1), ``u_ring._140_``
(NOR2x1) and ``u_ring._141_`` (AO331x1). Eight new cells form the error
bit's cone, placed at 35 to 48 um east of the west edge beside the command
queue, and three the low nibble's cone beside the ring node at the notch
corner. One of the eight is a BUFx24 that the patched synthesis had put on a
decode net of the sequencer with many loads. In the ECO it drives two pins.
It is kept as synthesized, since the equivalence proof covers the cone as it
is, and it costs 0.44 um2. The worst touched end had 15.9 ps of hold at the fast corner,
above the 12 ps margin, so no delay cell was added.

Sign-off
--------

``signoff run signoff/soapberry_tc_m32_eco1.toml --record`` passed every
check (29 passed, about 25 minutes at patience 10). The frozen comparison
found only the three removed cells::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 3 changes
    SIGNOFF PASS soapberry_tc_m32_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ===================== =====================
Figure                           release 1.1           ECO 1
                                 (signoff-8)           (this run)
================================ ===================== =====================
cells added, removed, resized    \-                    11, 3, 0
cells moved                      \-                    0
nets rerouted                    \-                    41
setup at SS, func and shift      +39.2, +167.3 ps      +39.2, +167.7 ps
hold at SS and FF                +16.3, +11.0 ps       +16.3, +11.0 ps
core skew                        59.3 ps               59.3 ps
core insertion delay             329.7 ps              329.7 ps
hold buffers                     3.20%                 3.20%
SLVT cells                       10.73%                10.73%
static drop VDD, VSS             2.25%, 2.77%          2.25%, 2.77%
placed cells                     73,007                73,015
cell area                        9,519 um2             9,520 um2
power at the workload            161.6 mW              161.6 mW
RTL comparison, random points    647 of 26,805         639 of 26,805
mutants with the extra bench     93.3%, 80%            93.3%, 80%
================================ ===================== =====================

The shift-mode setup slack moved by 0.4 ps, within the record's tolerance.
The number of compare points that the RTL comparison rests on random cycles
moves with each netlist and with the load on the machine (run rtl-reach-1).
The mutant figures of the record run count the directed bench, as those of
signoff-8's record run did; at a release the locked bench alone counts.

What failed on the way
----------------------

Nothing failed on this tile that had not failed first on the released tile
(run eco1-tile-1). The first run of the project's own checks on the ECO
failed the hand-off name check, because the clock report was written under
the ECO design's name (``soapberry_tc_eco1``) rather than the tile's::

    FAIL  clock report json: design soapberry_tc_eco1
    handoff names: soapberry_tc: 11 passed, 2 failed

The clock report now takes the hand-off name, which an ECO design shares
with its base, and the hand-off views of both ECOs carry their tile's name.

Not checked
-----------

As on the released tile, the hold repair step added no cell, the flow's
routed hold repair was not run again, and the placed drop check was not
repeated.
