include = "signoff/asf_top.limits.toml"
design = "designs/asf_top.json"

[files]
synth = "build/synth-asf_top/netlist.v"
def = "build/asf_top/final.def"
gds = "build/asf_top/final.gds"

[[macro]]
name = "asf_lane"
lef = "build/asf_top/views/asf_lane.lef"
gds = "build/asf_lane/final.gds"
lib = { slow = "build/asf_top/views/asf_lane_slow.lib", typical = "build/asf_top/views/asf_lane_typical.lib", fast = "build/asf_top/views/asf_lane_fast.lib" }

[[macro]]
name = "asf_verify"
lef = "build/asf_top/views/asf_verify.lef"
gds = "build/asf_verify/final.gds"
lib = { slow = "build/asf_top/views/asf_verify_slow.lib", typical = "build/asf_top/views/asf_verify_typical.lib", fast = "build/asf_top/views/asf_verify_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/asf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asf_top.sdc"]

# ----------------------------------------------------------------------------
#  Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports idle in functional mode and are timed like the other core ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls take the same driver as the data pins.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift mode every other port is held to the shift budget of the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
