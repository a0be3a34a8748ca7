Soapberry-TC interface
======================

Soapberry-TC computes D = A x B + C on 32 x 32 matrices of IEEE 754 binary64
numbers. You load A, B and C through the fill port, start a pass with a
command, and collect D from the result port. Mode and status are reached
through the register ring, which runs on its own clock.

Two tiles share this interface and differ only in their number of slice
multipliers, which sets the pace of a pass:

==================== =========== ============== ============== ==============
Tile                 Multipliers Step interval  Pass length    Capability
==================== =========== ============== ============== ==============
released tile        16          4 cycles       32,768 cycles  16
``soapberry_tc_m32`` 32          2 cycles       16,384 cycles  32
==================== =========== ============== ============== ==============

Both are the RTL module ``soapberry_tc``, and the ports, protocols, results,
pass overhead and step latency bound are the same on both. The hardened
derivative and its hand-off views are named ``soapberry_tc_m32``, as the
hand-off guide describes.

Each tile comes in revisions, and register 3 of the ring tells you which
one a tile is. Revision 0 is the layout of release 1.1. Revision 1 is the
same layout changed by ECO 1, which adds the CLEAR command and the revision
register. Revision 2 is ECO 2 on the speed grade's base B
(``soapberry_tc_f900b_eco2``, below). It keeps busy set until no beat of D is
left in the tile, and is revision 1 in every other respect. Everything else
in this document holds for every revision.

======== ========================================================= ==========
Revision Status bit 0 (busy) is 1                                  Register 3
======== ========================================================= ==========
0        while a pass runs                                         0x00
1        while a pass runs                                         0x01
2        while a pass runs, while D is drained, and until the      0x02
         last beat of the drain has been taken at the result port
======== ========================================================= ==========

The released tile also comes as a speed grade, ``soapberry_tc_f900``, which
runs ``core_clk`` at 900 MHz (1.111 ns) in place of 800 MHz. It has revision
1, and is the released tile at revision 1 in every other respect, with
the same ports, protocols, results and cycle counts and a capability of 16.
Only its core clock and the time that a pass takes differ. Its base B
(``soapberry_tc_f900b``, revision 1) is the same tile laid out again with
spare cells, and ``soapberry_tc_f900b_eco2`` is base B at revision 2, with the
same ports, pins, clocks and cycle counts.

===================== ============ ============== ==========
Tile                  ``core_clk`` Pass length    Pass time
===================== ============ ============== ==========
released tile         800 MHz      33,041 cycles  41.3 us
``soapberry_tc_f900`` 900 MHz      33,041 cycles  36.7 us
===================== ============ ============== ==========

The pass length is the number of cycles between the last result beats of two
passes, as the section on throughput defines it. The ring clock and the scan
shift clocks are the same on every tile.

Every interface of the core clock is a valid/ready pair. A transfer takes
place at a rising edge of ``core_clk`` at which both valid and ready are high.
Once you raise a valid on the command or result side, hold it and its data
until the transfer. The fill port is the exception described below.

Ports
-----

========================= ====== ====== =========== ==========================================
Port                      Dir    Width  Clock       Use
========================= ====== ====== =========== ==========================================
``core_clk``              in     1                  core clock, 800 MHz (900 MHz on the speed grade)
``core_rst_n``            in     1      async       core reset, active low
``fill_valid``            in     1      core_clk    fill beat offered
``fill_sel``              in     2      core_clk    matrix of the beat: 0 = A, 1 = B, 2 = C
``fill_data``             in     256    core_clk    four elements, element 0 in bits 63:0
``fill_ready``            out    3      core_clk    bit 0 takes A, bit 1 takes B, bit 2 takes C
``cmd_valid``             in     1      core_clk    command offered
``cmd_data``              in     32     core_clk    command word
``cmd_ready``             out    1      core_clk    command queue has room
``res_valid``             out    1      core_clk    result beat offered
``res_data``              out    256    core_clk    four elements, element 0 in bits 63:0
``res_ready``             in     1      core_clk    result beat taken
``ring_clk``              in     1                  ring clock, 200 MHz, asynchronous to core_clk
``ring_rst_n``            in     1      async       ring reset, active low
``ring_in``               in     8      ring_clk    ring byte from the previous node
``ring_out``              out    8      ring_clk    ring byte to the next node
``test_mode``             in     1      static      0 in functional use
``scan_en``               in     1      both        0 in functional use
``scan_in``               in     17     both        scan chain inputs
``scan_out``              out    17     both        scan chain outputs
========================= ====== ====== =========== ==========================================

Every output comes from a register, gated only by the local reset. The data
inputs (``fill_data``, ``cmd_data``) are registered next to their pins. The
handshake inputs (``fill_valid``, ``fill_sel``, ``cmd_valid``, ``res_ready``)
also reach the ready, count and output registers through two or three gates,
because a ready bit must stay high until its beat is taken and ``res_data``
must move on right after a transfer. Both kinds of path are timed against the
port budgets.

Function
--------

A pass computes, for every row ``i`` and column ``j`` of the 32 x 32 tile, eight
steps ``s = 0 .. 7`` in increasing order of ``s``::

    d[i][j] = round(d[i][j] + a[i][4s]*b[4s][j] + a[i][4s+1]*b[4s+1][j]
                            + a[i][4s+2]*b[4s+2][j] + a[i][4s+3]*b[4s+3][j])

``d`` starts as the C of the pass. Each step is one rounding of the exact sum of
its five terms, to nearest with ties to even. Expected results are therefore
those of an exact-rounding reference that applies the same eight steps in the
same order, and they must match it bit for bit. The rules of a step are those
of IEEE 754 for a fused sum, with these choices where the standard leaves one:

* Subnormal inputs and results are exact. No input or result is flushed.
* A NaN input, an infinity times zero, or infinities of opposite sign among the
  terms give the canonical quiet NaN ``0x7FF8000000000000``. The payload and
  sign of an input NaN are not kept.
* An infinite term, or infinities of one sign, give that infinity.
* A finite sum whose rounded magnitude is at least ``2**1024`` gives an infinity
  of its sign.
* An exact zero sum is ``-0`` only when all five terms are zeros of negative
  sign (a product of zeros carries the sign of the product). Otherwise it is
  ``+0``. A product that is not zero is never rounded before the sum, so a tiny
  product that cancels nothing still counts as nonzero.

No exception flags are reported.

Fill port
---------

A fill beat carries four elements. The beat's place in the matrix follows from
how many beats of that matrix were taken before it:

====== ============== ==================================
Matrix Beat number    Elements
====== ============== ==================================
A      8i + g         a[i][4g], a[i][4g+1], a[i][4g+2], a[i][4g+3]
B      32g + j        b[4g][j], b[4g+1][j], b[4g+2][j], b[4g+3][j]
C      8i + m         c[i][4m], c[i][4m+1], c[i][4m+2], c[i][4m+3]
====== ============== ==================================

Each matrix takes 256 beats. A and B are stored in two operand buffers, each
of which holds one A and one B. The k-th A since reset goes into buffer
``k mod 2``, and so does the k-th B. C goes into the accumulator, which holds one
32 x 32 tile.

``fill_ready`` has one bit for each matrix, and a beat is taken only at an edge
where ``fill_valid`` is high and the bit that ``fill_sel`` selects is high.
``fill_sel = 3`` selects no bit and is never taken. While the selected bit is
low you may withdraw the beat or offer another matrix instead, so a source
that holds a C behind an A never blocks the tile. Once a bit is high it stays
high until a beat of that matrix is taken or a reset starts.

* A and B: the bit is high while the half of the next buffer for that matrix is
  empty and not yet complete. A buffer is empty after reset and again once the
  pass that used it has read its last operand.
* C: the bit is high while the accumulator is empty, or while it is being
  drained. During a drain, C beat ``n`` is taken only after result beat ``n``
  has been read out of the accumulator, so C can follow the drain of the
  previous D one beat behind. While the accumulator holds a C that has not been
  used, a running pass, or a held D, the bit is low.

You can therefore fill up to two passes of A and B and one C ahead of the
commands.

Commands
--------

A command word is taken when ``cmd_valid`` and ``cmd_ready`` are both high.
Commands wait in a queue of two entries and are carried out in order.
``cmd_ready`` is low while the queue is full.

============ ======== ====================================================
Bits         Field    Meaning
============ ======== ====================================================
31:28        opcode   0 = NOP, 1 = PASS, all others unknown
1            HOLD     PASS: keep D in the accumulator after the pass
0            ACC      PASS: start from the D held by the previous pass
0            CLEAR    NOP on revision 1: clear the error bit
27:2         (none)   ignored
============ ======== ====================================================

A NOP leaves the queue. On revision 1 a NOP with bit 0 = 1 is a CLEAR, which
clears the error bit of the status register as it leaves the queue. Bits 27:1
of a NOP are ignored, so a CLEAR may have them set, and a NOP with bit 0 = 0
has no effect on either revision. On revision 0 a CLEAR is an ordinary NOP.
Send NOPs with bit 0 = 0 unless you mean to clear, because on revision 1 such
a NOP would wipe out the record of an earlier drop.

An unknown opcode leaves the queue, does nothing, and sets the error bit.

A PASS at the head of the queue starts when all of these hold:

* the mode register's run bit is 1,
* the next operand buffer (the pass count since reset, modulo 2) holds a
  complete A and B,
* with ACC = 0, the accumulator holds a complete C; with ACC = 1, it holds the D
  of the previous pass, kept by that pass's HOLD.

A PASS with ACC = 1 that reaches the head of the queue when the accumulator
does not hold a kept D (or will not, once the running pass ends) is dropped and
sets the error bit. A PASS with ACC = 0 that finds a held D in the accumulator
first drains it through the result port, then waits for its C.

A command leaves the queue only from its head, and at most one leaves in a
cycle. A PASS stays at the head until it starts or is dropped, and a NOP, a
CLEAR or an unknown opcode behind it waits until then.

A NOP, a CLEAR, an unknown opcode or a dropped PASS leaves at the first
``core_clk`` edge after it reaches the head, which for a command taken into an
empty queue is the second edge after the edge that takes it. A PASS starts as
soon as its last condition holds. When that condition is the PASS command
taken into an empty queue or the last beat of A or C, the first step reads
its operands at the fourth ``core_clk`` edge after the edge that takes it, and
a pass with HOLD = 0 offers its first result beat
``524,288 / multipliers + 17`` cycles after that edge, with ``res_ready`` held
high. After the last beat of B, each is one cycle later.

A pass starts a step every ``64 / multipliers`` cycles and takes
``524,288 / multipliers`` cycles of steps (see the table of tiles above). The
steps run in the order ``s``, then ``i``, then ``j``, with ``s`` outermost. A
pass never stalls once started. When its last result is written, the
accumulator holds D. Unless the pass had HOLD = 1, D is then drained through
the result port and the accumulator becomes empty again as the drain
proceeds. The operand buffer of the pass becomes empty once the pass has read
its last operand, so the next A and B for it can be taken.

A pass with ACC = 1 and HOLD = 1 chains: D stays in the tile between passes,
which computes products of any depth that is a multiple of 32 with one C fill
and one drain.

Result port
-----------

A drained D leaves in 256 beats, beat ``8i + m`` holding ``d[i][4m]`` to
``d[i][4m+3]`` with element 0 in bits 63:0. ``res_valid`` stays high and
``res_data`` stays stable until the beat is taken. You may hold ``res_ready``
low for as long as you like. The drain then stops, and so does the C that
follows it, but a running pass does not.

Throughput
----------

With every fill offered as soon as it can be taken, C ahead of A and B
whenever its bit is high, and ``res_ready`` held high, a pass of ACC = 0 and
HOLD = 0 follows the previous one with at most 320 cycles of overhead beyond
its cycles of steps, on either tile. A source that fills the A and B of the
pass after next ahead of the next pass's C delays that pass by their 512
beats, which adds about 512 cycles to each pass. The tile reports its
multiplier count in the capability register. The overhead is measured as the
number of cycles between the last result beats of two passes, less
``524,288 / multipliers``.

Step timing at the memories
---------------------------

Each step reads the words that hold its four ``a``, its four ``b`` and its
``d`` at one clock edge, and writes its rounded result to the same
accumulator word at a later edge. On either tile no more than 16 cycles pass
from that read to the write. The memories are the kit's ``fakeram_256x64`` (A
and B) and ``fakeregfile_128x64`` (accumulator) macros, which sample address,
enables and write data at the rising edge of their clock. A testbench that supplies its own
models of these macros can therefore measure the latency of every step at
their pins.

Register ring
-------------

Tiles are chained through their ``ring_in`` and ``ring_out`` ports on
``ring_clk``. Every byte carries a start bit in bit 7, which is 1 only on the
first byte of a frame, and the two data bytes of a frame carry a mark in bit 6.
``0x00`` is the idle byte. A frame is three consecutive bytes:

====== ===================================================================
Byte   Bits
====== ===================================================================
0      7: start (1), 6: done, 5:3: hop, 2: write, 1:0: register
1      7: start (0), 6: mark (1), 5:4: zero, 3:0: data bits 7:4
2      7: start (0), 6: mark (1), 5:4: zero, 3:0: data bits 3:0
====== ===================================================================

Each byte on ``ring_in`` appears on ``ring_out`` two ``ring_clk`` cycles later,
changed as follows:

* A frame with done = 1 passes unchanged.
* A frame with done = 0 and hop not zero passes with hop less one.
* A frame with done = 0 and hop = 0 is for this tile. It passes with done = 1.
  A read replaces the data bits with the register's value, both nibbles taken
  from one sample of the register. A write passes unchanged and writes the
  register when its third byte arrives.
* A byte with bit 7 = 1 always starts a new frame, and a byte with bit 7 = 0
  and bit 6 = 0 in place of a data byte ends the frame. Either way the frame is
  cut short, and a cut-short write changes no register. An unmarked byte that
  ends a frame leaves as ``0x00``, and a start byte begins the next frame. This is how a frame cut by the reset of a node
  upstream, which then sends idle bytes, is dropped.
* Outside a frame every byte with bit 7 = 0 leaves as ``0x00``.
* After a ring reset the tile passes idle bytes until the next start byte. The
  ring side leaves reset at the second rising edge of ``ring_clk`` after
  ``ring_rst_n`` rises. A start byte sampled at that edge or earlier is
  dropped with its frame, whose other bytes leave as idle bytes, and one
  sampled at the third edge or later is taken.

======== =========== ============ ======================================================
Register Access      Reset        Content
======== =========== ============ ======================================================
0        read        16 or 32     capability: the number of slice multipliers
1        read, write 0x01         mode: bit 0 = run (passes may start), bits 7:1 read 0
2        read        0x00         status, below
3        read        0x00 to 0x02 revision: 0x02 on revision 2, 0x01 on revision 1, 0x00 on
                                  revision 0
======== =========== ============ ======================================================

Writes to registers 0, 2 and 3 are ignored, and the frame still leaves with
done = 1.

Register 3 is a constant of the ring node, so you can read it at any time,
during a core reset too. Take the revision only from a read whose frame
comes back whole, with done = 1 and both data bytes marked. A read that is
cut short does not return its marked data bytes, and its data bits of zero
would read as revision 0.

====== ===========================================================================
Status Meaning
====== ===========================================================================
0      busy: a pass is running, and on revision 2 also D is being drained or a
       beat of D waits at the result port
1      held: the accumulator holds a D kept by HOLD whose drain has not started,
       and no pass is running
2      queued: the command queue is not empty
3      error: a command was dropped (unknown opcode, or ACC without a held D)
       since the core reset or the last CLEAR
7:4    passes completed since the core reset, modulo 16
====== ===========================================================================

On revision 2, busy is 1 from the start of a pass, through the drain of its
D, until the result port has taken the last beat of that D. A drain of a held
D ahead of a PASS with ACC = 0 sets busy in the same way, and busy stays 1 for
as long as you hold ``res_ready`` low with beats of D left. Busy = 0 and
queued = 0, in a read whose start byte is sampled more than six ring cycles
after your last command was taken, therefore mean that no beat of D waits to
leave the tile, and you can reset the core without losing a result. A D kept
by HOLD does not set busy. It stays in the accumulator, the held bit shows it,
and a core reset discards it. On revisions 0 and 1, busy falls when the pass
ends, while D is still being drained, so a driver must count the 256 result
beats of each drain before it resets the core.

The status register follows the core continuously. A read whose start byte
is sampled at ``ring_in`` more than six ring cycles after a command was taken
includes that command. The fields of a status word are sampled together, so a
word that reads queued = 0 includes the outcome of every command that the tile
took before it was sampled. Clearing run stops new passes from starting, and a
running pass finishes. A change of run reaches the core within three ring
cycles of the ``ring_clk`` edge that samples the write's third byte.

A ring reset leaves the error bit as it is, and a core reset clears it (see
Resets). Otherwise the bit changes only as a command leaves the head of the
queue. A dropped command sets it, and on revision 1 a CLEAR clears it.
Commands leave one at a time in the order in which they were taken, so the bit
follows command order. A command dropped before a CLEAR is cleared by it, and
one dropped after the CLEAR sets the bit again, even when the two commands are
taken back to back. A CLEAR therefore shows on the ring within six ring cycles
of leaving the queue, and a drop that a CLEAR follows within that time may
never show at all. Apart from its time in the queue, a CLEAR changes nothing
but the error bit. A running pass, its results, a held D and the pass count
are the same as without it.

Resets
------

Each clock domain has its own reset, and either can be given alone. Hold
``core_rst_n`` low for at least four ``core_clk`` cycles, and ``ring_rst_n`` low
for at least two ``ring_clk`` cycles, with both clocks running. Both resets
are taken in through synchronizers, so they act two edges after the pin falls
and end two edges after it rises.

A core reset empties both operand buffers and the accumulator, clears the
command queue, the pass count and the error bit, and abandons a running pass
and any drain. A transfer on the fill, command or result port that completes at
the first or second edge after ``core_rst_n`` falls may be lost. From the third
rising edge after ``core_rst_n`` falls, until at least the second edge after it
rises, ``fill_ready``, ``cmd_ready`` and ``res_valid`` are low, so no transfer
completes while the core is in reset. A transfer that you offer in the first
cycle after ``core_rst_n`` rises waits for its ready and then completes
normally. The ring keeps running. The mode register keeps its value and is sent
to the core again when the core leaves reset, so the core's copy of run is 1
during the reset and for up to ten ring cycles after ``core_rst_n`` rises,
before it returns to the ring's value. No pass can start in that time, because
a pass needs 768 fill beats. The status register reads ``0x00`` from about
three ring cycles after ``core_rst_n`` falls until the core has left reset and
a new status word has crossed.

A ring reset sets the mode register to ``0x01`` and drops ring frames as
described above. From the third rising edge of ``ring_clk`` after
``ring_rst_n`` falls, ``ring_out`` is ``0x00`` until the reset ends. The core
keeps running, and a running pass, drain or fill is not disturbed. The core's
copy of the mode word returns to run = 1 for the time of the ring reset.
The core keeps its status, error bit included, but the status crossing is
reset with the ring, so a status read whose start byte is sampled within
three ring cycles after the ring side leaves reset can return ``0x00``. Read
it again before you act on it.

Test mode
---------

Hold ``test_mode`` and ``scan_en`` at 0 in functional use. With ``scan_en = 1``
every clock gate is open and the flip-flops form 17 scan chains from
``scan_in`` to ``scan_out``: 16 on ``core_clk`` and chain 16 on ``ring_clk``.
The scan flip-flops have only an inverting output, so a chain may invert, and
the shift simulation states the polarity of each. With ``test_mode = 1`` a reset
pin asserts its domain's reset at once, without waiting for the synchronizer,
so that a tester controls reset directly. Release still takes the two
synchronizer edges. The scan chains are stitched after placement, so in
the RTL ``scan_out`` is 0.
