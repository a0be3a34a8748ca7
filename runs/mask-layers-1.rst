mask-layers-1: mask-layer comparison of two GDS files
=====================================================

ECO 2 changes base B (``soapberry_tc_f900b``) in the metal and via layers
alone, so only those masks are made again for ``soapberry_tc_f900b_eco2``.
``make DESIGN=soapberry_tc_f900b_eco2 check-mask-layers`` compares the ECO's
routed GDS with base B's (``build/f900b/pnr/final.gds``) using
``scripts/compare_gds_layers.py`` and writes
``build/f900b/eco2/checks/mask_layers.txt``. The base is taken from the ECO
design's base in the Makefile, so the target works for any ECO design.

The comparison flattens the top cell of both files and compares every
layer/datatype that either file holds. The differing polygons of a layer are
the polygons of the merged XOR of the two files, so shapes that are cut or
joined differently but cover the same area do not count. Texts are compared
by string and position. The layers are named by the flow's KLayout layer
properties of ASAP7, read at run time, and each falls under one rule:

============================= ===========================================================
Layers                        Rule
============================= ===========================================================
M2 to M9, V1 to V9            may differ, and are listed with their counts
M1, every datatype            may differ only inside a V1 cut of either file grown by
                              0.002 um on every side (VIA12's M1 enclosure at the cut's
                              ends), and its texts must not differ
well, fin, Gate, Dummy,       must not differ
GCut, Active, Nselect,
Pselect, LIG, LISD, V0, SDT,
SLVT, LVT, SRAMVT, SRAMDRC,
BOUNDARY, every other named
layer and every unmapped one
============================= ===========================================================

The report ends with ``MASK LAYERS PASS`` (exit 0) or ``MASK LAYERS FAIL``
and the failing layers (exit 1). A missing file, a missing top cell, a GDS
that does not read, a layer map that is missing, does not parse or lacks a
front-end layer, different database units, a crash or a run past
``--timeout`` end in ``MASK LAYERS FAIL: the comparison could not run``
(exit 2), and the report is written in every case.

Inputs
------

Base B and ECO 2 are not built yet, so the comparison ran on the speed
grade's routed GDS of release 1.3 (81,659,958 bytes, top cell
``soapberry_tc`` with 728,391 instances, 313 cells), copied to
``build/f900/pnr/final.gds``. ``make mask-layers-cases`` wrote the copies
with ``tests/gds/make_bad_copies.py`` and compared each with the source on
four worker processes, at commit 0cabb23::

   make_bad_copies: build/mask_layers_cases/moved_cell.gds: OR4x1_ASAP7_75t_L at 113.616,90.72 moved by 3 sites (0.162 um) east
   make_bad_copies: build/mask_layers_cases/landing.gds: V1 cut with its M1 landing and an M2 wire at (42.356, 92.745) um
   make_bad_copies: build/mask_layers_cases/stray_m1.gds: M1 wire of 0.018 by 0.060 um with no cut at (46.083, 92.745) um
   make_bad_copies: build/mask_layers_cases/long_landing.gds: V1 cut with an M2 wire and an M1 landing 0.008 um past the cut's north edge at (69.302, 92.745) um

Results
-------

Every case ended as expected (``mask-layers-cases: 0 of 6 cases not as
expected``):

================ ======== ========================================== ==========
Copy             Result   Layers that differ                         Time
================ ======== ========================================== ==========
``same``         PASS     none                                       64 s
``rewritten``    PASS     none                                       56 s
``landing``      PASS     M1, M2 and V1, 1 polygon each              55 s
``moved_cell``   FAIL     17 layers, M1 with 16 polygons outside     76 s
                          the landings
``stray_m1``     FAIL     M1, 1 polygon outside the landings         66 s
``long_landing`` FAIL     M1, 1 polygon outside the landings, and    59 s
                          M2 and V1
================ ======== ========================================== ==========

The added landing passes with the M1 rule, and the three changed layers are
listed::

   19/0     M1 drawing         landing     1010200    1010201          1    0.000396      0  differs, at V1 landings only
   DIFFERS 19/0 M1 drawing: 1 polygon, 0.000396 um2, 0 texts
   DIFFERS 20/0 M2 drawing: 1 polygon, 0.001800 um2, 0 texts
   DIFFERS 21/0 V1 drawing: 1 polygon, 0.000324 um2, 0 texts
   MASK LAYERS PASS

The moved cell fails on every base layer that its cell draws, with the place
of each difference::

   2/0      fin drawing        frozen      1449740    1449740         10    0.011340      0  FAIL: must not differ (fins)
   18/0     V0 drawing         frozen      3916032    3916032         17    0.005508      0  FAIL: must not differ (cuts from local interconnect to M1, drawn inside the cells)
   100/0    BOUNDARY drawing   frozen       144878     144878          1    0.043740      0  FAIL: must not differ (cell boundaries)
   FAIL    100/0 BOUNDARY drawing: must not differ (cell boundaries)
           at (113.616, 90.720; 113.778, 90.990) um
   MASK LAYERS FAIL: well drawing, well pin, fin drawing, P_SUB pin, Gate drawing, GCut drawing, Active drawing, Nselect drawing, Pselect drawing, LIG drawing, LISD drawing, V0 drawing, M1 drawing, M1 pin, SDT drawing, LVT drawing, BOUNDARY drawing

The cell's routing and its VIA12 landings stay in the top cell, so M2 and V1
do not differ. The stray wire and the overhanging landing fail on M1 alone.
The overhang is 0.008 um, and the 0.006 um beyond the grown cut is
reported::

   FAIL    19/0 M1 drawing: 1 polygon outside the V1 landings
           at (46.074, 92.715; 46.092, 92.775) um
   FAIL    19/0 M1 drawing: 1 polygon outside the V1 landings
           at (69.293, 92.756; 69.311, 92.762) um

A separate run on the moved cell took 84 s and 287 s of processor time.
Its largest process peaked at 571 MB, and the five processes together at
1.26 GB (proportional set size, sampled each second). Reading both files
takes about 7 s, and each of the 43 layers takes 2 to 20 s in a worker, the
most on the 463,883 texts of M1's pin layer. The machine carried a load of
13 to 14 on its 15 cores throughout. The copies took 28 s to write, and
``make mask-layers-cases`` took 404 s in all. Missing GDS files, a missing
top cell, a cut-off GDS and layer maps that are missing, hold no layer or
carry a line that does not parse each ended in exit 2 with the reason, and
so did a run with ``--timeout 12``, which stopped its workers.

Not checked
-----------

The comparison has not run on base B and ECO 2. The M1 rule accepts a
landing under any V1 cut and does not check that the cut lands on a cell
pin, and the added landing of the ``landing`` case lies over a filler cell,
not on a pin. The SRAM macros are empty cells in the flow's GDS, so nothing
of theirs is compared. Texts are compared by string and position, not by
size or orientation. Layers 31/0 and 235/0 are not in the layer properties
and are held to no difference, as every unmapped layer is.
