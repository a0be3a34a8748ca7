# Registers whose next state ECO 2 changes
u_sequencer.status_q[0]
u_ring.low_nibble[0]
u_ring.low_nibble[1]
