include = "signoff/asf_top.limits.toml"
design = "designs/asf_top.json"

[files]
synth = "build/synth-asf_top/netlist.v"
def = "build/asf_top/placed.def"

[[macro]]
name = "asf_lane"
lef = "build/asf_top/views/asf_lane.lef"
lib = { slow = "build/asf_top/views/asf_lane_slow.lib", fast = "build/asf_top/views/asf_lane_fast.lib" }

[[macro]]
name = "asf_verify"
lef = "build/asf_top/views/asf_verify.lef"
lib = { slow = "build/asf_top/views/asf_verify_slow.lib", fast = "build/asf_top/views/asf_verify_fast.lib" }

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
