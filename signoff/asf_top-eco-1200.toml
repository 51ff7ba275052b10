# The ECO'd slice at the 1.2 GHz grade (833 ps): the same changed layout
# and views, its constraints at the grade's period. Its partitions' sign-off
# runs are asf_lane-eco-1200 and asf_verify-1200.
include = ["signoff/asf_top.limits.toml", "signoff/asf_top-eco.common.toml"]
name = "asf_top-eco-1200"
design = "designs/asf_top-eco-1200.json"

[[macro]]
name = "asf_lane"
lef = "build/eco/asf_top/views/asf_lane.lef"
gds = "build/eco/asf_lane/final.gds"
lib = { slow = "build/eco/asf_top/views/asf_lane_slow.lib", typical = "build/eco/asf_top/views/asf_lane_typical.lib", fast = "build/eco/asf_top/views/asf_lane_fast.lib" }
report = "build/signoff/asf_lane-eco-1200/report.json"

[[macro]]
name = "asf_verify"
lef = "build/asf_top/views/asf_verify.lef"
gds = "build/asf_verify/final.gds"
lib = { slow = "build/asf_top/views/asf_verify_slow.lib", typical = "build/asf_top/views/asf_verify_typical.lib", fast = "build/asf_top/views/asf_verify_fast.lib" }
report = "build/signoff/asf_verify-1200/report.json"

[[mode]]
name = "func"
sdc = ["constraints/asf_top.sdc"]
vars = { ASF_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_top.sdc"]
vars = { ASF_GRADE = "1200" }
