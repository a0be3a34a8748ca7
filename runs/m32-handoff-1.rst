m32-handoff-1: the derivative's views under its own name
========================================================

Both designs are laid out from the RTL top module ``soapberry_tc``, so in
run signoff-6 every hand-off view of ``soapberry_tc_m32`` carried the name
``soapberry_tc``: the GDS top cell, the netlist module, the LEF macro, the
Liberty library and cell, the SPEF design and the SDC's design. An SM that
instantiates both tiles, or a library that holds both, cannot tell them
apart. The clock reports named no design at all.

Commits 2f079e6 and e8e680d write each view under the design's name. The
GDS top cell is renamed record by record, the netlist module and the SPEF
design line are renamed as they are copied, the LEF macro and the SDC's
``current_design`` as they are written, and the timing models and the clock
report are written under the name. The hand-off check gained a name check
that holds the file set and each view to the design's name.

Views of run signoff-6
----------------------

``make handoff`` ran for each design on the layouts and extraction of run
signoff-6 (commit 00e7e5e), in a scratch build.

================== ================ =====================================================
Design             Name check       Against the views of run signoff-6
================== ================ =====================================================
soapberry_tc       13 of 13 passed  byte for byte equal, except the two clock reports,
                                    which gained the design's name
soapberry_tc_m32   13 of 13 passed  equal once ``soapberry_tc_m32`` reads ``soapberry_tc``
                                    (GDS 4 bytes longer, top cell record alone changed)
================== ================ =====================================================

The abstract check (11 items) and the three timing models' port checks
(22 port ends each, within 5 ps of flat timing) passed for both designs.

Bad inputs
----------

==================================================== =======================================
Views checked as ``soapberry_tc_m32``                 Result
==================================================== =======================================
the views of run signoff-6, files renamed only        12 of 13 items failed, the file set passed
the new views with the fast SPEF's design put back    1 of 13 failed, the fast SPEF's design
to ``soapberry_tc``
the views of run signoff-6 under their own names      the file set failed, 12 views missing
==================================================== =======================================
