# Soapberry-TC M32 ECO 1 sign-off configuration

include = ["signoff/soapberry_tc_m32_eco1.limits.toml", "signoff/power_sources_m32.toml"]
design = "design_m32_eco1.json"
# The RTL comparison's second proof pass needs about 9 minutes of one core
# on the doubled multiplier array, over its 6-minute limit at patience 3, so
# the derivative's tools get ten times their default time.
patience = 10

# The frozen routed layout that the ECO starts from
[frozen]
start = "build/m32/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The frozen cones' gates that only the changed registers read, removed as dead
except = ["u_ring._140_", "u_ring._141_", "u_sequencer._256_"]
reason = "each is a gate of the frozen fan-in cone of u_sequencer.error or u_ring.low_nibble[0] that nothing else reads; the ECO moves the new cones in and removes these as dead (run eco1-m32-1)"

# The ECO's own targets
# The patch adds 11 cells and leaves 3 dead (run eco1-m32-1). It changes the
# pins of 38 nets, and the router may move a few neighbours.
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

[files]
synth = "build/m32/eco1/synth/soapberry_tc.v"
def = "build/m32/eco1/pnr/final.def"
gds = "build/m32/eco1/pnr/final.gds"

# Functional mode, scan and test inputs held off
[[mode]]
name = "func"
sdc = ["constraints/soapberry_tc.func.sdc"]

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

# Directed runs: the last accumulator slot, and exact pass timing
[[extra_bench]]
top = "soapberry_tc_directed_tb"
files = ["build/eco1/src/tb/tc_bench_pkg.sv", "build/eco1/src/tb/fakeram_256x64.v", "build/eco1/src/tb/fakeregfile_128x64.v", "build/eco1/src/tb/soapberry_tc_directed_tb.sv"]
plusargs = ["+test=low_slot", "+test=timing"]
defines = { SOAPBERRY_TC_MULTS = 32 }
timescale = "1ns/1ps"
