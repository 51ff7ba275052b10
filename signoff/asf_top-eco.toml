# The ECO'd slice at 1.1 GHz (909 ps): release 1.5's layout with the
# version change in metal, the ECO'd lane and verify's release views. Its
# partitions' sign-off runs are asf_lane-eco and asf_verify.
include = ["signoff/asf_top.limits.toml", "signoff/asf_top-eco.common.toml"]
name = "asf_top-eco"
design = "designs/asf_top-eco.json"

[[macro]]
name = "asf_lane"
lef = "build/eco/asf_top/views/asf_lane.lef"
gds = "build/eco/asf_lane/final.gds"
lib = { slow = "build/eco/asf_top/views/asf_lane_slow.lib", typical = "build/eco/asf_top/views/asf_lane_typical.lib", fast = "build/eco/asf_top/views/asf_lane_fast.lib" }
report = "build/signoff/asf_lane-eco/report.json"

[[macro]]
name = "asf_verify"
lef = "build/asf_top/views/asf_verify.lef"
gds = "build/asf_verify/final.gds"
lib = { slow = "build/asf_top/views/asf_verify_slow.lib", typical = "build/asf_top/views/asf_verify_typical.lib", fast = "build/asf_top/views/asf_verify_fast.lib" }
report = "build/signoff/asf_verify/report.json"

[[mode]]
name = "func"
sdc = ["constraints/asf_top.sdc"]
vars = { ASF_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_top.sdc"]
vars = { ASF_GRADE = "1100" }
