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
