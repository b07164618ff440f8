# ==============================================================================
# pdn.tcl  Region power grid, M1 to M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# Rails and M5/M6 straps feed the top's own cells in the spine, bands and
# channels. M7 crosses everything and is the only layer over the partitions,
# M8 and M9 carry the supply from the bumps. The partitions draw about 93 mW
# each through M7, so M7 takes a pair of straps every 5.4 um, and M8 and M9
# straps of the widest M8 width every 6 um, which puts two or three straps of
# each rail under every 16 um bump pad wherever the package places it.
# The M5 straps take the partitions' phase, so the station band pins that
# line up with partition pins stay clear of them.
global m5_offset
set partition_x [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst u_xp_nw] getLocation] 0]]
set m5_offset   [expr {fmod($partition_x, 5.4) + 0.3}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so their cuts are
# spread to the deck's pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Straps at row ends
# ------------------------------------------------------------------------------

# Rows end at the core's edges and at the partitions' row halo, in the edge
# bands and the row channel. The regular pairs there stand up to 5 um from
# an end, and the stations' registers and clock leaves sit at those ends: in
# region-18 the west band's rails, fed from one pair in the middle, dropped
# 2.02% (VSS). Each end whose nearest pair in its row is more than 1.35 um
# away (half the 2.7 um half-span) gets a pair of its own, 0.15 um into the
# row, on the same rule as the crosspoint's.
set strap_reach 1.35
set block [ord::get_db_block]

proc regular_offset {index} {
  global m5_offset
  return [expr {$m5_offset + $index * 5.4}]
}

set end_straps {}
foreach row [$block getRows] {
  set box   [$row getBBox]
  set left  [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set index [expr {int(ceil(($left + 0.06 - $m5_offset) / 5.4))}]
  if {[regular_offset $index] + 0.192 - $left > $strap_reach} {
    lappend end_straps [format %.3f [expr {$left + 0.21}]]
  }
  set index [expr {int(floor(($right - 0.252 - $m5_offset) / 5.4))}]
  if {$right - [regular_offset $index] > $strap_reach} {
    lappend end_straps [format %.3f [expr {$right - 0.402}]]
  }
}
set end_straps [lsort -real -unique $end_straps]
utl::info FLW 41 "M5 pairs at row ends: $end_straps"
foreach offset $end_straps {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 310.0 \
    -offset $offset -number_of_straps 1
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition's M6 straps are its supply pins, reached from the top's M7.
# Rows stop 0.54 um from a partition, and the core grid's straps stop about
# 0.05 um beyond the grid's halo. With a 0.5 um halo the straps ended on the
# first rail outside the halo without a via, and that rail was fed from the
# row's far ends: 2.67% (VDD) along the north band in region-18. A 0.3 um
# halo lets the straps reach it.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells crosspoint \
  -orient {R0 MX} -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
