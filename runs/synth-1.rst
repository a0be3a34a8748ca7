synth-1: first synthesis at full size
================================= ====== ===== ==========
Unit                              Cells  Flops Area (um2)
================================= ====== ===== ==========
resolve                            8,664 1,278      1,146
exact accumulator                  8,036 1,088      1,139
multiplier array                   6,668 1,066      1,075
result port                        1,899   795        335
product tree                       1,480   300        225
operand buffers, without macros    1,397   532        237
limb shifter                       1,183   185        174
accumulator banks, without macros    783    98        103
slot map                             772   124        104
fill port                            751   564        183
c aligner                            573   117         84
unpack                               542   105         75
step pipeline glue and top         1,045     0         58
round and pack                       307    75         43
sequencer                            209    56         31
ring, crossings, resets, command     309    90         45
================================= ====== ===== ==========

Of the cells, 6.4% are SLVT, 26.2% LVT and 67.5% RVT.

Decision on the multiplier count
--------------------------------

MULTS stays at 16. The count is below the specification's estimate of 50,000,
but neither accepted alternative fits: at 32 a pass would have to take 16,384
cycles, which needs a second product tree and limb shifter and three-input
slot adds, and at 8 the fourth product leaves the tree too late for the
16-cycle bound. The planned size in the plan's budgets is corrected to about
35,000 cells after synthesis.

The outline stays at the trial side of 236 um, since this netlist already
fills the L-shaped core to 49% after scan insertion (run place-1).

Long paths
----------

The tightest paths at this stage are the multiplier selects: the step phase
and the operand registers in the arms feed the first multiplier stage through
a select of high fan-out and a ripple of about 20 full-adder cells, 30 to 34
cells deep, with 10 to 14 ps of estimated slack. The slot adds of the exact
accumulator follow at about 25 cells. The result port takes ``res_ready``
through 10 to 11 cells before a register.
