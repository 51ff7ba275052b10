# The ECO'd lane at the 1.2 GHz grade (833 ps): the same changed layout,
# its constraints at the grade's period and port budgets.
include = ["signoff/asf_lane.limits.toml", "signoff/asf_lane-eco.common.toml"]
name = "asf_lane-eco-1200"
design = "designs/asf_lane-eco-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/asf_lane.sdc"]
vars = { ASF_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_lane.sdc"]
vars = { ASF_GRADE = "1200" }

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------
# Budgets from flat timing at 833 ps, as in the partition's constraints for
# this grade.
[[timing.port]]
name = "beat_valid"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat_data*"
modes = ["func"]
input_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_enable"
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat_ready"
modes = ["func"]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The candidate bus leaves from a register and crosses the top to verify.
[[timing.port]]
name = ["cand_valid", "cand_data*"]
modes = ["func"]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The ready comes from verify's holding register through the top.
[[timing.port]]
name = "cand_ready"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
