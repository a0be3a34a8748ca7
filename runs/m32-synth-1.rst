m32-synth-1: first synthesis of the derivative
==============================================

Commit 2e657a9 synthesized at ``MULTS = 32`` with the flow's constraints
(``make synth MULTS=32`` into the derivative's build folder) gives 51,842
standard cells, 8,056 registers and 20,537.1 um2 with the 24 macros. The
plan's estimate was about 48,000 cells, so the count is 8% over, inside the
10% band, and the planned size stands. Synthesis estimated the clock as met
with 9 ps to spare, and every unit's worst path is met at the synthesis
estimate.

================================= ====== ===== ========== ================
Unit                              Cells  Flops Area (um2) Cells at 16
================================= ====== ===== ========== ================
multiplier array, X and Y         17,055 2,126      2,413            6,679
exact accumulator                 11,853 1,088      1,637            8,001
resolve                            8,509 1,278      1,143            8,734
path Y tree and limb shifter       2,652   482        401
result port                        1,922   795        337            1,918
product tree, path X               1,494   300        226            1,484
operand buffers, without macros    1,400   532        237            1,398
limb shifter, path X               1,168   185        175            1,213
accumulator banks, without macros    791    98        103              794
slot map                             777   124        104              769
fill port                            762   564        184              753
c aligner                            568   117         84              574
unpack                               561   105         76              540
step context pipeline                 85    42         14
round and pack                       303    75         43              303
step pipeline glue and top         1,426     0         76            1,028
sequencer                            213    55         31              215
ring, crossings, resets, command     303    90         45              297
================================= ====== ===== ========== ================

Of the cells, 5.5% are SLVT, 24.5% LVT and 69.9% RVT. The cells at 16 are
from the same commit, whose netlist at 16 is byte for byte release 1.0's.

The multiplier array grows 2.6 times for twice the flops. The full adders
go from 1,389 to 4,549, and the 2:1 select and its gating add OR2 and AND2
cells (211 to 3,886 and 210 to 1,633), where the 4:1 select at 16 mapped
to complex AND-OR gates. The worst estimated paths run from the operand
registers through the select into the first multiplier stage (an ``a3``
register to ``multiplier[27]``, 30 cells deep, 63 ps to spare).

The exact accumulator grows by 3,850 cells for the second chunk select and
the 3:2 compressor row ahead of each slot's 68-bit add. The step context
pipeline holds 42 flops, not the planned 220, because c and the slot map's
bases are registered one cycle later instead of being copied.

At ``MULTS = 8`` synthesis stops in elaboration with exit code 2, naming
the multiplier array and the step datapath (the log lines are in
``tools/logs/mults-2.txt``).
