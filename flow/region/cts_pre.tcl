# ==============================================================================
# cts_pre.tcl  Clock wire estimate for the region tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 and
# M7, which have 19 and 13.
set_wire_rc -clock -layer M5
