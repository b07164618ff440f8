# ==============================================================================
# geometry.tcl  Crosspoint macro, channel and pin geometry
# ==============================================================================

# ORFS sources hooks inside a procedure, so the sizes are made global for the
# procedures that use them.
global core_width core_height site_width sram_width sram_height pair_channel
global row_channel pin_strip pair_width outer_left device_left inner_left
global row_stack row_bottom row_gap_bottom row_gap_top top_y keepouts
global die_width die_height core_bottom core_top inner_y
global strap_pitch strap_offset end_straps strap_reach row_halo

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

# ------------------------------------------------------------------------------
# Supply straps at row ends
# ------------------------------------------------------------------------------

# The core grid's M5 pairs stand every 5.4 um: VSS centred 0.3 um from the
# core's left edge, VDD 0.192 um to its right, each 0.12 um wide.
set strap_pitch  5.4
set strap_offset 0.3

# Rows end at the pin strips and at the register files' row halo (0.5 um).
# Where the next regular pair stands inside the keep-out, the rails beyond
# the end are fed from one side only, over up to 4 um, and the register
# files' clock taps and hold buffers sit at those ends: in xp-17 the drop
# was 1.92% at the west pin strip and 1.55% beside the outer pair. Each end
# whose nearest pair in the row is more than 1.35 um away (half the 2.7 um
# half-span, so that an end is fed better than the middle of a span) gets a
# pair of its own, 0.15 um into the row.
set row_halo    0.5
set strap_reach 1.35

proc regular_strap {index} {
  global strap_pitch strap_offset
  return [expr {$strap_offset + $index * $strap_pitch}]
}

# Offset (VSS centre) of the pair that an end needs, or "" if a regular pair
# is within reach. A left end has its row to the right.
proc end_strap {x side} {
  global strap_pitch strap_offset strap_reach
  if {$side eq "left"} {
    set index [expr {int(ceil(($x + 0.06 - $strap_offset) / $strap_pitch))}]
    if {[regular_strap $index] + 0.192 - $x <= $strap_reach} {
      return ""
    }
    return [expr {$x + 0.21}]
  }
  set index [expr {int(floor(($x - 0.252 - $strap_offset) / $strap_pitch))}]
  if {$x - [regular_strap $index] <= $strap_reach} {
    return ""
  }
  return [expr {$x - 0.402}]
}

# Row ends: the pin strips' inner edges, and each pair's halo, cut on sites
set row_ends [list [list [expr {$sram_width + $pin_strip}] left] \
                   [list [expr {$core_width - $sram_width - $pin_strip}] right]]
foreach left [list $outer_left $device_left $inner_left] {
  set right [expr {$left + $pair_width}]
  lappend row_ends [list [expr {floor(($left - $row_halo) / $site_width) * $site_width}] right]
  lappend row_ends [list [expr {ceil(($right + $row_halo) / $site_width) * $site_width}] left]
}

set end_straps {}
foreach end $row_ends {
  set offset [end_strap {*}$end]
  if {$offset ne ""} {
    lappend end_straps $offset
  }
}

# Pairs of ends on either side of a gap between two pairs (the inner pair's
# right end and the device pair's left) would stand 0.03 um apart: they are
# spread to 0.15 um.
set end_straps [lsort -real $end_straps]
for {set i 1} {$i < [llength $end_straps]} {incr i} {
  set low  [lindex $end_straps [expr {$i - 1}]]
  set high [lindex $end_straps $i]
  set gap  [expr {$high - $low - 0.312}]
  if {$gap < 0.15} {
    set shift [expr {(0.15 - $gap) / 2}]
    lset end_straps [expr {$i - 1}] [expr {$low - $shift}]
    lset end_straps $i [expr {$high + $shift}]
  }
}

# True if an M5 pin at x would stand on a pair, regular or at an end, or
# closer than 0.05 um to one.
proc on_strap {x} {
  global strap_pitch strap_offset end_straps
  set phase [expr {fmod($x - $strap_offset, $strap_pitch)}]
  if {$phase > -0.11 + $strap_pitch || ($phase > -0.11 && $phase < 0.30)} {
    return 1
  }
  foreach offset $end_straps {
    if {$x > $offset - 0.11 && $x < $offset + 0.30} {
      return 1
    }
  }
  return 0
}
