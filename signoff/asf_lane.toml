include = "signoff/asf_lane.limits.toml"
design = "designs/asf_lane.json"

[files]
synth = "build/synth-asf_lane/netlist.v"
def = "build/asf_lane/placed.def"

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
