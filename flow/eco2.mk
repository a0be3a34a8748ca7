# ECO 2 settings

# The gate list in eco/eco2/spares names the new nets, and the ECO adds no
# cell, so it needs no setting beyond the flow's.
