# ECO 2 on spare cells: the gates of revision 2
#
# Each gate line is: anchor kind output input=source ...
# The gates of one anchor are mapped onto the free spares of one group, the
# group nearest to the cells that they connect. A source is a register's pin
# (REGISTER/PIN, the register by its RTL name), a synthesized cell's pin
# (INSTANCE/PIN), both meaning the net on that pin in the base layout, a net
# made by an earlier line (net:NAME), or the group's tie cells (high, low).
# A data line moves a register's D pin to a new net. Every flip-flop's QN
# carries the inverse of its state, and D its next state.

# Busy covers the drain and the beats in flight
# status_q[0] next = ~rst & (running | draining | in_flight != 0), the
# running term being the old next state. u_sequencer._164_/B is the
# sequencer's copy of ~rst in the old cone (its other input is acc_state[2]'s
# QN).
busy nand2 eco2_acc_low_ones  A=u_sequencer.acc_state[1]/QN B=u_sequencer.acc_state[0]/QN
busy nor2  eco2_draining      A=u_sequencer.acc_state[2]/QN B=net:eco2_acc_low_ones
busy nand2 eco2_in_flight     A=u_result_port.in_flight[0]/QN B=u_result_port.in_flight[1]/QN
busy nor2  eco2_drain_idle    A=net:eco2_draining B=net:eco2_in_flight
busy inv   eco2_drain_busy    A=net:eco2_drain_idle
busy aoi22 eco2_busy_low      A1=u_sequencer.status_q[0]/D A2=high B1=u_sequencer._164_/B B2=net:eco2_drain_busy
busy inv   eco2_busy_next     A=net:eco2_busy_low
busy data  u_sequencer.status_q[0] net:eco2_busy_next

# Register 3 reads 0x02
# When the second data byte of a read of register 3 passes, low_nibble[1]
# loads 1 and low_nibble[0] loads 0 in place of the old read value.
revision nor2  eco2_register3      A=u_ring.address[0]/QN B=u_ring.address[1]/QN
revision inv   eco2_register3_low  A=net:eco2_register3
revision nor2  eco2_revision_load  A=net:eco2_register3_low B=u_ring.out_byte[7]/QN
revision aoi22 eco2_bit1_low       A1=u_ring.low_nibble[1]/D A2=high B1=net:eco2_revision_load B2=high
revision inv   eco2_bit1_next      A=net:eco2_bit1_low
revision oai22 eco2_bit0_low       A1=net:eco2_register3_low A2=u_ring.out_byte[7]/QN B1=u_ring.low_nibble[0]/D B2=low
revision inv   eco2_bit0_next      A=net:eco2_bit0_low
revision data  u_ring.low_nibble[1] net:eco2_bit1_next
revision data  u_ring.low_nibble[0] net:eco2_bit0_next
