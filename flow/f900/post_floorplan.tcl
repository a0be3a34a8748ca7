# Speed grade after the floorplan

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
source $::env(PROJECT_DIR)/flow/boundary_adders.tcl
