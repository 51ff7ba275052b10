# The verify partition at 1.1 GHz (909 ps), as specified.
include = ["signoff/asf_verify.limits.toml", "signoff/asf_verify.common.toml"]
design = "designs/asf_verify.json"

[[mode]]
name = "func"
sdc = ["constraints/asf_verify.sdc"]
vars = { ASF_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/asf_verify.sdc"]
vars = { ASF_GRADE = "1100" }

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------
# Budgets from flat timing, as in the partition's constraints.
[[timing.port]]
name = ["cand*_valid", "cand*_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cand*_ready"
modes = ["func"]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["stat_*", "engine_count*"]
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
