# The ECO'd lane at 1.1 GHz (909 ps): release 1.5's layout with the
# stall count change in metal.
include = ["signoff/asf_lane.limits.toml", "signoff/asf_lane-eco.common.toml"]
name = "asf_lane-eco"
design = "designs/asf_lane-eco.json"

[[mode]]
name = "func"
sdc = ["constraints/asf_lane.sdc"]
vars = { ASF_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_lane.sdc"]
vars = { ASF_GRADE = "1100" }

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
