signoff-4: whole sign-off with the hand-off views
=================================================

``make signoff`` ran again in a fresh clone of commit 5c4fa58 beside the
locked limits, after the hand-off target joined it. The layout came out the
same as in run signoff-3, and the command ended::

    SIGNOFF PASS soapberry_tc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project's copy of the limits with the locked
ones, and the record check held 19 figures to ``runs/signoff.csv``, both
passing. The project's steps ended with ``signoff: 0 of 6 steps failed``:

========================== =====================================================
Step                       Result
========================== =====================================================
scan shift                 51 passed, 0 failed over 17 chains and 6,473 flip-flops
reset from unknown state   RTL and netlist passed
clock report               6 passed: skew 54.2 ps, insertion 327.3 ps, hold
                           buffers 3.01%, SLVT 11.89%
floorplan and scan check   27 passed, 0 failed
hand-off views             abstract and three timing views read back; each model
                           within 5 ps of flat timing at all 22 port ends
========================== =====================================================

Every sign-off figure equals that of run signoff-3: setup +55.7 ps, hold
+5.7 ps at the fast corner, drop 1.92% on VDD and 2.05% on VSS, 150.1 mW.
