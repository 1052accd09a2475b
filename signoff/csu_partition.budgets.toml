# ----------------------------------------------------------------------------
# csu_partition.budgets.toml : partition port budgets from the top's
# ----------------------------------------------------------------------------
# Each budget is the top's own part of the period plus 25 ps of skew between
# top and partition registers, as derived in constraints/csu_partition_func.sdc.

# ============================================================================
# func
# ============================================================================
[[timing.port]]
name      = ["engine_*"]
modes     = ["func"]
input_ns  = [-0.025, 0.470]
output_ns = [-0.025, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["hint_*", "config_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [-0.025, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["spill_grant", "fill_*"]
modes     = ["func"]
input_ns  = [-0.025, 0.230]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["spill_*"]
modes     = ["func"]
output_ns = [-0.025, 0.230]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["status_*"]
modes     = ["func"]
output_ns = [-0.025, 0.220]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [-0.025, 0.870]
output_ns = [-0.025, 0.870]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

# ============================================================================
# shift
# ============================================================================
[[timing.port]]
name      = ["engine_*"]
modes     = ["shift"]
input_ns  = [-0.025, 4.070]
output_ns = [-0.025, 4.070]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["hint_*", "config_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [-0.025, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["spill_grant", "fill_*"]
modes     = ["shift"]
input_ns  = [-0.025, 0.230]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["spill_*"]
modes     = ["shift"]
output_ns = [-0.025, 0.230]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["status_*"]
modes     = ["shift"]
output_ns = [-0.025, 0.220]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [-0.025, 4.470]
output_ns = [-0.025, 4.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0
against   = "mean"

# ============================================================================
# Clock port
# ============================================================================
[[timing.port]]
name    = ["core_clk"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "mean"
