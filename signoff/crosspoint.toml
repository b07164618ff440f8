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
# Bench runs beyond the design's
# ============================================================================
# The design's bench holds twelve runs at most. These run the same bench for
# each reset alone with an access in its first cycle, rst_n across the window
# handshake, the read order after rst_n, the concurrent requests of the
# interface and the device bypass.
[[extra_bench]]
top      = "region_tb"
files    = ["rtl/link_station.sv",
           "rtl/ahb_registers.sv",
           "rtl/region_controller.sv",
           "rtl/router_region.sv",
           "tb/router_model.sv",
           "tb/clock_source.sv",
           "tb/link_source.sv",
           "tb/link_sink.sv",
           "tb/ahb_master.sv",
           "tb/region_tb.sv"]
plusargs = ["+test=reset_alone +reset=rst_n", "+test=reset_alone +reset=north", "+test=reset_alone +reset=south",
            "+test=reset_alone +reset=east", "+test=reset_alone +reset=west", "+test=window_reset",
            "+test=read_order", "+test=concurrent", "+test=device_latency"]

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

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["*_rx_credit[2]", "*_rx_credit[3]", "*_tx_vc[1]"]
reason = "links carry four VCs; with NUM_VCS = 2 the credits and VC bit of VCs 2 and 3 are driven low"

[[allow]]
what   = "unread_input"
names  = ["*_tx_credit[2]", "*_tx_credit[3]"]
reason = "with NUM_VCS = 2 no credit for VC 2 or 3 is ever returned, and the lines are not read"

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["g_buffer[*].u_buffer.u_read.read_gray", "g_buffer[*].u_buffer.u_read.read_pointer",
          "g_buffer[*].u_buffer.u_write.write_gray", "g_buffer[*].u_buffer.u_write.all_closed",
          "g_buffer[*].u_buffer.u_write.error_closed_toggle", "g_buffer[*].u_buffer.u_write.error_credit_toggle",
          "g_buffer[*].u_buffer.u_window_sync.request", "g_buffer[*].u_buffer.u_window_sync.acknowledge",
          "withhold"]
reason = "Gray pointers (synthesis merges the top pointer bit with its Gray bit), event toggles, the closed and withhold levels and the window handshake, each bit into a two-flop sync_bit"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "outer_rst_n", "west_rst_n", "east_rst_n"]
modes  = ["func", "func_pair"]
reason = "each reset is asserted asynchronously and released through a reset_sync in every domain that it reaches"

[[crossing]]
scheme = "qualified"
from   = ["g_buffer[*].u_buffer.u_window_sync.held_data"]
to     = ["g_buffer[*].u_buffer.u_window_sync.dest_data"]
reason = "the window value is held by the source until the acknowledge returns, and loaded once the request has passed its sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["g_buffer[*].u_buffer.head_tail_array"]
to     = ["g_buffer[*].u_buffer.u_read.landing_head_tail"]
reason = "head and tail flags are written with the SRAM word and read only at slots that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "static"
from   = ["strap_column", "strap_row", "strap_region_x", "strap_region_y"]
reason = "position straps are tied at the top and never change while a clock runs"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched after placement, and the RTL ties scan_out low"
