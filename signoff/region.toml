# ============================================================================
# region.toml  Sign-off configuration of the region top
# ============================================================================

include = "signoff/region.limits.toml"
design  = "designs/region.json"
patience = 4

# The routed crosspoint's views; -D crosspoint_views=build/flow/crosspoint/tree_views
# times the region against the early views instead.
[vars]
crosspoint_views = "build/flow/crosspoint/views"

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

# The region routes against its copy of the routed crosspoint's LEF, whose
# obstructions are clipped to the outline.
[[macro]]
name = "crosspoint"
lef  = "build/flow/region/partition/crosspoint.lef"
gds  = "build/flow/crosspoint/results/asap7/crosspoint/base/6_final.gds"
lib  = { slow = "$crosspoint_views/crosspoint_slow.lib", fast = "$crosspoint_views/crosspoint_fast.lib", typical = "$crosspoint_views/crosspoint_typical.lib" }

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

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["hrdata[6]", "hrdata[7]", "hrdata[9]", "hrdata[10]", "hrdata[11]", "hrdata[12]", "hrdata[13]",
          "hrdata[14]", "hrdata[15]", "hrdata[16]", "hrdata[17]", "hrdata[19]", "hrdata[21]", "hrdata[23]",
          "hrdata[24]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "bits that no register of the map uses read as zero"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
          "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]",
          "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst", "hprot"]
reason = "registers are word-wide in a 4 KB window that hsel selects; bursts, protection and the sequential bit of htrans do not change an access"

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_*_crossing.request", "u_registers.u_*_crossing.acknowledge"]
reason = "four-phase handshakes between clk and hclk, each request and acknowledge into a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_*_crossing.held_data"]
to     = ["u_registers.u_*_crossing.dest_data"]
reason = "the source holds the value until the acknowledge returns, and the destination loads it once the request has passed its sync_bit"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn", "north_rst_n", "south_rst_n", "east_rst_n", "west_rst_n"]
to     = ["u_region_reset_sync.*", "u_registers.u_*_reset_sync.*", "u_edge_in_*.u_reset_sync.*"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a reset_sync in every top domain that it reaches"

[[crossing]]
scheme = "other"
from   = ["rst_n", "north_rst_n", "south_rst_n", "east_rst_n", "west_rst_n"]
to     = ["u_xp_*.rst_n", "u_xp_*.outer_rst_n", "u_xp_*.east_rst_n", "u_xp_*.west_rst_n"]
modes  = ["func"]
reason = "raw resets enter the crosspoints, which release them through their own reset_sync cells, judged by the crosspoint's crossings check"

[[crossing]]
scheme = "other"
from   = ["u_edge_in_*.flit_out_*"]
to     = ["u_xp_*.west_rx_*", "u_xp_*.east_rx_*"]
reason = "flits from the edge stations enter the crosspoint's write side on their own row clock; the view also checks them against clk for the pair bypass, which the tied pair strap keeps off on the region edge"

[[crossing]]
scheme = "static"
from   = ["region_x", "region_y"]
reason = "region position straps are tied by the integrator and never change while a clock runs"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops after synthesis and stitched after placement, and the RTL ties the top's scan_out bits low"

# ============================================================================
# Supply bumps
# ============================================================================
# Generated by scripts/bump_sources.tcl from the region floorplan: each rail's
# bumps 50 um apart on its M8 and M9 straps.
[power]
sources.VDD = [["M9", 8.200, 8.200], ["M9", 8.200, 58.200], ["M9", 8.200, 108.200], ["M9", 8.200, 158.200], ["M9", 8.200, 208.200], ["M9", 8.200, 258.200], ["M9", 58.200, 8.200], ["M9", 58.200, 58.200], ["M9", 58.200, 108.200], ["M9", 58.200, 158.200], ["M9", 58.200, 208.200], ["M9", 58.200, 258.200], ["M9", 108.200, 8.200], ["M9", 108.200, 58.200], ["M9", 108.200, 108.200], ["M9", 108.200, 158.200], ["M9", 108.200, 208.200], ["M9", 108.200, 258.200], ["M9", 158.200, 8.200], ["M9", 158.200, 58.200], ["M9", 158.200, 108.200], ["M9", 158.200, 158.200], ["M9", 158.200, 208.200], ["M9", 158.200, 258.200], ["M9", 208.200, 8.200], ["M9", 208.200, 58.200], ["M9", 208.200, 108.200], ["M9", 208.200, 158.200], ["M9", 208.200, 208.200], ["M9", 208.200, 258.200], ["M9", 258.200, 8.200], ["M9", 258.200, 58.200], ["M9", 258.200, 108.200], ["M9", 258.200, 158.200], ["M9", 258.200, 208.200], ["M9", 258.200, 258.200], ["M9", 308.200, 8.200], ["M9", 308.200, 58.200], ["M9", 308.200, 108.200], ["M9", 308.200, 158.200], ["M9", 308.200, 208.200], ["M9", 308.200, 258.200]]
sources.VSS = [["M9", 30.000, 30.000], ["M9", 30.000, 80.000], ["M9", 30.000, 130.000], ["M9", 30.000, 180.000], ["M9", 30.000, 230.000], ["M9", 30.000, 280.000], ["M9", 80.000, 30.000], ["M9", 80.000, 80.000], ["M9", 80.000, 130.000], ["M9", 80.000, 180.000], ["M9", 80.000, 230.000], ["M9", 80.000, 280.000], ["M9", 130.000, 30.000], ["M9", 130.000, 80.000], ["M9", 130.000, 130.000], ["M9", 130.000, 180.000], ["M9", 130.000, 230.000], ["M9", 130.000, 280.000], ["M9", 180.000, 30.000], ["M9", 180.000, 80.000], ["M9", 180.000, 130.000], ["M9", 180.000, 180.000], ["M9", 180.000, 230.000], ["M9", 180.000, 280.000], ["M9", 230.000, 30.000], ["M9", 230.000, 80.000], ["M9", 230.000, 130.000], ["M9", 230.000, 180.000], ["M9", 230.000, 230.000], ["M9", 230.000, 280.000], ["M9", 280.000, 30.000], ["M9", 280.000, 80.000], ["M9", 280.000, 130.000], ["M9", 280.000, 180.000], ["M9", 280.000, 230.000], ["M9", 280.000, 280.000]]
