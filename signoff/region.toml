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
# Bench runs beyond the design's
# ============================================================================
# The design's bench holds twelve runs at most. These run the same bench for
# each reset alone with an access in its first cycle, rst_n across the window
# handshake, the read order after rst_n, the concurrent requests of the
# interface, the device bypass and windows of one credit.
[[extra_bench]]
top      = "region_tb"
files    = ["tb/router_model.sv",
           "tb/clock_source.sv",
           "tb/link_source.sv",
           "tb/link_sink.sv",
           "tb/ahb_master.sv",
           "tb/region_tb.sv"]
plusargs = ["+test=reset_alone +reset=rst_n", "+test=reset_alone +reset=north", "+test=reset_alone +reset=south",
            "+test=reset_alone +reset=east", "+test=reset_alone +reset=west", "+test=window_reset",
            "+test=read_order", "+test=concurrent", "+test=device_latency",
            "+test=window_one +written=0", "+test=window_one +written=1"]

# ============================================================================
# Faults
# ============================================================================
# Each puts back a fault of release 1.1 that the bench must find.
[[fault]]
patch = "tests/cases/window_zero_stored.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/id_revision.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/ack_at_drain_end.patch"
fails = "bench:run/test=freq_change"

[[fault]]
patch = "tests/cases/reload_request_lost.patch"
fails = "bench:run/test=freq_change"

# Read data that is not 0 outside the data phase of a read, as the Interface,
# section 5.1 forbids. The AHB master's monitor fails every run on it.
[[fault]]
patch = "tests/cases/hrdata_ones_outside_read.patch"
fails = "bench:run/test=registers"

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
names  = ["hrdata[6]", "hrdata[7]", "hrdata[8]", "hrdata[10]", "hrdata[11]", "hrdata[12]", "hrdata[13]",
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
# bumps 50 um apart, each a 16 um pad given as points along the M9 straps of
# its rail beneath it.
[power]
sources.VDD = [
  ["M9", 20.000, 18.000], ["M9", 20.000, 20.000], ["M9", 20.000, 22.000], ["M9", 20.000, 24.000],
  ["M9", 20.000, 26.000], ["M9", 20.000, 28.000], ["M9", 20.000, 30.000], ["M9", 20.000, 32.000],
  ["M9", 26.000, 18.000], ["M9", 26.000, 20.000], ["M9", 26.000, 22.000], ["M9", 26.000, 24.000],
  ["M9", 26.000, 26.000], ["M9", 26.000, 28.000], ["M9", 26.000, 30.000], ["M9", 26.000, 32.000],
  ["M9", 32.000, 18.000], ["M9", 32.000, 20.000], ["M9", 32.000, 22.000], ["M9", 32.000, 24.000],
  ["M9", 32.000, 26.000], ["M9", 32.000, 28.000], ["M9", 32.000, 30.000], ["M9", 32.000, 32.000],
  ["M9", 20.000, 68.000], ["M9", 20.000, 70.000], ["M9", 20.000, 72.000], ["M9", 20.000, 74.000],
  ["M9", 20.000, 76.000], ["M9", 20.000, 78.000], ["M9", 20.000, 80.000], ["M9", 20.000, 82.000],
  ["M9", 26.000, 68.000], ["M9", 26.000, 70.000], ["M9", 26.000, 72.000], ["M9", 26.000, 74.000],
  ["M9", 26.000, 76.000], ["M9", 26.000, 78.000], ["M9", 26.000, 80.000], ["M9", 26.000, 82.000],
  ["M9", 32.000, 68.000], ["M9", 32.000, 70.000], ["M9", 32.000, 72.000], ["M9", 32.000, 74.000],
  ["M9", 32.000, 76.000], ["M9", 32.000, 78.000], ["M9", 32.000, 80.000], ["M9", 32.000, 82.000],
  ["M9", 20.000, 118.000], ["M9", 20.000, 120.000], ["M9", 20.000, 122.000], ["M9", 20.000, 124.000],
  ["M9", 20.000, 126.000], ["M9", 20.000, 128.000], ["M9", 20.000, 130.000], ["M9", 20.000, 132.000],
  ["M9", 26.000, 118.000], ["M9", 26.000, 120.000], ["M9", 26.000, 122.000], ["M9", 26.000, 124.000],
  ["M9", 26.000, 126.000], ["M9", 26.000, 128.000], ["M9", 26.000, 130.000], ["M9", 26.000, 132.000],
  ["M9", 32.000, 118.000], ["M9", 32.000, 120.000], ["M9", 32.000, 122.000], ["M9", 32.000, 124.000],
  ["M9", 32.000, 126.000], ["M9", 32.000, 128.000], ["M9", 32.000, 130.000], ["M9", 32.000, 132.000],
  ["M9", 20.000, 168.000], ["M9", 20.000, 170.000], ["M9", 20.000, 172.000], ["M9", 20.000, 174.000],
  ["M9", 20.000, 176.000], ["M9", 20.000, 178.000], ["M9", 20.000, 180.000], ["M9", 20.000, 182.000],
  ["M9", 26.000, 168.000], ["M9", 26.000, 170.000], ["M9", 26.000, 172.000], ["M9", 26.000, 174.000],
  ["M9", 26.000, 176.000], ["M9", 26.000, 178.000], ["M9", 26.000, 180.000], ["M9", 26.000, 182.000],
  ["M9", 32.000, 168.000], ["M9", 32.000, 170.000], ["M9", 32.000, 172.000], ["M9", 32.000, 174.000],
  ["M9", 32.000, 176.000], ["M9", 32.000, 178.000], ["M9", 32.000, 180.000], ["M9", 32.000, 182.000],
  ["M9", 20.000, 218.000], ["M9", 20.000, 220.000], ["M9", 20.000, 222.000], ["M9", 20.000, 224.000],
  ["M9", 20.000, 226.000], ["M9", 20.000, 228.000], ["M9", 20.000, 230.000], ["M9", 20.000, 232.000],
  ["M9", 26.000, 218.000], ["M9", 26.000, 220.000], ["M9", 26.000, 222.000], ["M9", 26.000, 224.000],
  ["M9", 26.000, 226.000], ["M9", 26.000, 228.000], ["M9", 26.000, 230.000], ["M9", 26.000, 232.000],
  ["M9", 32.000, 218.000], ["M9", 32.000, 220.000], ["M9", 32.000, 222.000], ["M9", 32.000, 224.000],
  ["M9", 32.000, 226.000], ["M9", 32.000, 228.000], ["M9", 32.000, 230.000], ["M9", 32.000, 232.000],
  ["M9", 68.000, 18.000], ["M9", 68.000, 20.000], ["M9", 68.000, 22.000], ["M9", 68.000, 24.000],
  ["M9", 68.000, 26.000], ["M9", 68.000, 28.000], ["M9", 68.000, 30.000], ["M9", 68.000, 32.000],
  ["M9", 74.000, 18.000], ["M9", 74.000, 20.000], ["M9", 74.000, 22.000], ["M9", 74.000, 24.000],
  ["M9", 74.000, 26.000], ["M9", 74.000, 28.000], ["M9", 74.000, 30.000], ["M9", 74.000, 32.000],
  ["M9", 80.000, 18.000], ["M9", 80.000, 20.000], ["M9", 80.000, 22.000], ["M9", 80.000, 24.000],
  ["M9", 80.000, 26.000], ["M9", 80.000, 28.000], ["M9", 80.000, 30.000], ["M9", 80.000, 32.000],
  ["M9", 68.000, 68.000], ["M9", 68.000, 70.000], ["M9", 68.000, 72.000], ["M9", 68.000, 74.000],
  ["M9", 68.000, 76.000], ["M9", 68.000, 78.000], ["M9", 68.000, 80.000], ["M9", 68.000, 82.000],
  ["M9", 74.000, 68.000], ["M9", 74.000, 70.000], ["M9", 74.000, 72.000], ["M9", 74.000, 74.000],
  ["M9", 74.000, 76.000], ["M9", 74.000, 78.000], ["M9", 74.000, 80.000], ["M9", 74.000, 82.000],
  ["M9", 80.000, 68.000], ["M9", 80.000, 70.000], ["M9", 80.000, 72.000], ["M9", 80.000, 74.000],
  ["M9", 80.000, 76.000], ["M9", 80.000, 78.000], ["M9", 80.000, 80.000], ["M9", 80.000, 82.000],
  ["M9", 68.000, 118.000], ["M9", 68.000, 120.000], ["M9", 68.000, 122.000], ["M9", 68.000, 124.000],
  ["M9", 68.000, 126.000], ["M9", 68.000, 128.000], ["M9", 68.000, 130.000], ["M9", 68.000, 132.000],
  ["M9", 74.000, 118.000], ["M9", 74.000, 120.000], ["M9", 74.000, 122.000], ["M9", 74.000, 124.000],
  ["M9", 74.000, 126.000], ["M9", 74.000, 128.000], ["M9", 74.000, 130.000], ["M9", 74.000, 132.000],
  ["M9", 80.000, 118.000], ["M9", 80.000, 120.000], ["M9", 80.000, 122.000], ["M9", 80.000, 124.000],
  ["M9", 80.000, 126.000], ["M9", 80.000, 128.000], ["M9", 80.000, 130.000], ["M9", 80.000, 132.000],
  ["M9", 68.000, 168.000], ["M9", 68.000, 170.000], ["M9", 68.000, 172.000], ["M9", 68.000, 174.000],
  ["M9", 68.000, 176.000], ["M9", 68.000, 178.000], ["M9", 68.000, 180.000], ["M9", 68.000, 182.000],
  ["M9", 74.000, 168.000], ["M9", 74.000, 170.000], ["M9", 74.000, 172.000], ["M9", 74.000, 174.000],
  ["M9", 74.000, 176.000], ["M9", 74.000, 178.000], ["M9", 74.000, 180.000], ["M9", 74.000, 182.000],
  ["M9", 80.000, 168.000], ["M9", 80.000, 170.000], ["M9", 80.000, 172.000], ["M9", 80.000, 174.000],
  ["M9", 80.000, 176.000], ["M9", 80.000, 178.000], ["M9", 80.000, 180.000], ["M9", 80.000, 182.000],
  ["M9", 68.000, 218.000], ["M9", 68.000, 220.000], ["M9", 68.000, 222.000], ["M9", 68.000, 224.000],
  ["M9", 68.000, 226.000], ["M9", 68.000, 228.000], ["M9", 68.000, 230.000], ["M9", 68.000, 232.000],
  ["M9", 74.000, 218.000], ["M9", 74.000, 220.000], ["M9", 74.000, 222.000], ["M9", 74.000, 224.000],
  ["M9", 74.000, 226.000], ["M9", 74.000, 228.000], ["M9", 74.000, 230.000], ["M9", 74.000, 232.000],
  ["M9", 80.000, 218.000], ["M9", 80.000, 220.000], ["M9", 80.000, 222.000], ["M9", 80.000, 224.000],
  ["M9", 80.000, 226.000], ["M9", 80.000, 228.000], ["M9", 80.000, 230.000], ["M9", 80.000, 232.000],
  ["M9", 122.000, 18.000], ["M9", 122.000, 20.000], ["M9", 122.000, 22.000], ["M9", 122.000, 24.000],
  ["M9", 122.000, 26.000], ["M9", 122.000, 28.000], ["M9", 122.000, 30.000], ["M9", 122.000, 32.000],
  ["M9", 128.000, 18.000], ["M9", 128.000, 20.000], ["M9", 128.000, 22.000], ["M9", 128.000, 24.000],
  ["M9", 128.000, 26.000], ["M9", 128.000, 28.000], ["M9", 128.000, 30.000], ["M9", 128.000, 32.000],
  ["M9", 122.000, 68.000], ["M9", 122.000, 70.000], ["M9", 122.000, 72.000], ["M9", 122.000, 74.000],
  ["M9", 122.000, 76.000], ["M9", 122.000, 78.000], ["M9", 122.000, 80.000], ["M9", 122.000, 82.000],
  ["M9", 128.000, 68.000], ["M9", 128.000, 70.000], ["M9", 128.000, 72.000], ["M9", 128.000, 74.000],
  ["M9", 128.000, 76.000], ["M9", 128.000, 78.000], ["M9", 128.000, 80.000], ["M9", 128.000, 82.000],
  ["M9", 122.000, 118.000], ["M9", 122.000, 120.000], ["M9", 122.000, 122.000], ["M9", 122.000, 124.000],
  ["M9", 122.000, 126.000], ["M9", 122.000, 128.000], ["M9", 122.000, 130.000], ["M9", 122.000, 132.000],
  ["M9", 128.000, 118.000], ["M9", 128.000, 120.000], ["M9", 128.000, 122.000], ["M9", 128.000, 124.000],
  ["M9", 128.000, 126.000], ["M9", 128.000, 128.000], ["M9", 128.000, 130.000], ["M9", 128.000, 132.000],
  ["M9", 122.000, 168.000], ["M9", 122.000, 170.000], ["M9", 122.000, 172.000], ["M9", 122.000, 174.000],
  ["M9", 122.000, 176.000], ["M9", 122.000, 178.000], ["M9", 122.000, 180.000], ["M9", 122.000, 182.000],
  ["M9", 128.000, 168.000], ["M9", 128.000, 170.000], ["M9", 128.000, 172.000], ["M9", 128.000, 174.000],
  ["M9", 128.000, 176.000], ["M9", 128.000, 178.000], ["M9", 128.000, 180.000], ["M9", 128.000, 182.000],
  ["M9", 122.000, 218.000], ["M9", 122.000, 220.000], ["M9", 122.000, 222.000], ["M9", 122.000, 224.000],
  ["M9", 122.000, 226.000], ["M9", 122.000, 228.000], ["M9", 122.000, 230.000], ["M9", 122.000, 232.000],
  ["M9", 128.000, 218.000], ["M9", 128.000, 220.000], ["M9", 128.000, 222.000], ["M9", 128.000, 224.000],
  ["M9", 128.000, 226.000], ["M9", 128.000, 228.000], ["M9", 128.000, 230.000], ["M9", 128.000, 232.000],
  ["M9", 170.000, 18.000], ["M9", 170.000, 20.000], ["M9", 170.000, 22.000], ["M9", 170.000, 24.000],
  ["M9", 170.000, 26.000], ["M9", 170.000, 28.000], ["M9", 170.000, 30.000], ["M9", 170.000, 32.000],
  ["M9", 176.000, 18.000], ["M9", 176.000, 20.000], ["M9", 176.000, 22.000], ["M9", 176.000, 24.000],
  ["M9", 176.000, 26.000], ["M9", 176.000, 28.000], ["M9", 176.000, 30.000], ["M9", 176.000, 32.000],
  ["M9", 182.000, 18.000], ["M9", 182.000, 20.000], ["M9", 182.000, 22.000], ["M9", 182.000, 24.000],
  ["M9", 182.000, 26.000], ["M9", 182.000, 28.000], ["M9", 182.000, 30.000], ["M9", 182.000, 32.000],
  ["M9", 170.000, 68.000], ["M9", 170.000, 70.000], ["M9", 170.000, 72.000], ["M9", 170.000, 74.000],
  ["M9", 170.000, 76.000], ["M9", 170.000, 78.000], ["M9", 170.000, 80.000], ["M9", 170.000, 82.000],
  ["M9", 176.000, 68.000], ["M9", 176.000, 70.000], ["M9", 176.000, 72.000], ["M9", 176.000, 74.000],
  ["M9", 176.000, 76.000], ["M9", 176.000, 78.000], ["M9", 176.000, 80.000], ["M9", 176.000, 82.000],
  ["M9", 182.000, 68.000], ["M9", 182.000, 70.000], ["M9", 182.000, 72.000], ["M9", 182.000, 74.000],
  ["M9", 182.000, 76.000], ["M9", 182.000, 78.000], ["M9", 182.000, 80.000], ["M9", 182.000, 82.000],
  ["M9", 170.000, 118.000], ["M9", 170.000, 120.000], ["M9", 170.000, 122.000], ["M9", 170.000, 124.000],
  ["M9", 170.000, 126.000], ["M9", 170.000, 128.000], ["M9", 170.000, 130.000], ["M9", 170.000, 132.000],
  ["M9", 176.000, 118.000], ["M9", 176.000, 120.000], ["M9", 176.000, 122.000], ["M9", 176.000, 124.000],
  ["M9", 176.000, 126.000], ["M9", 176.000, 128.000], ["M9", 176.000, 130.000], ["M9", 176.000, 132.000],
  ["M9", 182.000, 118.000], ["M9", 182.000, 120.000], ["M9", 182.000, 122.000], ["M9", 182.000, 124.000],
  ["M9", 182.000, 126.000], ["M9", 182.000, 128.000], ["M9", 182.000, 130.000], ["M9", 182.000, 132.000],
  ["M9", 170.000, 168.000], ["M9", 170.000, 170.000], ["M9", 170.000, 172.000], ["M9", 170.000, 174.000],
  ["M9", 170.000, 176.000], ["M9", 170.000, 178.000], ["M9", 170.000, 180.000], ["M9", 170.000, 182.000],
  ["M9", 176.000, 168.000], ["M9", 176.000, 170.000], ["M9", 176.000, 172.000], ["M9", 176.000, 174.000],
  ["M9", 176.000, 176.000], ["M9", 176.000, 178.000], ["M9", 176.000, 180.000], ["M9", 176.000, 182.000],
  ["M9", 182.000, 168.000], ["M9", 182.000, 170.000], ["M9", 182.000, 172.000], ["M9", 182.000, 174.000],
  ["M9", 182.000, 176.000], ["M9", 182.000, 178.000], ["M9", 182.000, 180.000], ["M9", 182.000, 182.000],
  ["M9", 170.000, 218.000], ["M9", 170.000, 220.000], ["M9", 170.000, 222.000], ["M9", 170.000, 224.000],
  ["M9", 170.000, 226.000], ["M9", 170.000, 228.000], ["M9", 170.000, 230.000], ["M9", 170.000, 232.000],
  ["M9", 176.000, 218.000], ["M9", 176.000, 220.000], ["M9", 176.000, 222.000], ["M9", 176.000, 224.000],
  ["M9", 176.000, 226.000], ["M9", 176.000, 228.000], ["M9", 176.000, 230.000], ["M9", 176.000, 232.000],
  ["M9", 182.000, 218.000], ["M9", 182.000, 220.000], ["M9", 182.000, 222.000], ["M9", 182.000, 224.000],
  ["M9", 182.000, 226.000], ["M9", 182.000, 228.000], ["M9", 182.000, 230.000], ["M9", 182.000, 232.000],
  ["M9", 218.000, 18.000], ["M9", 218.000, 20.000], ["M9", 218.000, 22.000], ["M9", 218.000, 24.000],
  ["M9", 218.000, 26.000], ["M9", 218.000, 28.000], ["M9", 218.000, 30.000], ["M9", 218.000, 32.000],
  ["M9", 224.000, 18.000], ["M9", 224.000, 20.000], ["M9", 224.000, 22.000], ["M9", 224.000, 24.000],
  ["M9", 224.000, 26.000], ["M9", 224.000, 28.000], ["M9", 224.000, 30.000], ["M9", 224.000, 32.000],
  ["M9", 230.000, 18.000], ["M9", 230.000, 20.000], ["M9", 230.000, 22.000], ["M9", 230.000, 24.000],
  ["M9", 230.000, 26.000], ["M9", 230.000, 28.000], ["M9", 230.000, 30.000], ["M9", 230.000, 32.000],
  ["M9", 218.000, 68.000], ["M9", 218.000, 70.000], ["M9", 218.000, 72.000], ["M9", 218.000, 74.000],
  ["M9", 218.000, 76.000], ["M9", 218.000, 78.000], ["M9", 218.000, 80.000], ["M9", 218.000, 82.000],
  ["M9", 224.000, 68.000], ["M9", 224.000, 70.000], ["M9", 224.000, 72.000], ["M9", 224.000, 74.000],
  ["M9", 224.000, 76.000], ["M9", 224.000, 78.000], ["M9", 224.000, 80.000], ["M9", 224.000, 82.000],
  ["M9", 230.000, 68.000], ["M9", 230.000, 70.000], ["M9", 230.000, 72.000], ["M9", 230.000, 74.000],
  ["M9", 230.000, 76.000], ["M9", 230.000, 78.000], ["M9", 230.000, 80.000], ["M9", 230.000, 82.000],
  ["M9", 218.000, 118.000], ["M9", 218.000, 120.000], ["M9", 218.000, 122.000], ["M9", 218.000, 124.000],
  ["M9", 218.000, 126.000], ["M9", 218.000, 128.000], ["M9", 218.000, 130.000], ["M9", 218.000, 132.000],
  ["M9", 224.000, 118.000], ["M9", 224.000, 120.000], ["M9", 224.000, 122.000], ["M9", 224.000, 124.000],
  ["M9", 224.000, 126.000], ["M9", 224.000, 128.000], ["M9", 224.000, 130.000], ["M9", 224.000, 132.000],
  ["M9", 230.000, 118.000], ["M9", 230.000, 120.000], ["M9", 230.000, 122.000], ["M9", 230.000, 124.000],
  ["M9", 230.000, 126.000], ["M9", 230.000, 128.000], ["M9", 230.000, 130.000], ["M9", 230.000, 132.000],
  ["M9", 218.000, 168.000], ["M9", 218.000, 170.000], ["M9", 218.000, 172.000], ["M9", 218.000, 174.000],
  ["M9", 218.000, 176.000], ["M9", 218.000, 178.000], ["M9", 218.000, 180.000], ["M9", 218.000, 182.000],
  ["M9", 224.000, 168.000], ["M9", 224.000, 170.000], ["M9", 224.000, 172.000], ["M9", 224.000, 174.000],
  ["M9", 224.000, 176.000], ["M9", 224.000, 178.000], ["M9", 224.000, 180.000], ["M9", 224.000, 182.000],
  ["M9", 230.000, 168.000], ["M9", 230.000, 170.000], ["M9", 230.000, 172.000], ["M9", 230.000, 174.000],
  ["M9", 230.000, 176.000], ["M9", 230.000, 178.000], ["M9", 230.000, 180.000], ["M9", 230.000, 182.000],
  ["M9", 218.000, 218.000], ["M9", 218.000, 220.000], ["M9", 218.000, 222.000], ["M9", 218.000, 224.000],
  ["M9", 218.000, 226.000], ["M9", 218.000, 228.000], ["M9", 218.000, 230.000], ["M9", 218.000, 232.000],
  ["M9", 224.000, 218.000], ["M9", 224.000, 220.000], ["M9", 224.000, 222.000], ["M9", 224.000, 224.000],
  ["M9", 224.000, 226.000], ["M9", 224.000, 228.000], ["M9", 224.000, 230.000], ["M9", 224.000, 232.000],
  ["M9", 230.000, 218.000], ["M9", 230.000, 220.000], ["M9", 230.000, 222.000], ["M9", 230.000, 224.000],
  ["M9", 230.000, 226.000], ["M9", 230.000, 228.000], ["M9", 230.000, 230.000], ["M9", 230.000, 232.000],
  ["M9", 272.000, 18.000], ["M9", 272.000, 20.000], ["M9", 272.000, 22.000], ["M9", 272.000, 24.000],
  ["M9", 272.000, 26.000], ["M9", 272.000, 28.000], ["M9", 272.000, 30.000], ["M9", 272.000, 32.000],
  ["M9", 278.000, 18.000], ["M9", 278.000, 20.000], ["M9", 278.000, 22.000], ["M9", 278.000, 24.000],
  ["M9", 278.000, 26.000], ["M9", 278.000, 28.000], ["M9", 278.000, 30.000], ["M9", 278.000, 32.000],
  ["M9", 272.000, 68.000], ["M9", 272.000, 70.000], ["M9", 272.000, 72.000], ["M9", 272.000, 74.000],
  ["M9", 272.000, 76.000], ["M9", 272.000, 78.000], ["M9", 272.000, 80.000], ["M9", 272.000, 82.000],
  ["M9", 278.000, 68.000], ["M9", 278.000, 70.000], ["M9", 278.000, 72.000], ["M9", 278.000, 74.000],
  ["M9", 278.000, 76.000], ["M9", 278.000, 78.000], ["M9", 278.000, 80.000], ["M9", 278.000, 82.000],
  ["M9", 272.000, 118.000], ["M9", 272.000, 120.000], ["M9", 272.000, 122.000], ["M9", 272.000, 124.000],
  ["M9", 272.000, 126.000], ["M9", 272.000, 128.000], ["M9", 272.000, 130.000], ["M9", 272.000, 132.000],
  ["M9", 278.000, 118.000], ["M9", 278.000, 120.000], ["M9", 278.000, 122.000], ["M9", 278.000, 124.000],
  ["M9", 278.000, 126.000], ["M9", 278.000, 128.000], ["M9", 278.000, 130.000], ["M9", 278.000, 132.000],
  ["M9", 272.000, 168.000], ["M9", 272.000, 170.000], ["M9", 272.000, 172.000], ["M9", 272.000, 174.000],
  ["M9", 272.000, 176.000], ["M9", 272.000, 178.000], ["M9", 272.000, 180.000], ["M9", 272.000, 182.000],
  ["M9", 278.000, 168.000], ["M9", 278.000, 170.000], ["M9", 278.000, 172.000], ["M9", 278.000, 174.000],
  ["M9", 278.000, 176.000], ["M9", 278.000, 178.000], ["M9", 278.000, 180.000], ["M9", 278.000, 182.000],
  ["M9", 272.000, 218.000], ["M9", 272.000, 220.000], ["M9", 272.000, 222.000], ["M9", 272.000, 224.000],
  ["M9", 272.000, 226.000], ["M9", 272.000, 228.000], ["M9", 272.000, 230.000], ["M9", 272.000, 232.000],
  ["M9", 278.000, 218.000], ["M9", 278.000, 220.000], ["M9", 278.000, 222.000], ["M9", 278.000, 224.000],
  ["M9", 278.000, 226.000], ["M9", 278.000, 228.000], ["M9", 278.000, 230.000], ["M9", 278.000, 232.000]
]
sources.VSS = [
  ["M9", 47.000, 43.000], ["M9", 47.000, 45.000], ["M9", 47.000, 47.000], ["M9", 47.000, 49.000],
  ["M9", 47.000, 51.000], ["M9", 47.000, 53.000], ["M9", 47.000, 55.000], ["M9", 47.000, 57.000],
  ["M9", 53.000, 43.000], ["M9", 53.000, 45.000], ["M9", 53.000, 47.000], ["M9", 53.000, 49.000],
  ["M9", 53.000, 51.000], ["M9", 53.000, 53.000], ["M9", 53.000, 55.000], ["M9", 53.000, 57.000],
  ["M9", 47.000, 93.000], ["M9", 47.000, 95.000], ["M9", 47.000, 97.000], ["M9", 47.000, 99.000],
  ["M9", 47.000, 101.000], ["M9", 47.000, 103.000], ["M9", 47.000, 105.000], ["M9", 47.000, 107.000],
  ["M9", 53.000, 93.000], ["M9", 53.000, 95.000], ["M9", 53.000, 97.000], ["M9", 53.000, 99.000],
  ["M9", 53.000, 101.000], ["M9", 53.000, 103.000], ["M9", 53.000, 105.000], ["M9", 53.000, 107.000],
  ["M9", 47.000, 143.000], ["M9", 47.000, 145.000], ["M9", 47.000, 147.000], ["M9", 47.000, 149.000],
  ["M9", 47.000, 151.000], ["M9", 47.000, 153.000], ["M9", 47.000, 155.000], ["M9", 47.000, 157.000],
  ["M9", 53.000, 143.000], ["M9", 53.000, 145.000], ["M9", 53.000, 147.000], ["M9", 53.000, 149.000],
  ["M9", 53.000, 151.000], ["M9", 53.000, 153.000], ["M9", 53.000, 155.000], ["M9", 53.000, 157.000],
  ["M9", 47.000, 193.000], ["M9", 47.000, 195.000], ["M9", 47.000, 197.000], ["M9", 47.000, 199.000],
  ["M9", 47.000, 201.000], ["M9", 47.000, 203.000], ["M9", 47.000, 205.000], ["M9", 47.000, 207.000],
  ["M9", 53.000, 193.000], ["M9", 53.000, 195.000], ["M9", 53.000, 197.000], ["M9", 53.000, 199.000],
  ["M9", 53.000, 201.000], ["M9", 53.000, 203.000], ["M9", 53.000, 205.000], ["M9", 53.000, 207.000],
  ["M9", 47.000, 243.000], ["M9", 47.000, 245.000], ["M9", 47.000, 247.000], ["M9", 47.000, 249.000],
  ["M9", 47.000, 251.000], ["M9", 47.000, 253.000], ["M9", 47.000, 255.000], ["M9", 47.000, 257.000],
  ["M9", 53.000, 243.000], ["M9", 53.000, 245.000], ["M9", 53.000, 247.000], ["M9", 53.000, 249.000],
  ["M9", 53.000, 251.000], ["M9", 53.000, 253.000], ["M9", 53.000, 255.000], ["M9", 53.000, 257.000],
  ["M9", 101.000, 43.000], ["M9", 101.000, 45.000], ["M9", 101.000, 47.000], ["M9", 101.000, 49.000],
  ["M9", 101.000, 51.000], ["M9", 101.000, 53.000], ["M9", 101.000, 55.000], ["M9", 101.000, 57.000],
  ["M9", 107.000, 43.000], ["M9", 107.000, 45.000], ["M9", 107.000, 47.000], ["M9", 107.000, 49.000],
  ["M9", 107.000, 51.000], ["M9", 107.000, 53.000], ["M9", 107.000, 55.000], ["M9", 107.000, 57.000],
  ["M9", 95.000, 43.000], ["M9", 95.000, 45.000], ["M9", 95.000, 47.000], ["M9", 95.000, 49.000],
  ["M9", 95.000, 51.000], ["M9", 95.000, 53.000], ["M9", 95.000, 55.000], ["M9", 95.000, 57.000],
  ["M9", 101.000, 93.000], ["M9", 101.000, 95.000], ["M9", 101.000, 97.000], ["M9", 101.000, 99.000],
  ["M9", 101.000, 101.000], ["M9", 101.000, 103.000], ["M9", 101.000, 105.000], ["M9", 101.000, 107.000],
  ["M9", 107.000, 93.000], ["M9", 107.000, 95.000], ["M9", 107.000, 97.000], ["M9", 107.000, 99.000],
  ["M9", 107.000, 101.000], ["M9", 107.000, 103.000], ["M9", 107.000, 105.000], ["M9", 107.000, 107.000],
  ["M9", 95.000, 93.000], ["M9", 95.000, 95.000], ["M9", 95.000, 97.000], ["M9", 95.000, 99.000],
  ["M9", 95.000, 101.000], ["M9", 95.000, 103.000], ["M9", 95.000, 105.000], ["M9", 95.000, 107.000],
  ["M9", 101.000, 143.000], ["M9", 101.000, 145.000], ["M9", 101.000, 147.000], ["M9", 101.000, 149.000],
  ["M9", 101.000, 151.000], ["M9", 101.000, 153.000], ["M9", 101.000, 155.000], ["M9", 101.000, 157.000],
  ["M9", 107.000, 143.000], ["M9", 107.000, 145.000], ["M9", 107.000, 147.000], ["M9", 107.000, 149.000],
  ["M9", 107.000, 151.000], ["M9", 107.000, 153.000], ["M9", 107.000, 155.000], ["M9", 107.000, 157.000],
  ["M9", 95.000, 143.000], ["M9", 95.000, 145.000], ["M9", 95.000, 147.000], ["M9", 95.000, 149.000],
  ["M9", 95.000, 151.000], ["M9", 95.000, 153.000], ["M9", 95.000, 155.000], ["M9", 95.000, 157.000],
  ["M9", 101.000, 193.000], ["M9", 101.000, 195.000], ["M9", 101.000, 197.000], ["M9", 101.000, 199.000],
  ["M9", 101.000, 201.000], ["M9", 101.000, 203.000], ["M9", 101.000, 205.000], ["M9", 101.000, 207.000],
  ["M9", 107.000, 193.000], ["M9", 107.000, 195.000], ["M9", 107.000, 197.000], ["M9", 107.000, 199.000],
  ["M9", 107.000, 201.000], ["M9", 107.000, 203.000], ["M9", 107.000, 205.000], ["M9", 107.000, 207.000],
  ["M9", 95.000, 193.000], ["M9", 95.000, 195.000], ["M9", 95.000, 197.000], ["M9", 95.000, 199.000],
  ["M9", 95.000, 201.000], ["M9", 95.000, 203.000], ["M9", 95.000, 205.000], ["M9", 95.000, 207.000],
  ["M9", 101.000, 243.000], ["M9", 101.000, 245.000], ["M9", 101.000, 247.000], ["M9", 101.000, 249.000],
  ["M9", 101.000, 251.000], ["M9", 101.000, 253.000], ["M9", 101.000, 255.000], ["M9", 101.000, 257.000],
  ["M9", 107.000, 243.000], ["M9", 107.000, 245.000], ["M9", 107.000, 247.000], ["M9", 107.000, 249.000],
  ["M9", 107.000, 251.000], ["M9", 107.000, 253.000], ["M9", 107.000, 255.000], ["M9", 107.000, 257.000],
  ["M9", 95.000, 243.000], ["M9", 95.000, 245.000], ["M9", 95.000, 247.000], ["M9", 95.000, 249.000],
  ["M9", 95.000, 251.000], ["M9", 95.000, 253.000], ["M9", 95.000, 255.000], ["M9", 95.000, 257.000],
  ["M9", 143.000, 43.000], ["M9", 143.000, 45.000], ["M9", 143.000, 47.000], ["M9", 143.000, 49.000],
  ["M9", 143.000, 51.000], ["M9", 143.000, 53.000], ["M9", 143.000, 55.000], ["M9", 143.000, 57.000],
  ["M9", 149.000, 43.000], ["M9", 149.000, 45.000], ["M9", 149.000, 47.000], ["M9", 149.000, 49.000],
  ["M9", 149.000, 51.000], ["M9", 149.000, 53.000], ["M9", 149.000, 55.000], ["M9", 149.000, 57.000],
  ["M9", 155.000, 43.000], ["M9", 155.000, 45.000], ["M9", 155.000, 47.000], ["M9", 155.000, 49.000],
  ["M9", 155.000, 51.000], ["M9", 155.000, 53.000], ["M9", 155.000, 55.000], ["M9", 155.000, 57.000],
  ["M9", 143.000, 93.000], ["M9", 143.000, 95.000], ["M9", 143.000, 97.000], ["M9", 143.000, 99.000],
  ["M9", 143.000, 101.000], ["M9", 143.000, 103.000], ["M9", 143.000, 105.000], ["M9", 143.000, 107.000],
  ["M9", 149.000, 93.000], ["M9", 149.000, 95.000], ["M9", 149.000, 97.000], ["M9", 149.000, 99.000],
  ["M9", 149.000, 101.000], ["M9", 149.000, 103.000], ["M9", 149.000, 105.000], ["M9", 149.000, 107.000],
  ["M9", 155.000, 93.000], ["M9", 155.000, 95.000], ["M9", 155.000, 97.000], ["M9", 155.000, 99.000],
  ["M9", 155.000, 101.000], ["M9", 155.000, 103.000], ["M9", 155.000, 105.000], ["M9", 155.000, 107.000],
  ["M9", 143.000, 143.000], ["M9", 143.000, 145.000], ["M9", 143.000, 147.000], ["M9", 143.000, 149.000],
  ["M9", 143.000, 151.000], ["M9", 143.000, 153.000], ["M9", 143.000, 155.000], ["M9", 143.000, 157.000],
  ["M9", 149.000, 143.000], ["M9", 149.000, 145.000], ["M9", 149.000, 147.000], ["M9", 149.000, 149.000],
  ["M9", 149.000, 151.000], ["M9", 149.000, 153.000], ["M9", 149.000, 155.000], ["M9", 149.000, 157.000],
  ["M9", 155.000, 143.000], ["M9", 155.000, 145.000], ["M9", 155.000, 147.000], ["M9", 155.000, 149.000],
  ["M9", 155.000, 151.000], ["M9", 155.000, 153.000], ["M9", 155.000, 155.000], ["M9", 155.000, 157.000],
  ["M9", 143.000, 193.000], ["M9", 143.000, 195.000], ["M9", 143.000, 197.000], ["M9", 143.000, 199.000],
  ["M9", 143.000, 201.000], ["M9", 143.000, 203.000], ["M9", 143.000, 205.000], ["M9", 143.000, 207.000],
  ["M9", 149.000, 193.000], ["M9", 149.000, 195.000], ["M9", 149.000, 197.000], ["M9", 149.000, 199.000],
  ["M9", 149.000, 201.000], ["M9", 149.000, 203.000], ["M9", 149.000, 205.000], ["M9", 149.000, 207.000],
  ["M9", 155.000, 193.000], ["M9", 155.000, 195.000], ["M9", 155.000, 197.000], ["M9", 155.000, 199.000],
  ["M9", 155.000, 201.000], ["M9", 155.000, 203.000], ["M9", 155.000, 205.000], ["M9", 155.000, 207.000],
  ["M9", 143.000, 243.000], ["M9", 143.000, 245.000], ["M9", 143.000, 247.000], ["M9", 143.000, 249.000],
  ["M9", 143.000, 251.000], ["M9", 143.000, 253.000], ["M9", 143.000, 255.000], ["M9", 143.000, 257.000],
  ["M9", 149.000, 243.000], ["M9", 149.000, 245.000], ["M9", 149.000, 247.000], ["M9", 149.000, 249.000],
  ["M9", 149.000, 251.000], ["M9", 149.000, 253.000], ["M9", 149.000, 255.000], ["M9", 149.000, 257.000],
  ["M9", 155.000, 243.000], ["M9", 155.000, 245.000], ["M9", 155.000, 247.000], ["M9", 155.000, 249.000],
  ["M9", 155.000, 251.000], ["M9", 155.000, 253.000], ["M9", 155.000, 255.000], ["M9", 155.000, 257.000],
  ["M9", 197.000, 43.000], ["M9", 197.000, 45.000], ["M9", 197.000, 47.000], ["M9", 197.000, 49.000],
  ["M9", 197.000, 51.000], ["M9", 197.000, 53.000], ["M9", 197.000, 55.000], ["M9", 197.000, 57.000],
  ["M9", 203.000, 43.000], ["M9", 203.000, 45.000], ["M9", 203.000, 47.000], ["M9", 203.000, 49.000],
  ["M9", 203.000, 51.000], ["M9", 203.000, 53.000], ["M9", 203.000, 55.000], ["M9", 203.000, 57.000],
  ["M9", 197.000, 93.000], ["M9", 197.000, 95.000], ["M9", 197.000, 97.000], ["M9", 197.000, 99.000],
  ["M9", 197.000, 101.000], ["M9", 197.000, 103.000], ["M9", 197.000, 105.000], ["M9", 197.000, 107.000],
  ["M9", 203.000, 93.000], ["M9", 203.000, 95.000], ["M9", 203.000, 97.000], ["M9", 203.000, 99.000],
  ["M9", 203.000, 101.000], ["M9", 203.000, 103.000], ["M9", 203.000, 105.000], ["M9", 203.000, 107.000],
  ["M9", 197.000, 143.000], ["M9", 197.000, 145.000], ["M9", 197.000, 147.000], ["M9", 197.000, 149.000],
  ["M9", 197.000, 151.000], ["M9", 197.000, 153.000], ["M9", 197.000, 155.000], ["M9", 197.000, 157.000],
  ["M9", 203.000, 143.000], ["M9", 203.000, 145.000], ["M9", 203.000, 147.000], ["M9", 203.000, 149.000],
  ["M9", 203.000, 151.000], ["M9", 203.000, 153.000], ["M9", 203.000, 155.000], ["M9", 203.000, 157.000],
  ["M9", 197.000, 193.000], ["M9", 197.000, 195.000], ["M9", 197.000, 197.000], ["M9", 197.000, 199.000],
  ["M9", 197.000, 201.000], ["M9", 197.000, 203.000], ["M9", 197.000, 205.000], ["M9", 197.000, 207.000],
  ["M9", 203.000, 193.000], ["M9", 203.000, 195.000], ["M9", 203.000, 197.000], ["M9", 203.000, 199.000],
  ["M9", 203.000, 201.000], ["M9", 203.000, 203.000], ["M9", 203.000, 205.000], ["M9", 203.000, 207.000],
  ["M9", 197.000, 243.000], ["M9", 197.000, 245.000], ["M9", 197.000, 247.000], ["M9", 197.000, 249.000],
  ["M9", 197.000, 251.000], ["M9", 197.000, 253.000], ["M9", 197.000, 255.000], ["M9", 197.000, 257.000],
  ["M9", 203.000, 243.000], ["M9", 203.000, 245.000], ["M9", 203.000, 247.000], ["M9", 203.000, 249.000],
  ["M9", 203.000, 251.000], ["M9", 203.000, 253.000], ["M9", 203.000, 255.000], ["M9", 203.000, 257.000],
  ["M9", 245.000, 43.000], ["M9", 245.000, 45.000], ["M9", 245.000, 47.000], ["M9", 245.000, 49.000],
  ["M9", 245.000, 51.000], ["M9", 245.000, 53.000], ["M9", 245.000, 55.000], ["M9", 245.000, 57.000],
  ["M9", 251.000, 43.000], ["M9", 251.000, 45.000], ["M9", 251.000, 47.000], ["M9", 251.000, 49.000],
  ["M9", 251.000, 51.000], ["M9", 251.000, 53.000], ["M9", 251.000, 55.000], ["M9", 251.000, 57.000],
  ["M9", 257.000, 43.000], ["M9", 257.000, 45.000], ["M9", 257.000, 47.000], ["M9", 257.000, 49.000],
  ["M9", 257.000, 51.000], ["M9", 257.000, 53.000], ["M9", 257.000, 55.000], ["M9", 257.000, 57.000],
  ["M9", 245.000, 93.000], ["M9", 245.000, 95.000], ["M9", 245.000, 97.000], ["M9", 245.000, 99.000],
  ["M9", 245.000, 101.000], ["M9", 245.000, 103.000], ["M9", 245.000, 105.000], ["M9", 245.000, 107.000],
  ["M9", 251.000, 93.000], ["M9", 251.000, 95.000], ["M9", 251.000, 97.000], ["M9", 251.000, 99.000],
  ["M9", 251.000, 101.000], ["M9", 251.000, 103.000], ["M9", 251.000, 105.000], ["M9", 251.000, 107.000],
  ["M9", 257.000, 93.000], ["M9", 257.000, 95.000], ["M9", 257.000, 97.000], ["M9", 257.000, 99.000],
  ["M9", 257.000, 101.000], ["M9", 257.000, 103.000], ["M9", 257.000, 105.000], ["M9", 257.000, 107.000],
  ["M9", 245.000, 143.000], ["M9", 245.000, 145.000], ["M9", 245.000, 147.000], ["M9", 245.000, 149.000],
  ["M9", 245.000, 151.000], ["M9", 245.000, 153.000], ["M9", 245.000, 155.000], ["M9", 245.000, 157.000],
  ["M9", 251.000, 143.000], ["M9", 251.000, 145.000], ["M9", 251.000, 147.000], ["M9", 251.000, 149.000],
  ["M9", 251.000, 151.000], ["M9", 251.000, 153.000], ["M9", 251.000, 155.000], ["M9", 251.000, 157.000],
  ["M9", 257.000, 143.000], ["M9", 257.000, 145.000], ["M9", 257.000, 147.000], ["M9", 257.000, 149.000],
  ["M9", 257.000, 151.000], ["M9", 257.000, 153.000], ["M9", 257.000, 155.000], ["M9", 257.000, 157.000],
  ["M9", 245.000, 193.000], ["M9", 245.000, 195.000], ["M9", 245.000, 197.000], ["M9", 245.000, 199.000],
  ["M9", 245.000, 201.000], ["M9", 245.000, 203.000], ["M9", 245.000, 205.000], ["M9", 245.000, 207.000],
  ["M9", 251.000, 193.000], ["M9", 251.000, 195.000], ["M9", 251.000, 197.000], ["M9", 251.000, 199.000],
  ["M9", 251.000, 201.000], ["M9", 251.000, 203.000], ["M9", 251.000, 205.000], ["M9", 251.000, 207.000],
  ["M9", 257.000, 193.000], ["M9", 257.000, 195.000], ["M9", 257.000, 197.000], ["M9", 257.000, 199.000],
  ["M9", 257.000, 201.000], ["M9", 257.000, 203.000], ["M9", 257.000, 205.000], ["M9", 257.000, 207.000],
  ["M9", 245.000, 243.000], ["M9", 245.000, 245.000], ["M9", 245.000, 247.000], ["M9", 245.000, 249.000],
  ["M9", 245.000, 251.000], ["M9", 245.000, 253.000], ["M9", 245.000, 255.000], ["M9", 245.000, 257.000],
  ["M9", 251.000, 243.000], ["M9", 251.000, 245.000], ["M9", 251.000, 247.000], ["M9", 251.000, 249.000],
  ["M9", 251.000, 251.000], ["M9", 251.000, 253.000], ["M9", 251.000, 255.000], ["M9", 251.000, 257.000],
  ["M9", 257.000, 243.000], ["M9", 257.000, 245.000], ["M9", 257.000, 247.000], ["M9", 257.000, 249.000],
  ["M9", 257.000, 251.000], ["M9", 257.000, 253.000], ["M9", 257.000, 255.000], ["M9", 257.000, 257.000],
  ["M9", 293.000, 43.000], ["M9", 293.000, 45.000], ["M9", 293.000, 47.000], ["M9", 293.000, 49.000],
  ["M9", 293.000, 51.000], ["M9", 293.000, 53.000], ["M9", 293.000, 55.000], ["M9", 293.000, 57.000],
  ["M9", 299.000, 43.000], ["M9", 299.000, 45.000], ["M9", 299.000, 47.000], ["M9", 299.000, 49.000],
  ["M9", 299.000, 51.000], ["M9", 299.000, 53.000], ["M9", 299.000, 55.000], ["M9", 299.000, 57.000],
  ["M9", 305.000, 43.000], ["M9", 305.000, 45.000], ["M9", 305.000, 47.000], ["M9", 305.000, 49.000],
  ["M9", 305.000, 51.000], ["M9", 305.000, 53.000], ["M9", 305.000, 55.000], ["M9", 305.000, 57.000],
  ["M9", 293.000, 93.000], ["M9", 293.000, 95.000], ["M9", 293.000, 97.000], ["M9", 293.000, 99.000],
  ["M9", 293.000, 101.000], ["M9", 293.000, 103.000], ["M9", 293.000, 105.000], ["M9", 293.000, 107.000],
  ["M9", 299.000, 93.000], ["M9", 299.000, 95.000], ["M9", 299.000, 97.000], ["M9", 299.000, 99.000],
  ["M9", 299.000, 101.000], ["M9", 299.000, 103.000], ["M9", 299.000, 105.000], ["M9", 299.000, 107.000],
  ["M9", 305.000, 93.000], ["M9", 305.000, 95.000], ["M9", 305.000, 97.000], ["M9", 305.000, 99.000],
  ["M9", 305.000, 101.000], ["M9", 305.000, 103.000], ["M9", 305.000, 105.000], ["M9", 305.000, 107.000],
  ["M9", 293.000, 143.000], ["M9", 293.000, 145.000], ["M9", 293.000, 147.000], ["M9", 293.000, 149.000],
  ["M9", 293.000, 151.000], ["M9", 293.000, 153.000], ["M9", 293.000, 155.000], ["M9", 293.000, 157.000],
  ["M9", 299.000, 143.000], ["M9", 299.000, 145.000], ["M9", 299.000, 147.000], ["M9", 299.000, 149.000],
  ["M9", 299.000, 151.000], ["M9", 299.000, 153.000], ["M9", 299.000, 155.000], ["M9", 299.000, 157.000],
  ["M9", 305.000, 143.000], ["M9", 305.000, 145.000], ["M9", 305.000, 147.000], ["M9", 305.000, 149.000],
  ["M9", 305.000, 151.000], ["M9", 305.000, 153.000], ["M9", 305.000, 155.000], ["M9", 305.000, 157.000],
  ["M9", 293.000, 193.000], ["M9", 293.000, 195.000], ["M9", 293.000, 197.000], ["M9", 293.000, 199.000],
  ["M9", 293.000, 201.000], ["M9", 293.000, 203.000], ["M9", 293.000, 205.000], ["M9", 293.000, 207.000],
  ["M9", 299.000, 193.000], ["M9", 299.000, 195.000], ["M9", 299.000, 197.000], ["M9", 299.000, 199.000],
  ["M9", 299.000, 201.000], ["M9", 299.000, 203.000], ["M9", 299.000, 205.000], ["M9", 299.000, 207.000],
  ["M9", 305.000, 193.000], ["M9", 305.000, 195.000], ["M9", 305.000, 197.000], ["M9", 305.000, 199.000],
  ["M9", 305.000, 201.000], ["M9", 305.000, 203.000], ["M9", 305.000, 205.000], ["M9", 305.000, 207.000],
  ["M9", 293.000, 243.000], ["M9", 293.000, 245.000], ["M9", 293.000, 247.000], ["M9", 293.000, 249.000],
  ["M9", 293.000, 251.000], ["M9", 293.000, 253.000], ["M9", 293.000, 255.000], ["M9", 293.000, 257.000],
  ["M9", 299.000, 243.000], ["M9", 299.000, 245.000], ["M9", 299.000, 247.000], ["M9", 299.000, 249.000],
  ["M9", 299.000, 251.000], ["M9", 299.000, 253.000], ["M9", 299.000, 255.000], ["M9", 299.000, 257.000],
  ["M9", 305.000, 243.000], ["M9", 305.000, 245.000], ["M9", 305.000, 247.000], ["M9", 305.000, 249.000],
  ["M9", 305.000, 251.000], ["M9", 305.000, 253.000], ["M9", 305.000, 255.000], ["M9", 305.000, 257.000]
]
