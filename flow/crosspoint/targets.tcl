# ==============================================================================
# targets.tcl  Crosspoint floorplan targets for the check
# ==============================================================================

set utilization_target    48.0
set utilization_tolerance 3.0
set macro_master          fakeregfile_64x64
set macro_orientations    {R0 MY}
set macros_flush          1
set macro_standoffs       {0 2.7}
set scan_required         1
set slvt_share_max        32.0
set limits_file           signoff/crosspoint.limits.toml
set geometry_script       flow/crosspoint/geometry.tcl

# Pin edges, first matching pattern wins
set pin_edges {
  clk_outer   top
  outer_*     top
  device_*    top
  clk_west    left
  west_*      left
  clk_east    right
  east_*      right
  *           bottom
}
