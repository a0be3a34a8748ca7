# Soapberry-TC scan shift mode

set core_period 10000
set ring_period 10000

# Test controls
# The tester holds test_mode at 1 for the whole test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] soapberry_tc.common.tcl]

# Scan enable
# The tester switches scan_en between shift and capture, and its tree reaches the registers and clock gates of both clocks.
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
