# Registers whose next state ECO 1 changes
u_sequencer.error
u_ring.low_nibble[0]
