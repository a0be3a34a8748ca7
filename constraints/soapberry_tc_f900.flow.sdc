# Soapberry-TC speed grade soapberry_tc_f900: place and route constraints

set core_period 1111
set ring_period 5000

source [file join [file dirname [file normalize [info script]]] soapberry_tc.common.tcl]
source [file join [file dirname [file normalize [info script]]] soapberry_tc_f900.period.tcl]

# Test controls
# Scan enable is timed as a core input here, so that its tree is built and the shift paths get hold repair.
# Its tree keeps the released tile's 585 ps inside the tile (1,250 less 625 outside and 40 of uncertainty): the
# functional mode holds it at 0, so repair should spend no more on it than before. 1,111 - 40 - 585 = 486 ps outside.
set_input_delay {*}$core_outside -max 486 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# test_mode is set before the clocks start and stays put for a whole test.
set_false_path -from [get_ports test_mode]
