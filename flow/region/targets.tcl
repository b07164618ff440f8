# ==============================================================================
# targets.tcl  Region floorplan targets for the check
# ==============================================================================

set macro_master       crosspoint
set macro_orientations {R0 MX}
set macros_flush       0
set channel_limit      12.0
set scan_required      1
set slvt_share_max     32.0
set limits_file        signoff/region.limits.toml

# Pin edges, first matching pattern wins
set pin_edges {
  nw_north_*   top
  ne_north_*   top
  nw_device_*  top
  ne_device_*  top
  clk_north    top
  north_rst_n  top
  sw_south_*   bottom
  se_south_*   bottom
  sw_device_*  bottom
  se_device_*  bottom
  clk_south    bottom
  south_rst_n  bottom
  nw_west_*    left
  sw_west_*    left
  clk_west     left
  west_rst_n   left
  h*           left
  {scan_*\[33\]}     top
  {scan_*\[34\]}     bottom
  {scan_*\[35\]}     right
  {scan_*\[36\]}     left
  {scan_*\[37\]}     left
  {scan_out\[32\]}   left
  {scan_*\[[0-7]\]}  left
  {scan_*\[1[6-9]\]} left
  {scan_*\[2[0-3]\]} left
  *            right
}
