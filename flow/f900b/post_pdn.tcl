# Base B after the grid: the pins, then the spare field

source $::env(PROJECT_DIR)/flow/pins.tcl
source $::env(PROJECT_DIR)/flow/spares.tcl
