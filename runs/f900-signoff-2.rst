f900-signoff-2: record run of the speed grade with the corrected testbench
=============================================================================

``make DESIGN=soapberry_tc_f900 signoff-command SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` ran on commit 31ce961, on the layout that run
handoff-model-1 rebuilt with the boundary full adders split (final DEF
``1f38425e``), with the testbench of run bench-ring-1. It took 36 minutes
at -j 12, with the hand-off views of the five designs built beside it for
13 of them, and its last 5 minutes went to a timing audit of the shift mode
alone. It wrote the speed grade's 18 figures into
``runs/signoff.csv`` (commit 16420d0)::

    SIGNOFF PASS soapberry_tc_f900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_pass_cycles=33041 bench_multipliers=16 bench_step_latency_cycles=15 synth_cells=35576 die_area_um2=52670 core_area_um2=51683 cell_area_um2=6986.8 wire_length_um=5.4203e+05 power_mw=169.23 period_ns=1.111 setup_slack_ns=0.020227 hold_slack_ns=0.010683 timed_endpoints=36727 exceptions=13 excepted_endpoints=14668 max_delays_ns=7.361 pass_time_ns=36709 pass_overhead_cycles=273

All twelve bench runs and all 24 gate-level runs pass at 1.111 ns, so the
checks that stood open on the locked testbench in run f900-signoff-1
(bench, gate simulation, coverage, mutants, power, drop and the goals)
pass.

The five worst setup paths at SS in the functional mode all start at
``res_ready``, whose budget leaves 486 ps of the cycle inside the tile:

======================================== ==========
End                                      Slack
======================================== ==========
``u_result_port.skid_count[1]``          +20.2 ps
``u_result_port.out_data[15]``           +40.7 ps
``u_result_port.out_data[0]``            +40.9 ps
``u_result_port.out_data[5]``            +41.2 ps
``u_result_port.out_data[17]``           +41.9 ps
======================================== ==========

The worst one runs through two of the cells that replaced the boundary
adders (``u_result_port._2741__maj`` and ``u_result_port._2743__xnor``) and
two hold buffers, which the input's hold bound needs. Before the split the
worst path was the same port into the skid buffers' clock gates, at
+33.3 ps.

========================================== ================= =================
Figure                                     f900-signoff-1    f900-signoff-2
========================================== ================= =================
Setup at SS, functional                    +33.3 ps          +20.2 ps
Setup at SS, shift                         +176.0 ps         +179.6 ps
Hold, worst                                +11.2 ps (FF)     +10.7 ps (FF)
Standard-cell area                         6,997.7 um2       6,986.8 um2
Wire length                                531,269 um        542,032 um
Power at the workload                      (probe 169.0 mW)  169.2 mW
Drop, VDD / VSS                            (probe 2.16 / 2.29%) 2.16 / 2.30%
Lines / branches covered                   (probe)           99.07% / 98.82%
Mutants caught, all / control              (probe)           93.3% / 80%
Pass, cycles and time                      (probe)           33,041, 36,708.6 ns
========================================== ================= =================

The six surviving mutants are those of the released tile. The clock report
on this extraction gives 51.0 ps of skew, 323.7 ps of insertion delay,
3.66% hold buffers and 12.96% SLVT over 52,311 cells, at 53.67%
utilization.
