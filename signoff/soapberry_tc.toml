# Soapberry-TC sign-off configuration

include = ["signoff/soapberry_tc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/soapberry_tc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
