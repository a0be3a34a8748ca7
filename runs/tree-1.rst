tree-1: a clock tree level too many
===================================

After run route-2 the core tree had eight levels and an insertion delay of
349.6 ps against the limit of 350 ps. The tree builder's trace showed the
cause::

    core_clk_trunk_branch (114,114) fan 1 -> clkbuf_0 (86,88) fan 9
    CTS-0901 Latency 345.4 - 367.6 ps

The trunk ended at a branch buffer fixed at the notch corner, about 40 um from
the middle of the registers, and the tree builder added a root buffer of its
own at that middle, one stage deeper on every path. The branch buffer now
stands at the point whose longest Manhattan distance to any clock pin is
smallest, (90.7, 84.2) um on the netlist of the time.

================================ ============ ===========
Final stage, slow corner         before       after
================================ ============ ===========
tree levels                      7            7
insertion delay                  332.3 ps     310.6 ps
skew                             57.5 ps      52.8 ps
setup                            +52.3 ps     +74.0 ps
hold (fast corner)               +7.8 ps      +8.4 ps
hold buffers                     3.84%        3.12%
================================ ============ ===========

The figures are for the synthesized netlist after the reset fix of run
signoff-1, at the trial side. Letting the tree builder move the branch itself
gave 322.5 ps but clocked one macro pair 23 ps late, dropping the branch
buffer gave eight levels, and moving clock gates onto their registers or
copying them gave no gain. The tree's shape moves by about 10 ps with small
placement changes.
