m16-recheck-1: the released tile after the derivative's RTL
============================================================

The RTL now also builds the 32-multiplier derivative (commit 2e657a9). At
``MULTS = 16`` every change folds away at elaboration: the new logic sits in
generate blocks that only 32 enables, and the changed enables and widths are
constant expressions of ``MULTS``. No register of the released tile was
renamed, added or removed.

The synthesized netlist at 16 is byte for byte release 1.0's (SHA-256
``3f52d86c868c8d7fadefb770c3570b3a59f4b4557c06bde0a4d402ec9c02a877`` for
both, 34,700 standard cells), so the released layout, its record and run
signoff-5 stand for it. Because the RTL changed, the released tile's
function checks and equivalence were run again on commit 2e657a9:

================================ ================ ==========================
Check                            Result           Release 1.0 (signoff-5)
================================ ================ ==========================
netlist at 16                    identical        3f52d86c...
lock, design                     pass             pass
bench, 12 runs                   pass, latency 15 pass, latency 15
pass cycles                      33,041           33,041
coverage, lines and branches     99.07%, 98.82%   99.07%, 98.81%
mutants, all and control         93.3%, 80%       90%, 80%
equivalence, netlist to RTL      equivalent       equivalent
unit benches of the datapath     pass             pass
================================ ================ ==========================

The mutant draw follows each expression's text, and the edited lines moved
it: 28 of 30 and 16 of 20 mutants are now caught. The six survivors are
among those that run mutants-1 explains (the slot map's spacing compare,
two clock-gate test and force pins, the status handshake's condition, the
product tree's valid reset and the reset stretch count). The function
checks ran as ``make signoff-function`` and the equivalence as ``make
equiv-synth``. The unit benches ran as ``make unit-tests``, which now also
runs the datapath at 32.

Not run again: the layout flow and the whole sign-off of the released
tile, since its netlist and every layout input are unchanged.
