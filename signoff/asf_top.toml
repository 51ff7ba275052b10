# The slice at 1.1 GHz (909 ps), as specified. Its partitions' sign-off
# runs at this grade are those of asf_lane and asf_verify.
include = ["signoff/asf_top.limits.toml", "signoff/asf_top.common.toml"]
design = "designs/asf_top.json"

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

[[mode]]
name = "func"
sdc = ["constraints/asf_top.sdc"]
vars = { ASF_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_top.sdc"]
vars = { ASF_GRADE = "1100" }
