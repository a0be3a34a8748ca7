# Soapberry-TC ECO 2 on base B, soapberry_tc_f900b_eco2: sign-off configuration
#
# Base B's routed layout with revision 2's function, made on spare cells in
# the metal and via layers alone. Everything but the frozen table, the ECO's
# own targets, the files and the limits' name is base B's.

include = ["signoff/soapberry_tc_f900b_eco2.limits.toml", "signoff/power_sources.toml"]
design = "design_f900b_eco2.json"
patience = 3

# Base B's routed layout, which ECO 2 changes in the metal and via layers alone
# The same cells stay in the same places, fill too, with the ports, pins, pin
# order, outline and clock tree: the ECO rewires spare cells and adds,
# removes, resizes and moves none.
[frozen]
start = "build/f900b/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's net list touches 30 nets (the new ones, the sources that gain a
# load, the old data nets and two groups' tie nets); the bound leaves as many
# again for wires of neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 60

[files]
synth = "build/f900b/eco2/synth/soapberry_tc.v"
def = "build/f900b/eco2/pnr/final.def"
gds = "build/f900b/eco2/pnr/final.gds"

# Functional mode at 1.111 ns, scan and test inputs held off
[[mode]]
name = "func"
sdc = ["constraints/soapberry_tc_f900.func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/soapberry_tc.shift.sdc"]

# Ring clock uncertainty, as on the core clock
[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.01, 0.04]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports in the functional mode, at the result port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Every port in the shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# Reset pins, each through its own two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters through a two-flop reset synchronizer, and test_mode alone lets the pin past it"

# Reset pins in the shift mode, where test_mode takes them past their synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 each reset pin bypasses its synchronizer and reaches the flip-flops directly, as the tester's reset under the shift clocks; the pins are bounded by set_max_delay, and scan_en is no longer held, so these paths are searched in the shift mode"

# Single-bit crossings: the reset of each domain into the other, and the handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_stretch", "u_reset_ctrl.u_ring_reset_sync.second_stage", "u_mode_sync.request", "u_mode_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
gated_by = ["u_reset_ctrl.u_core_reset_sync.second_stage", "u_reset_ctrl.u_ring_reset_sync.second_stage", "u_reset_ctrl.core_stretch", "u_reset_ctrl.u_ring_reset_to_core.second_stage", "u_reset_ctrl.u_core_reset_to_ring.second_stage", "test_mode"]
reason = "toggle handshakes and reset copies, each through a two-flop synchronizer whose stages the crossing resets clear"

# Held words of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_mode_sync.held_run", "u_status_sync.held_status"]
reason = "each word is held while its request is in flight and taken only when the synchronized request toggles"

# Reserved command bits
[[allow]]
what = "unread_input"
names = ["cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "command bits 27:2 are reserved and ignored, as the interface specification states"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
