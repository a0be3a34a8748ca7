signoff-1: first whole sign-off run, stopped after the crossing search
======================================================================

The whole sign-off command was run in both modes on the layout of run
route-1. It was stopped after 17 checks, once the crossing search had shown
an RTL fault, so that the next run starts from the fixed RTL. Of the checks
that ran, two failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input":
            cmd_data[10], cmd_data[11], cmd_data[12], cmd_data[13], cmd_data[14] and 21 more
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 766 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_step_pipe.u_unpack.step_phase[3] (core_clk), ring_rst_n (asynchronous) to
            u_reset_ctrl.u_ring_reset_to_core.first_stage (core_clk) ...

Lock, placement, size, design, grid, LVS, parasitics, electrical, slack,
corners, equivalence, bench, routing and macros passed. Gate-level
simulation, coverage, mutants, the RTL comparison, power, drop, DRC, the
constraint checks, clocks and goals did not run.

Unread inputs
-------------

Command bits 27:2 are reserved, and the design never reads them. They are now
listed as allowed unread inputs with that reason.

Crossings
---------

Of the 766 crossings, 713 ran from ``core_rst_n`` and a few from
``ring_rst_n`` straight into flip-flops of every unit, in the functional mode
with ``test_mode`` held at 0. The cause was the test bypass of the reset
synchronizer, written as ``test_mode ? ~rst_n : second_stage``. Synthesis
built it as an OA222 with the consensus term ``(rst_n | second_stage)``, so
the pin kept a path to the reset tree that no case analysis on ``test_mode``
cuts, even with the synchronizer's module kept whole. The bypass is now
``second_stage | (test_mode & ~rst_n)``, which has no consensus term and maps
to one AO21 whose AND input ``test_mode`` cuts. In test mode the pin still
asserts reset at once, and release takes the two synchronizer stages, which
the interface specification and the bench's test-mode run now state.

The other 53 crossings were the synchronizers and held words of the mode and
status handshakes and the reset copies between the domains. They are listed as
synchronizer, qualified and reset crossings in the sign-off configuration.
