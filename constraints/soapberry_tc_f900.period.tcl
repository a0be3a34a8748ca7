# Soapberry-TC speed grade soapberry_tc_f900: constraints derived from the core period
#
# The shared constraints take the released tile's 1,250 ps period into a few
# bounds. The speed grade sources them first and then issues those bounds
# again here from its own period, each replacing the shared one. The port
# budgets are delays outside the tile and stay in ps.

# Scan chains 0 to 15
# The core scan ports keep the result port's 625 ps in the functional mode, as in the released tile, where half the
# period gives that figure; half of 1,111 ps would be 555.5 ps, below what the configuration states for them.
set_input_delay {*}$core_outside -max 625 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 625 [get_ports $core_scan_out]

# Slews
# Keep slews to an eighth of the core period, 139 ps at 1,111 ps, inside the limits of every kit cell and macro pin.
set_max_transition 139 [current_design]

# Clock crossings
# Every crossing is a two-flop synchronizer or data held under a synchronized request, so one core period bounds it.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring-to-core crossings have the same synchronizers and take the same bound of one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Resets
# Each reset pin enters through a two-flop synchronizer, or with test_mode at 1 goes straight to the flops, so one core period bounds it.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
