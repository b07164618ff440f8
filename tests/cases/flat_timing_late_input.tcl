# ==============================================================================
# flat_timing_late_input.tcl  One pair-link input of u_xp_ne arrives late
# ==============================================================================

# The wire from the driver of u_xp_nw/east_tx_valid to the cells behind
# u_xp_ne/west_rx_valid is given 400 ps, which puts the flit valid bit far
# outside the input budget of u_xp_ne.
set driver [get_pins -of_objects [get_nets u_xp_nw/east_tx_valid] -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets u_xp_ne/west_rx_valid] -filter "direction == input"] {
  set_assigned_delay -net -from $driver -to $load 400
}
