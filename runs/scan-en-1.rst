scan-en-1: scan enable timed in the shift mode
==============================================

Both sign-off modes used to hold ``scan_en`` by case analysis, at 0 in the
functional mode and at 1 in the shift mode. The net from the pin to the 6,473
scan flip-flops and the test enables of the 46 clock gates was therefore timed
only by the flow's own constraints, at the core clock. A tester drives
``scan_en`` as an ordinary input between shift and capture, so the shift mode
now times it as one. ``test_mode`` stays at 1 there.

In the shift mode ``scan_en`` has an input delay of 0 to 500 ps, the mode's
port budget, against the mean clock arrival of each clock, because its tree
reaches registers of both. With the pin free, the capture paths are timed at
the shift period of 10 ns as well.

The sign-off command's slack, electrical, sdc, constrained and exceptions
checks ran on the routed layout of run signoff-4 with the new shift mode, and
all passed. The ``scan_en`` figures below are the worst entries whose start
point is ``scan_en`` in the command's timing facts of the shift mode.

========================= ================== =====================================================
Figure (shift mode)       Before             After
========================= ================== =====================================================
ends timed from scan_en   0                  6,519 for hold (flip-flops and clock gates), 13,038
                                             for setup (once against each clock)
worst setup, SS           not timed          +188.4 ps at ``u_ring.data_low`` (SE), against the
                                             1,250 ps bound on core-to-ring paths
worst setup, FF           not timed          +431.0 ps at
                                             ``u_step_pipe.u_exact_acc.slot_adder[6].value[38]`` (SE)
worst hold, SS            not timed          +55.5 ps at ``u_status_sync.acknowledge`` (SE)
worst hold, FF            not timed          +27.9 ps at ``u_status_sync.acknowledge`` (SE)
timed ends, whole design  30,206             36,725
excepted ends             1,607              14,645
exceptions                11                 10
========================= ================== =====================================================

The worst setup end lies in the ring domain. Its input delay against the core
clock makes the path a core-to-ring crossing, which the shared constraints
bound at 1,250 ps whatever the mode. The tree still meets that bound with
188 ps to spare at the slow corner, so no fix was needed. The excepted ends
grew by the same crossing bound, which now covers ``scan_en`` against the
clock of the other domain. One exception fewer remains, the case analysis that
was removed. No path missed, so nothing was changed in the tree, buffering or
placement.
