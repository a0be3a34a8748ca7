f900-pins-1: the speed grade's abstract against the released tile's
=====================================================================

The speed grade ``soapberry_tc_f900`` is the released tile closed at
900 MHz, and it must take the released tile's place in the SM unchanged.
``make check-grade-pins`` holds its hand-off abstract to the released one
with ``scripts/check_lef_pins.py``. By default it compares
``$(BUILD)/handoff/$(DESIGN).lef`` with ``build/handoff/soapberry_tc.lef``,
and you can give other files as ``GRADE_LEF`` and ``RELEASED_LEF``. A
missing LEF, or the released LEF given as the grade, stops the target
with a message.

The check reads the one macro of each file and compares the groups below.
Numbers are compared as numbers, so ``114.75`` and ``114.750`` are equal,
and a rectangle's corners may come in either order. The macro names are
not compared, since the speed grade's MACRO and FOREIGN carry its own
name. A statement that the reader does not know, inside the macro or
around it, stops the check with exit code 2, as does a missing file.

=============== ===================================================================
Group           Compared
=============== ===================================================================
macro           CLASS, the FOREIGN origin, ORIGIN, SYMMETRY and SITE where present
outline         SIZE and every obstruction shape (the M1 to M7 blocks over the L
                and the M8 and M9 grid)
pin names       the set of pin names in both files
pin (each)      DIRECTION, USE, SHAPE and the set of shapes over its ports
=============== ===================================================================

Inputs
------

The speed grade's abstract came from a first trial layout, not from a
signed-off design, since the Makefile does not know the speed grade yet.
Both abstracts were written from routed databases (``tile_final.odb`` of
the released tile and ``f900_final.odb`` of the trial) by a scratch script
in the build folder. It reads the database in the router, writes the
detailed abstract and runs on it the post-processing of the abstract view,
cut at run time from ``flow/handoff.tcl``. The abstract view itself could
not be run, because it also reads the sign-off SPEF, which the trial layout
does not have. The speed grade's macro was named ``soapberry_tc_f900`` as
the hand-off names it, and both runs printed::

   handoff: notch clear on 7 of 7 signal layers

Result on the two layouts
-------------------------

The two abstracts are equal but for the macro name::

   make check-grade-pins RELEASED_LEF=build/pins/tile/soapberry_tc.lef \
       GRADE_LEF=build/pins/f900/soapberry_tc_f900.lef

   check_lef_pins: released macro soapberry_tc, 612 pins, 101 obstruction shapes
   check_lef_pins: grade macro soapberry_tc_f900, 612 pins, 101 obstruction shapes
   PASS  macro: CLASS BLOCK, FOREIGN 0 0 equal
   PASS  outline: SIZE 229.5 BY 229.5, 101 obstruction shapes on M1 M2 M3 M4 M5 M6 M7 M8 M9 equal
   PASS  pin names: 612 released, 612 in the grade, missing none, added none
   PASS  pin VDD: INOUT POWER, 21 shapes on M9 equal
   check_lef_pins: 615 passed, 0 failed

The detailed abstracts that the router writes hold the same pins but not
the same obstructions (60,610 shapes in the released tile against 68,328
in the trial), because the cells are placed differently. The hand-off
replaces those shapes on M1 to M7 with the blocks over the L and drops the
implant and pad layers, so the check must be run on the hand-off LEFs.

Bad inputs
----------

Each bad input is a copy of the speed grade's hand-off LEF with one
change, given as ``GRADE_LEF`` with the released LEF as above. Every run
exits 1, and make stops with ``Error 1``.

===================== ================================================ ==================================
Input                 Change                                           Summary
===================== ================================================ ==================================
``bad/moved.lef``     M5 rectangle of ``res_data[3]`` moved by 0.144   ``614 passed, 1 failed``
                      um along the south edge
``bad/no_pin.lef``    pin ``res_data[3]`` removed                      ``613 passed, 1 failed``
``bad/size.lef``      SIZE 229.5 BY 229.644                            ``614 passed, 1 failed``
===================== ================================================ ==================================

The failing lines, in the same order::

   FAIL  pin res_data[3]: M5 RECT 111.408 0 111.432 0.24 moved to 111.552 0 111.576 0.24
   FAIL  pin names: 612 released, 611 in the grade, missing res_data[3], added none
   FAIL  outline: SIZE 229.5 BY 229.5 is SIZE 229.5 BY 229.644

Not checked
-----------

The target has not run on a speed grade's own ``make handoff`` output. The
default ``RELEASED_LEF`` was tried only with a copy of the released tile's
abstract put at ``build/handoff/soapberry_tc.lef`` for the run. Antenna
and PROPERTY statements are not known to the reader, so a LEF that holds
them stops the check with exit code 2 instead of being compared. The
shapes of a pin are compared as one set over all its ports, so ports
regrouped with the same shapes pass.
