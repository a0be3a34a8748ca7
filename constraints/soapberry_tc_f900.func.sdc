# Soapberry-TC speed grade soapberry_tc_f900: functional mode

set core_period 1111
set ring_period 5000

# Test controls
# The tile does its mission work only with test_mode at 0.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is 0 outside scan shift, which opens no clock gate.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] soapberry_tc.common.tcl]
source [file join [file dirname [file normalize [info script]]] soapberry_tc_f900.period.tcl]
