# Soapberry-TC speed grade soapberry_tc_f900: flow settings
#
# The speed grade is the released tile at 1.111 ns in the released outline and
# pins. It reads the released tile's settings, and with them its floorplan,
# pin, grid, macro, scan and clock-tree scripts, and changes only what its
# period asks for.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Results
# The flow files its results under the nickname.
export DESIGN_NICKNAME = soapberry_tc_f900

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/soapberry_tc_f900.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Floorplan
# Full adders on boundary paths are split into plain cells after the scan
# swap, because the hand-off timing model has no arc from CON to SN.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/f900/post_floorplan.tcl
