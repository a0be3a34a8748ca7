# Soapberry-TC shared constraints

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives one buffer of the next block (about 0.6 fF) over some 25 um of wire at 0.17 fF/um.
set_load 5 [all_outputs]
# Keep slews to an eighth of the core period, inside the limits of every kit cell and macro pin.
set_max_transition 160 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macros
# The SRAM macros have a typical view only, so their delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Clock arrival for port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Fill port
set_input_delay {*}$core_outside -max 500 [get_ports {fill_valid fill_sel* fill_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_valid fill_sel* fill_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports fill_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready*]

# Command port
set_input_delay {*}$core_outside -max 560 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core_outside -max 560 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Result port
set_input_delay {*}$core_outside -max 625 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 625 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

# Register ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Scan chains 0 to 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Scan chain 16
set_input_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# Clock crossings
# Every crossing is a two-flop synchronizer or data held under a synchronized request, so one core period bounds it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring-to-core crossings have the same synchronizers and take the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring-to-core direction has no hold relation either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Resets
# Each reset pin enters through a two-flop synchronizer, or with test_mode at 1 goes straight to the flops, so one core period bounds it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Paths from a reset pin to the outputs that it gates carry up to 2500 ps of output delay, so they get one ring period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [all_outputs]
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
