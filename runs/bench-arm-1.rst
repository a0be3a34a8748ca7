bench-arm-1: port transfers wait for the core reset
====================================================

Gate-level simulation of ``soapberry_tc_m32`` failed in runs m32-signoff-1
and signoff-6 from random start seed 2. Both netlists came up with
``res_valid`` high, ``res_ready`` was high from the first falling edge, and
every run but ``test_mode`` ended::

    BENCH FAIL: unexpected result beat ... (core cycle 1)

The core monitor of the top-level testbench judged every output only once
the core was armed, at the third edge after ``core_rst_n`` falls, where the
interface specification closes the ports. The result take did not wait, so
it judged the power-up state two edges early. The fill and command takes had
the same gap, although the testbench offers nothing on those ports before
the first reset.

Commit 8ead805 makes the result, fill and command takes, and the pending
beat that the result port's hold check reads, wait for arming. It is the
only change to ``tb/soapberry_tc_tb.sv`` since 84f8171. The mid-traffic
resets, the port-closed check in core reset and the first access after each
reset are unchanged, and so is the design's reset.

Faults
------

Each fault was applied by hand to one line of the RTL in a scratch clone of
8ead805. It holds its port open through the core reset, and so at the third
edge. The sign-off command then ran the testbench alone
(``--only bench``) for each design.

=========== =================================== =============== ===============
Port        Fault                               16 multipliers  32 multipliers
=========== =================================== =============== ===============
result      ``res_valid = out_valid | rst``     12 of 12 failed 12 of 12 failed
command     ``cmd_ready = ready | rst``         12 of 12 failed 12 of 12 failed
fill        ``fill_ready = ready | {3{rst}}``   12 of 12 failed 12 of 12 failed
=========== =================================== =============== ===============

Each fault printed the same first line in every run and at both multiplier
counts, in the order of the table::

    BENCH FAIL: port open in core reset: fill_ready 000 cmd_ready 0 res_valid 1 (core cycle 2)
    BENCH FAIL: port open in core reset: fill_ready 000 cmd_ready 1 res_valid 0 (core cycle 2)
    BENCH FAIL: port open in core reset: fill_ready 111 cmd_ready 0 res_valid 0 (core cycle 2)

The bench counts cycles from 0, so core cycle 2 is the third edge. The
exception is the ``test_mode`` run, which bypasses the reset synchronizers.
It is armed at the first edge and failed at core cycle 0.

Gate-level simulation
---------------------

``signoff run ... --only bench,gatesim`` with its own ``--out`` ran on the
layouts of run signoff-6 (commit 00e7e5e, whose RTL and flow are those of
8ead805) with the fixed testbench:

================== ================ ==========================================
Design             bench            gatesim
================== ================ ==========================================
soapberry_tc       16 of 16 items   24 of 24 items, every run passes from
                                    seed1, seed2, seed3 and all ones, 160 s
soapberry_tc_m32   16 of 16 items   24 of 24 items, every run passes from
                                    seed1, seed2, seed3 and all ones, 218 s
================== ================ ==========================================

The derivative's run failed one more item, its pending row, with "nothing
fails under the pending row soapberry_tc_m32:gatesim: remove the row". The
row is removed in f864690, and ``tb/pending`` holds only its locked rows.
