# ============================================================================
# region.toml  Sign-off configuration of the region top
# ============================================================================

include = "signoff/region.limits.toml"
design  = "designs/region.json"
patience = 4

[files]
synth = "build/flow/region/results/asap7/region/base/1_2_yosys.v"
odb   = "build/flow/region/results/asap7/region/base/6_final.odb"
gds   = "build/flow/region/results/asap7/region/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/region.sdc"]
vars = { REGION_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/region.sdc"]
vars = { REGION_MODE = "shift" }

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "crosspoint"
lef  = "build/flow/crosspoint/abstract/crosspoint.lef"
gds  = "build/flow/crosspoint/results/asap7/crosspoint/base/6_final.gds"
lib  = { slow = "build/flow/crosspoint/abstract/crosspoint_slow.lib", fast = "build/flow/crosspoint/abstract/crosspoint_fast.lib", typical = "build/flow/crosspoint/abstract/crosspoint_typical.lib" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name   = ["clk*", "hclk", "*rst_n", "hresetn", "region_*", "scan_en", "scan_mode"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
