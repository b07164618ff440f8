# ==============================================================================
# geometry.tcl  Crosspoint macro, channel and pin geometry
# ==============================================================================

# ORFS sources hooks inside a procedure, so the sizes are made global for the
# procedures that use them.
global core_width core_height site_width sram_width sram_height pair_channel
global row_channel pin_strip pair_width outer_left device_left inner_left
global row_stack row_bottom row_gap_bottom row_gap_top top_y keepouts
global die_width die_height core_bottom core_top inner_y

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set core        [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------------------
# Register file pairs
# ------------------------------------------------------------------------------

set sram_width   8.36
set sram_height  28.0
set site_width   0.054

# Pin channel between the two register files of an outer or inner pair. It
# carries both macros' write and read buses (about 280 nets) on M3 and M5.
set pair_channel 10.044

# Row stacks leave a channel between their two register files through which
# the link pins enter, and a strip in front of the macro pins.
set row_channel  16.2
set pin_strip    4.05

proc snap_to_site {x} {
  global site_width
  return [expr {round($x / $site_width) * $site_width}]
}

proc snap_to_track {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

set pair_width     [expr {2 * $sram_width + $pair_channel}]
set outer_left     [snap_to_site [expr {0.30 * $core_width - $pair_width / 2}]]
set device_left    [snap_to_site [expr {0.70 * $core_width - $pair_width / 2}]]
set inner_left     [snap_to_site [expr {0.50 * $core_width - $pair_width / 2}]]

set row_stack      [expr {2 * $sram_height + $row_channel}]
set row_bottom     [snap_to_track [expr {$core_bottom + ($core_height - $row_stack) / 2}]]
set row_gap_bottom [expr {$row_bottom + $sram_height}]
set row_gap_top    [snap_to_track [expr {$row_gap_bottom + $row_channel}]]
set row_stack      [expr {$row_gap_top + $sram_height - $row_bottom}]

# Register files sit on the 0.048 um grid of their M4 pins. A whole number of
# rows never ends on it, so the top pairs stand up to one track below the
# core's top edge.
set top_y          [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

# The inner pair stands on a routing strip, in which the inner link nets
# under the register files can turn on M2 to M4 toward their pins. With the
# pair on the core's edge, the nets at its corners had only M6 under the
# first supply strap, and detailed routing left shorts there.
set inner_strip    2.7
set inner_y        [expr {ceil(($core_bottom + $inner_strip) / 0.048) * 0.048}]

# Keep-out boxes {x1 y1 x2 y2}, by buffer
set keepouts [dict create \
  outer  [list [list [expr {$outer_left + $sram_width}] $top_y [expr {$outer_left + $sram_width + $pair_channel}] $core_top]] \
  device [list [list [expr {$device_left + $sram_width}] $top_y [expr {$device_left + $sram_width + $pair_channel}] $core_top]] \
  inner  [list [list $inner_left $core_bottom [expr {$inner_left + $pair_width}] $inner_y] \
               [list [expr {$inner_left + $sram_width}] $inner_y [expr {$inner_left + $sram_width + $pair_channel}] [expr {$inner_y + $sram_height}]]] \
  west   [list [list 0 $row_gap_bottom $sram_width $row_gap_top] \
               [list $sram_width $row_bottom [expr {$sram_width + $pin_strip}] [expr {$row_bottom + $row_stack}]]] \
  east   [list [list [expr {$core_width - $sram_width}] $row_gap_bottom $core_width $row_gap_top] \
               [list [expr {$core_width - $sram_width - $pin_strip}] $row_bottom [expr {$core_width - $sram_width}] [expr {$row_bottom + $row_stack}]]]]
