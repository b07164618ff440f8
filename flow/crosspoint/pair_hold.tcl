# ==============================================================================
# pair_hold.tcl  Hold margin on the row buffers' synchronizers
# ==============================================================================

# In a pair the top feeds clk and the row clocks through branches that share
# no path below its trunk, so the first stages of the row buffers'
# synchronizers see up to the clock plan's 10 ps between them as hold in
# func_pair. Flat timing of region-24 gave -0.5 ps on the east buffer's Gray
# pointer, where the partition's own func_pair run gave +8.8 ps. Repair sees
# those stages with that much more hold uncertainty, and sign-off keeps the
# specification's 8 ps.
set pair_stage_pins [get_pins {g_buffer[2].u_buffer.*stage*/CLK g_buffer[3].u_buffer.*stage*/CLK}]
if {![llength $pair_stage_pins]} {
  utl::error FLW 36 "no synchronizer stage found in the row buffers"
}
set pair_hold_uncertainty [expr {8 + $::env(PAIR_HOLD_MARGIN)}]
set_clock_uncertainty -hold $pair_hold_uncertainty $pair_stage_pins
utl::info FLW 37 "[llength $pair_stage_pins] row buffer synchronizer stages at $pair_hold_uncertainty ps hold uncertainty"
