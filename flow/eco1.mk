# ECO 1 settings

# Names of the new cells and nets
export ECO_NAME = eco1

# Hold on the touched paths
# The margin is the routed repair's, and the cell the one that the routed
# repair used most.
export ECO_HOLD_MARGIN = 12
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
