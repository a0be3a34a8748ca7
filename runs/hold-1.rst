hold-1: hold repaired again on the routed design
================================================

Run signoff-4 met hold at the fast corner by +5.7 ps, against the 10 ps that
the flow's repair aims for. Five ends lay under 10 ps at sign-off, all of them
scan links from a flip-flop on an ungated clock leaf to an adjacent flip-flop
behind a clock gate, with 0.3 ps of wire between them:

======================================================= =============================================================== =========
Start                                                   End (SI pin)                                                    Sign-off
======================================================= =============================================================== =========
``u_cmd_port.in_valid``                                 ``u_step_pipe.u_slice_mul_array.multiplier[15].product[12]``    +5.7 ps
``u_sequencer.error``                                   ``u_fill_port.data_q[184]``                                     +6.9 ps
``u_operand_buffers.b1_q[29]``                          ``u_operand_buffers.b1_q[3]``                                   +8.1 ps
``u_reset_ctrl.stretch_count[3]``                       ``u_fill_port.data_q[173]``                                     +8.5 ps
``u_cmd_port.in_opcode[0]``                             ``u_step_pipe.u_slice_mul_array.multiplier[15].low_part[11]``   +8.7 ps
======================================================= =============================================================== =========

Where the margin was lost
-------------------------

``make hold-stages HOLD_ENDS_FILE=runs/hold-1.ends`` times these ends at the
fast corner on the saved database of each stage, with the parasitics that the
stage had (flow extraction for the routed design):

======================================= ======== ============ ======== ==========
End                                     Tree     Global route Routed   Sign-off
======================================= ======== ============ ======== ==========
``multiplier[15].product[12]``          +10.2    +15.4        +7.0     +5.7
``data_q[184]``                         +10.9    +17.3        +7.2     +6.9
``b1_q[3]``                             +11.1    +11.9        +9.5     +8.1
``data_q[173]``                         +11.1    +18.1        +8.5     +8.5
``multiplier[15].low_part[11]``         +12.3    +18.6        +9.8     +8.7
======================================= ======== ============ ======== ==========

Repair after the tree brought every end to its 10 ps target on placement
estimates. At global route the estimate of the clock wires put the launch
clock of the worst end 6.3 ps later still, so the last repair before routing
saw 15.4 ps and added nothing. On the routed wires the data of that end
arrived 16.7 ps earlier than on the estimate, while its required time behind
the gate fell only 8.4 ps, so 8.4 ps of hold was lost in detailed routing. No repair ran
after routing, so repair stopped short by the error of the estimate. The
sign-off extraction read up to 1.4 ps less than the flow's own on these ends.

The change
----------

The flow now repairs hold once more on the routed design, inside the
detailed-routing step. It extracts the routed wires, reads the constraints
again so that the port budgets count from a register near the extracted mean
clock arrival, pads only the ends under the margin, and routes and extracts the
touched nets again. The margin is 12 ps (``ROUTED_HOLD_MARGIN``): the flow's
10 ps and 2 ps for the difference between the two extractions. The first try
padded every end that met the margin narrowly as well and added 2,140 buffers,
so the repair is held to the ends that miss it.

======================================== ============ ============
Figure                                   signoff-4    hold-1
======================================== ============ ============
hold, FF (sign-off)                      +5.7 ps      +11.4 ps
hold, SS (sign-off)                      +15.2 ps     +16.1 ps
setup, func, SS (sign-off)               +55.7 ps     +55.7 ps
ends padded on the routed design         \-           51, with 57 buffers
hold cells                               3,246        3,303
hold buffers, share of cell area         3.01%        3.06%
standard cells after routing             48,338       48,395
worst end at FF, flow extraction         +7.0 ps      +12.1 ps
======================================== ============ ============

The five ends above read +20.7 to +28.5 ps after the change. The new worst end
at the fast corner is ``u_operand_buffers.b2_q[20]`` to
``u_operand_buffers.b2_q[7]`` (SI) at +11.4 ps. The sign-off figures come from
the command's slack and electrical checks on the routed layout of commit
f612a72 with this change, both passing; setup did not move.
