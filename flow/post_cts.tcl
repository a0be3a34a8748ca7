# Timing repair after the clock tree

# Read the constraints again
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
# The flow unsets SDC_FILE before this step, so the path comes in FLOW_SDC.
set ::clock_tree_built 1
puts "post_cts: reading $::env(FLOW_SDC) against the built tree"
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize
detailed_placement
check_placement -verbose
