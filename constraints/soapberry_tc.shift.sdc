# Soapberry-TC scan shift mode

set core_period 10000
set ring_period 10000

# Test controls
# The tester holds test_mode at 1 for the whole test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] soapberry_tc.common.tcl]
