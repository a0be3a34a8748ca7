# Soapberry-TC place and route constraints

set core_period 1250
set ring_period 5000

source [file join [file dirname [file normalize [info script]]] soapberry_tc.common.tcl]

# Test controls
# Scan enable is timed as a core input here, so that its tree is built and the shift paths get hold repair.
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# test_mode is set before the clocks start and stays put for a whole test.
set_false_path -from [get_ports test_mode]
