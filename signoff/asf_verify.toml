include = "signoff/asf_verify.limits.toml"
design = "designs/asf_verify.json"

[files]
synth = "build/synth-asf_verify/netlist.v"
def = "build/asf_verify/placed.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/asf_verify.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asf_verify.sdc"]
