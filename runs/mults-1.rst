mults-1: elaboration stops at an unimplemented multiplier count
================================================================

``MULTS`` is a parameter, but the step datapath pairs four slices of each
significand as a 4 x 4 square, so only 16 multipliers give a working design.
Before this change any other value elaborated into a wrong datapath with no
message. ``tc_step_pipe`` and ``tc_slice_mul_array`` now hold a generate
condition that calls ``$fatal`` whenever ``MULTS`` is not 16. This is the one
RTL change since the freeze at commit 8e26c08.

At a bad value
--------------

``make synth MULTS=8`` in a scratch build folder stopped in elaboration with
exit code 2, naming both modules and the value (the synthesis log's lines are in
``tools/logs/mults-1.txt``)::

    rtl/tc_slice_mul_array.v:23: MULTS = 8: the slice multiplier array implements 16 multipliers only
    rtl/tc_step_pipe.v:30: MULTS = 8: the step datapath implements 16 multipliers only

The same RTL at ``MULTS = 8`` was also read by the other front ends, with
stub macros and a behavioural clock gate:

================================== ==========================================
Reader                             Result at ``MULTS = 8``
================================== ==========================================
four-state simulator               stopped with an error at both modules
Verilator (sign-off's simulator)   ``%Warning-USERFATAL`` at both modules,
                                   which stops the build (it passes only
                                   under ``-Wno-fatal``)
Yosys ``read_slang``               ``error: $fatal encountered`` at both
                                   modules, elaboration failed
================================== ==========================================

At 16
-----

``make synth equiv-synth`` at ``MULTS = 16`` with the check in place gave a
netlist byte for byte equal to the one built from commit d59349f without it
(SHA-256 3f52d86c...a877 for both), 34,700 standard cells, and the
equivalence step proved it equal to the RTL, with exit code 0.

The layout is built from that netlist, so the layout stages see unchanged
inputs.
