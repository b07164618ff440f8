# ============================================================================
# crosspoint.toml  Sign-off configuration of the crosspoint partition
# ============================================================================

include = "signoff/crosspoint.limits.toml"
design  = "designs/crosspoint.json"
patience = 4

[files]
synth = "build/flow/crosspoint/results/asap7/crosspoint/base/1_2_yosys.v"
odb   = "build/flow/crosspoint/results/asap7/crosspoint/base/6_final.odb"
gds   = "build/flow/crosspoint/results/asap7/crosspoint/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/crosspoint.sdc"]
vars = { CROSSPOINT_MODE = "func" }

[[mode]]
name = "func_pair"
sdc  = ["constraints/crosspoint.sdc"]
vars = { CROSSPOINT_MODE = "func_pair" }

[[mode]]
name = "shift"
sdc  = ["constraints/crosspoint.sdc"]
vars = { CROSSPOINT_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ============================================================================
# Partition port budgets
# ============================================================================
# Inputs feed the bypass and the write pointers directly, so they keep 550 ps
# inside; outputs leave a flop and need only 250 ps (Physical Design Plan,
# section 10).
[[timing.port]]
name      = "*"
modes     = ["func", "func_pair"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
