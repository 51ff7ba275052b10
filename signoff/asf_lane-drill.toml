# Drilled lane of the metal-only ECO drill, against the released base
include = "signoff/asf_lane.limits.toml"
name = "asf_lane-drill"
design = "designs/asf_lane.json"

# The build folder of the base layouts (make eco-drill passes it)
[vars]
base = "build"

# The drilled netlist is compared with the mapping's own ECO netlist.
[files]
synth = "build/drill/asf_lane/map/eco.v"
def = "build/drill/asf_lane/final.def"
gds = "build/drill/asf_lane/final.gds"

[frozen]
start = "$base/asf_lane/final.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "a metal-only change reconnects spare cells and reroutes their nets alone"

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
# Budgets from flat timing, as in the partition's constraints.
[[timing.port]]
name = "beat_valid"
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat_data*"
modes = ["func"]
input_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_enable"
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat_ready"
modes = ["func"]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The candidate bus leaves from a register and crosses the top to verify.
[[timing.port]]
name = ["cand_valid", "cand_data*"]
modes = ["func"]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The ready comes from verify's holding register through the top.
[[timing.port]]
name = "cand_ready"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports carry no data while scan_en is low.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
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
