# The verify partition at the 1.2 GHz grade (833 ps): the same layout, its
# constraints at the grade's period and port budgets.
include = ["signoff/asf_verify.limits.toml", "signoff/asf_verify.common.toml"]
design = "designs/asf_verify-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/asf_verify.sdc"]
vars = { ASF_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_verify.sdc"]
vars = { ASF_GRADE = "1200" }

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------
# Budgets from flat timing at 833 ps, as in the partition's constraints for
# this grade.
[[timing.port]]
name = ["cand*_valid", "cand*_data*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cand*_ready"
modes = ["func"]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.24]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["stat_*", "engine_count*"]
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
