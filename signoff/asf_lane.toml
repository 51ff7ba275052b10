include = "signoff/asf_lane.limits.toml"
design = "designs/asf_lane.json"

[files]
synth = "build/synth-asf_lane/netlist.v"
def = "build/asf_lane/final.def"
gds = "build/asf_lane/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/asf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asf_lane.sdc"]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------
# Beats, seed writes, configuration and the partition reset come from top
# registers placed at the pins.
[[timing.port]]
name = ["beat_valid", "beat_data*", "seed_*", "cfg_enable", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The candidate bus leaves from a register and has 300 ps inside the lane.
[[timing.port]]
name = ["cand_valid", "cand_data*"]
modes = ["func"]
output_ns = [0.0, 0.609]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The ready comes from verify's holding register through the top.
[[timing.port]]
name = ["cand_ready", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["beat_ready", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The clock pin is held to the same driver as the data pins.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
#  Scan and structure
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["beat_data[40]", "beat_data[41]", "beat_data[42]", "beat_data[43]"]
reason = "position[3:0] of a lane beat is always zero, because the top drops any beat whose position is not a multiple of 16"

# The bench simulates the whole slice, so it needs every memory's model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
