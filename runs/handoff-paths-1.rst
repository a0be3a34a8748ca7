handoff-paths-1: hand-off views without the build machine's paths
==================================================================

The clock reports of the release 1.1 hand-off named the files that the
clock check read by their absolute paths on the machine that built the
release. Every other view was free of them. Of ``soapberry_tc.clocks.txt``:

.. code-block:: text

   clock_report: reading the LEFs and the slow Liberty of /opt/orfs/flow/platforms/asap7
   clock_report: reading /work/release2/build/pnr/final.def
   clock_report: reading /work/release2/constraints/soapberry_tc.func.sdc
   clock_report: reading parasitics from /work/release2/build/signoff/soapberry_tc/parasitics/SS.spef
   clock_report: figures written to /work/release2/build/checks/final/clock_report.json

The JSON report carried the same three paths in its ``def``, ``sdc`` and
``parasitics`` fields. The derivative's reports were alike.

Fix
---

Commit 3ee642d makes the clock check name each file relative to the
repository, its build folder (also where ``build`` is a link) or the flow,
for example ``build/m32/pnr/final.def`` and ``$FLOW_HOME/platforms/asap7``.
A file outside all three keeps its absolute path, and the hand-off then
fails on it.

Commits e1875ba and 834e3e9 add a path check to the hand-off check. It
reads every string record of the GDS and every line of the other views and
fails on a slash that starts a path with at least one folder. A slash after
a name, a bracket or a wildcard is a hierarchy divider or a unit
(``u_ring/clk``, ``*/CLK``, ``1ns/1ps``) and is passed, as is an address
after ``://``. A view that is neither text nor a readable GDS stream fails.
The hand-off check now has five parts.

Commit eaa3f13 makes the GDS copy report ``soapberry_tc keeps its name, so
... is copied unchanged`` for the released tile, where it printed
``soapberry_tc renamed to soapberry_tc``. It now writes the source stream
byte for byte in that case.

Runs
----

``make handoff`` ran for each design on the layouts, sign-off extraction and
clock reports of release 1.1 (run signoff-8), copied into a scratch build.
Before the change it rebuilt both sets of views byte for byte equal to the
release. With the path check and the release's clock reports it failed:

.. code-block:: text

   FAIL  soapberry_tc.clocks.json: 224 lines, 3 absolute paths, line 3: /work/release2/build/pnr/final.def; ...
   FAIL  soapberry_tc.clocks.txt: 53 lines, 5 absolute paths, line 1: /opt/orfs/flow/platforms/asap7; ...
   handoff paths: soapberry_tc: 10 passed, 2 failed
   handoff-check: 4 passed, 1 failed

``make check-clocks`` then wrote each clock report again from the same DEF
and SS extraction, and ``make handoff`` passed:

.. code-block:: text

   rename_gds: soapberry_tc keeps its name, so .../pnr/final.gds is copied unchanged to .../handoff/soapberry_tc.gds, 295 cells
   handoff names: soapberry_tc: 13 passed, 0 failed
   handoff paths: soapberry_tc: 12 passed, 0 failed
   handoff-check: 5 passed, 0 failed

================== ============================ ============================
Design             Release 1.1 clock reports    Clock reports written again
================== ============================ ============================
soapberry_tc       10 of 12 views, check failed 12 of 12 views, 5 of 5 parts
soapberry_tc_m32   10 of 12 views, check failed 12 of 12 views, 5 of 5 parts
================== ============================ ============================

Every clock figure and every item of both reports is unchanged, and only the
five path lines of each text report and the three path fields of each JSON
report differ from the release. The other ten views of each design are byte
for byte equal to release 1.1. The abstract check and the port checks of
the three timing models passed as before.

Bad inputs
----------

The path check alone was run on a scratch folder of the released tile's
views, each with one fault, and on an empty folder:

========================================= ==========================================================
Bad input                                 Result
========================================= ==========================================================
GDS library name set to a path            ``record at byte 34: /home/layout/final.db``
GDS cut after 1,000 bytes                 ``unreadable (record of length 44 at byte 962)``
netlist comment naming a database         ``line 1: /tmp/route/final.odb``
SPEF comment in the header                ``line 3: /var/cache/signoff/SS``
Liberty comment naming the kit            ``line 2: /opt/orfs/flow/platforms/asap7/lib``
JSON path written with escaped slashes    ``line 3: /work/release2/build/pnr/final.def``
4 kB of random bytes                      ``unreadable (neither text nor a GDS stream)``
empty folder                              ``holds no view``
========================================= ==========================================================

Each case failed, 7 of 7 views and the empty folder, with exit status 1.

Not checked
-----------

The ``work`` folder beside the views holds the writers' logs, is not handed
off and is not scanned. The clock check's own log under ``build/checks``
keeps OpenROAD's ``[INFO`` lines, which name the DEF by its absolute path,
and the hand-off copy drops them as before. A bare top folder such as
``/tmp`` with no folder below it, and a path glued to a flag as in
``-I/opt/include/``, are not caught. The ECO designs have no layout in this
build, and the sign-off command was not run.
