# Soapberry-TC base B of the speed grade, soapberry_tc_f900b: flow settings
#
# Base B is the speed grade laid out again with a field of spare cells. It
# reads the speed grade's settings, and with them its constraints, floorplan,
# pins, grid, scan and clock-tree scripts, and adds only the spare field and
# its protection.

include $(dir $(lastword $(MAKEFILE_LIST)))../f900/config.mk

# Results
export DESIGN_NICKNAME = soapberry_tc_f900b

# Spare field
# The groups are placed and fixed after the pins, before global placement.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/f900b/post_pdn.tcl
export SPARE_PITCH = 20.0

# Clock tree
# The spare flops are protected from repair once the tree is built, since
# the tree builder cannot move a protected sink.
export POST_CTS_TCL = $(PROJECT_DIR)/flow/f900b/post_cts.tcl
