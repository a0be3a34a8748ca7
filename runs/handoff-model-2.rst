handoff-model-2: reset ports left out of the hand-off timing models
=====================================================================

The check of every port bit (run handoff-model-1) failed at ``core_rst_n``
and ``ring_rst_n`` on every design. Each reset port drives the first stage
of its reset synchronizer, and the constraints bound that path by
``set_max_delay`` with ``-ignore_clock_latency``. The model writer turns
the bound into a setup check against the block's clock pin with the clock
arrival at the synchronizer inside it, so the model credits the insertion
delay that flat timing leaves out. On the released tile at SS the flat
slack was 1,158.23 ps and the model's 1,436.17 ps.

Fix
---

Commit 7f3d4ab sets a false path from the two reset ports in each view's
session after the flat figures are recorded and before the model is
written, so the models carry no arc from them. The bound stays in the
constraints view, and the hand-off notes give the slack that each design
leaves at each pin. The model check passes a reset port only when every
path from it ends at the model's pin with no clock (the bound alone) and
flat timing times it. A check against a clock fails it.

On the released tile's views of run handoff-model-1, which still hold the
reset arcs, the new check fails as it should:

.. code-block:: text

   core_rst_n       input  max     1158.23    1436.17        -  FAIL reset port has an arc in the model or is untimed in flat timing
   ring_rst_n       input  max     1150.57    1248.00        -  FAIL reset port has an arc in the model or is untimed in flat timing
   handoff: slow model within 5.0 ps of flat timing at 1156 timed port ends, 58 untimed in both, 0 reset port ends bounded by the constraints alone, 2 clock ports, 2 failed

Result
------

``make handoff`` rebuilt the views of all five designs on commit 7f3d4ab,
on the layouts and sign-off extractions of run handoff-model-1 (the speed
grade's rebuilt layout, final DEF ``1f38425e``), and passed on each:

.. code-block:: text

   handoff: slow model within 5.0 ps of flat timing at 1156 timed port ends, 58 untimed in both, 2 reset port ends bounded by the constraints alone, 2 clock ports, 0 failed
   handoff-check: 5 passed, 0 failed

Flat slack at the reset ports with every port budget at 0, in ps, which the
hand-off notes give to the SM:

====================== ================= ================= =================
Design                 SS                TT                FF
                       core / ring       core / ring       core / ring
====================== ================= ================= =================
soapberry_tc           1,158.2 / 1,150.6 1,188.3 / 1,180.0 1,201.6 / 1,195.4
soapberry_tc_eco1      1,136.7 / 1,150.6 1,174.3 / 1,180.0 1,193.0 / 1,195.4
soapberry_tc_m32       1,193.4 / 1,183.0 1,211.4 / 1,206.0 1,218.5 / 1,216.8
soapberry_tc_m32_eco1  1,193.4 / 1,183.0 1,211.4 / 1,206.0 1,218.5 / 1,216.8
soapberry_tc_f900      1,053.4 / 972.3   1,072.8 / 1,013.1 1,080.7 / 1,034.8
====================== ================= ================= =================

The other port bits keep the figures of run handoff-model-1, since only the
reset arcs left the models. The released designs' layouts are unchanged;
their timing models change only in these two ports.

Not done: the SM cannot time the reset pins with the models, and no
top-level check of the bound was run, since there is no SM netlist here.
