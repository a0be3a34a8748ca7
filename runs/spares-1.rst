spares-1: the spare cells of base B, stage by stage
===================================================

Base B (``soapberry_tc_f900b``) is the speed grade laid out again with a
field of spare cells, so that ECO 2 can be made in the metal and via layers
alone. The field must therefore come out of every later stage exactly as
the grid stage placed it. ``make DESIGN=soapberry_tc_f900b spare-report``
dumps each stage database with ``flow/spare_dump.tcl`` and runs
``scripts/spare_report.py`` on the dumps in flow order. The report fails a
spare of ``2_floorplan`` that a later stage removed or gave another master,
location or orientation, a missing stage database, a dump line it cannot
parse and an empty spare list. It then measures the field in the last stage.

The layout was base B's at commit 5cd7d4a. The report ran first on the three
placement stages (``make DESIGN=soapberry_tc_f900b spare-report-placed``) and
then on all seven. Each dump took about 3 s, the report 5 s, and the whole
target 26 s.

Result
------

All 949 spares (73 groups of 13) of ``2_floorplan`` kept master, location
and orientation through ``3_3_place_gp``, ``3_place``, ``4_cts``,
``5_1_grt``, ``5_route`` and ``6_final``, and every one stayed FIRM. 876
were protected from the grid stage on and all 949 from ``4_cts``, when the
73 flops are protected. No spare is used in base B. The report ends::

   spare_report: PASS: 949 spares of 2_floorplan kept master, location and orientation through 6_final, 0 used (5.1 s)

The field at ``6_final``, as shares of the 60,475 standard cells and
7,294.71 um2 (taps included, fill and decap left out):

========== ===== ======== ======= ====== ==== ====
Kind       Cells Area um2 % cells % area Used Free
========== ===== ======== ======= ====== ==== ====
SDFHx1        73   26.608   0.121  0.365    0   73
AOI22x1       73   10.643   0.121  0.146    0   73
OAI22x1       73   10.643   0.121  0.146    0   73
TIELOx1       73    3.193   0.121  0.044    0   73
TIEHIx1       73    3.193   0.121  0.044    0   73
INVx1        146    6.386   0.241  0.088    0  146
INVx2         73    4.257   0.121  0.058    0   73
NAND2x1      146   12.772   0.241  0.175    0  146
NOR2x1       146   12.772   0.241  0.175    0  146
BUFx2         73    5.322   0.121  0.073    0   73
total        949   95.791   1.569  1.313    0  949
========== ===== ======== ======= ====== ==== ====

The largest distance from the centre of a standard-cell site to the centre
of the nearest free spare of each kind was taken over all 1,378,705 sites
of the 3,022 row segments, and over the 1,067,730 sites outside the 12 pin
channels:

========== ========= ============================ ================
Kind       All sites Worst site                   Outside channels
========== ========= ============================ ================
SDFHx1      48.78 um (201.66, 1.22) um            14.17 um at (41.82, 100.84)
AOI22x1     49.18 um (201.66, 1.22) um            14.26 um at (1.11, 20.93)
OAI22x1     49.42 um (201.66, 1.22) um            14.65 um at (1.11, 20.93)
TIELOx1     49.58 um (201.66, 1.22) um            14.91 um at (1.11, 20.93)
TIEHIx1     49.65 um (201.66, 1.22) um            15.03 um at (1.11, 20.93)
INVx1       48.78 um (201.66, 1.22) um            14.09 um at (41.28, 101.11)
INVx2       48.93 um (201.66, 1.22) um            14.16 um at (41.55, 101.11)
NAND2x1     49.04 um (201.66, 1.22) um            14.03 um at (42.04, 101.11)
NOR2x1      49.31 um (201.66, 1.22) um            14.07 um at (1.11, 21.20)
BUFx2       49.58 um (201.66, 1.22) um            14.51 um at (1.11, 21.20)
========== ========= ============================ ================

Outside the channels every kind is within 15.03 um, which agrees with the
field script's own 13.9 um to the nearest group centre over its sampled
sites. The channels hold 22.6% of the sites, and no group may stand in
them, so the far end of a channel is about 49 um from any spare. The worst
site lies at the south core edge in the channel between
``u_operand_buffers.u_b0_bank3`` and ``u_b1_bank3``. A fix inside a channel,
such as on a macro pin's hold buffer, would need a wire of that length.

Utilization is the standard-cell area (taps included, fill and decap left
out) over the 20,101.5 um2 of rows, and, as the floorplan check defines it,
cells, taps and macros over the 38,515.9 um2 L core:

=========== ============ ============== ============= ================= =================
Stage       Cells with   Cells without  Area with     Over the rows     Over the L core
            spares       spares         spares, um2   (with, without)   (with, without)
=========== ============ ============== ============= ================= =================
3_place     55,645       54,696         6,907.14      34.36%, 33.88%    52.94%, 52.69%
6_final     60,475       59,526         7,294.71      36.29%, 35.81%    53.95%, 53.70%
=========== ============ ============== ============= ================= =================

The cell counts include 6,907 taps. Without them ``6_final`` has 53,568
cells, and 7,093.3 um2 without the taps' 201.4 um2, the figures of the
flow's own final stage report. The flow's ``Design area 20778 um^2 40%
utilization`` divides the same cells, taps and macros by the square core
box, and so reads lower than the L core figure.

Failing inputs
--------------

``make DESIGN=soapberry_tc_f900b spare-report-moved`` writes a copy of
``3_place.odb`` with ``spare_g010_nand2_1`` moved by three sites
(``tests/spares/move_one.tcl``) and runs the report with the copy after the
placement stages. The report failed (exit 1) and the target passed::

   FAIL moved: spare_g010_nand2_1 moved (129.114, 31.050) -> (129.276, 31.050) um
   spare_report: FAIL: 1 failures, first: moved: spare_g010_nand2_1 moved (129.114, 31.050) -> (129.276, 31.050) um (4.2 s)
   spare-report-moved: the report failed on spare_g010_nand2_1, as it must

With ``SPARE_MOVE_SITES=0`` the report passed and the target failed. Dumps
with the end line cut off, a row field that is not a number, a spare line
with an extra field and a line after the end line each failed the report at
their line, as did the full stage list while only the placement stages
existed (``no dump at ...4_cts.tsv, so the stage's database is missing or
its dump failed``).

The use of a spare was tried on a scratch copy of ``3_place.odb`` with seven
spares of four groups connected as an ECO would connect them. The report
counted exactly those seven as used (one flop, one tie of each kind, two
INVx1, one NAND2x1 and one NOR2x1). ``make
DESIGN=soapberry_tc_f900b_eco2 spare-report`` read base B's seven dumps from
base B's folder and failed on the missing ECO database. With the scratch
copy standing in for that database it passed, with the seven spares used.

Not checked
-----------

- ECO 2's own final database, which had not been built.
- Distances run between cell centres, not pins, and ignore blockages and
  routing.
- The pin-channel rule (a mirrored macro's R0 partner within 20 um, with
  4 um mouths) is repeated from the field script, so a change to one must be
  made in the other.
