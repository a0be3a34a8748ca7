# Base B after the grid: the pins, then the spare field

source $::env(PROJECT_DIR)/flow/pins.tcl

# Create the field at the global level
# The flow sources this hook inside a procedure, and the field's procedures
# read its settings as globals.
uplevel #0 [list source $::env(PROJECT_DIR)/flow/spares.tcl]
