checks-1: the project's own checks seen to fail
===============================================

Each check that the project writes was run once on a bad input, to show that it
fails. The bad inputs were made in scratch copies and are not kept.

================================ ========================================= ===============================================
Check                            Bad input                                 Result
================================ ========================================= ===============================================
model check                      ``--self-test``: one result's last bit    both reported, exit 1 on each alone
                                 flipped and one case file line changed
model check                      six deliberate model bugs (ties away,     each reported, 2 to 151 failures
                                 zero sign, flushed subnormals, inf x 0,
                                 overflow limit, subnormal sign)
step pipeline unit bench         corrupted vectors and five RTL mutants    each failed
resolve unit bench               a corrupted expected value, five RTL      1 case failed; 23 to 2,801 cases failed
                                 mutants
top-level bench                  a corrupted expected word; faults in a    each failed, the watchdog fired on a stub
                                 scratch behavioural tile
top-level bench                  capability register reading 12 in a       every run stopped at core cycle 39
                                 scratch RTL copy
top-level bench                  capability register reading 8 in a        every run failed the step interval check
                                 scratch RTL copy
floorplan and scan check         accumulator bank 5 rotated from N to S    macro_orientation and macro_pairs failed
floorplan and scan check         a synchronizer first stage moved to a     chain_ends and chain_links failed
                                 chain end in the chain record
scan shift                       flip-flops 10 and 12 of chain 3 swapped   chain 3 failed with 10 mismatches
                                 in the record; chain 5 one longer;
                                 chain 16 moved to core_clk                each failed
reset from unknown state         checking from the first edge              every register output failed
reset from unknown state         the D input of the command ready          cmd_ready failed
                                 register tied to unknown
clock report                     tightened limits                          skew, insertion, SLVT, hold-buffer and macro
                                                                           count items failed
clock report                     repair buffers renamed as hold buffers    hold item failed at 10.18%
clock report                     the west arm's rows removed               outline item failed
flow fill check                  the placed database, before fill          1,088,585 empty sites reported
macro supply via check           the strap offset of the trial side at     4 faults reported, flow stopped
                                 229.5 um
================================ ========================================= ===============================================

The equivalence targets were also seen to fail: a netlist with one AND gate
changed to OR, and a placed netlist with one scan enable pin tied to 1, gave
"not equivalent" and no pass marker.
