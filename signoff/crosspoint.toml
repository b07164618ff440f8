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
