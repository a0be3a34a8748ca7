f900-rebuild-1: the released designs rebuild unchanged beside the speed grade
==============================================================================

Adding the speed grade changed the make includes: synthesis, the layout
stages and the ECO now read the flow constraints that each design's
description names, and the clock report, the hand-off views and the benches
the functional constraints and core period of the chosen design. New
constraint files joined the folder that the released designs' stage hashes
read. The shared constraint file and the released designs' own constraints
did not change (review case 35).

Both released designs and both ECO designs were built twice, in build
folders of their own: at commit 755cbfe, the head of release 1.2, and with
the make includes of commit 549c08f, which carries the change. Every
synthesized netlist, routed DEF and routed netlist came out byte for byte
the same, and KLayout's ``strmcmp`` found each pair of GDS files equal. The
GDS files differ only in the date stamps of their library and cell headers,
which the stream writer sets when it writes them.

================================= ============== ==============
File                              755cbfe        branch
================================= ============== ==============
``build/synth/soapberry_tc.v``    3f52d86c868c   3f52d86c868c
``build/pnr/final.def``           e753ee3390ed   e753ee3390ed
``build/pnr/final.v``             41ae8caaf898   41ae8caaf898
``build/m32/synth/...v``          60e32de06bb2   60e32de06bb2
``build/m32/pnr/final.def``       b05fe4a49bd6   b05fe4a49bd6
``build/m32/pnr/final.v``         907c976339cd   907c976339cd
``build/eco1/synth/...v``         a27cdde1fa75   a27cdde1fa75
``build/eco1/pnr/final.def``      31beda43ad41   31beda43ad41
``build/eco1/pnr/final.v``        33907049ecc9   33907049ecc9
``build/m32/eco1/synth/...v``     0cd8a52563c4   0cd8a52563c4
``build/m32/eco1/pnr/final.def``  4d201f454c3f   4d201f454c3f
``build/m32/eco1/pnr/final.v``    1a418d598f98   1a418d598f98
================================= ============== ==============

The figures are the first 12 hexadecimal digits of each file's SHA-256.
ECO 1's RTL patch applied without fuzz on both builds, since the speed grade
changes no RTL.

The released designs were not signed off again in this run. Release 1.3's
whole sign-off (run signoff-10) signs them off on the final commit.
